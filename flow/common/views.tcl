# Views of the level for the one above: abstract LEF, netlist, and the timing model of one corner,
# each corner in a session of its own. FLOW_SDC has no port drivers, since write_timing_model would
# count the clock port's driver into every arc.
set stage [file rootname [file tail $::env(FLOW_IN)]]
set routed [regexp {_(route|eco)$} $stage]
if {$routed || [string match *_cts $stage]} {
    set ::clock_tree_built 1
}
source flow/common/open.tcl

set views [file dirname $::env(FLOW_IN)]/views
file mkdir $views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
}
if {$routed} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
