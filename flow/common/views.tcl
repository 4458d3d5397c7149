# Views of the level for the one above: abstract LEF, netlist, and the timing model of one corner.
# The model is written without the drivers of the ports, since write_timing_model would count the
# driving cell of the clock port into every arc.
set stage [file rootname [file tail $::env(FLOW_IN)]]
if {[regexp {_(cts|route)$} $stage]} {
    set ::clock_tree_built 1
}
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
source flow/common/open.tcl

set views [file dirname $::env(FLOW_IN)]/views
file mkdir $views
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
}
if {[string match *_route $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
