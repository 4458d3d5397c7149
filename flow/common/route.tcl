# global and detailed routing, repair on extracted wires, fillers
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5
set stage [file rootname [file tail $::env(FLOW_OUT)]]
set extract_args [list -ext_model_file $platform/rcx_patterns.rules]

# the clock tree stage has spent the SLVT share
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

# the router writes its congestion report only when some is left
file delete -force $::env(FLOW_REPORTS)/${stage}_congestion.rpt
global_route -congestion_report_file $::env(FLOW_REPORTS)/${stage}_congestion.rpt
estimate_parasitics -global_routing
# setup slack in hand, where the level's settings ask for some
set setup_margin [expr {[info exists setup_margin] ? $setup_margin : 0}]
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}$repair_options

# The stages' constraints hold scan_en by case analysis, while capture times its edges on the same tree and
# budget: its hold is repaired with it free, and the hold put back
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable]} {
    unset_case_analysis $scan_enable
    repair_timing -hold -hold_margin $hold_margin {*}$repair_options
    set_case_analysis 0 $scan_enable
}

global_route -start_incremental
detailed_placement
global_route -end_incremental

detailed_route -droute_end_iter 64

# Routed clock wires differ from their estimates, so the tree is evened out on its extracted wires
if {$routed_clock_repair} {
    repair_clock_tree -max_skew $clock_tree_skew -extract_args $extract_args
}
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin -extract_args $extract_args

filler_placement $filler_cells
global_connect
check_placement -verbose

# violations left after every later reroute; an empty report is a clean route
detailed_route -check_only -output_drc $::env(FLOW_REPORTS)/${stage}_drc.rpt

set write_def 1
source flow/common/save.tcl

extract_parasitics -for_timing {*}$extract_args
set extracted 1
source flow/common/report_timing.tcl
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/${stage}_clock.rpt
report_clock_latency -digits 1 -corner $corner >> $::env(FLOW_REPORTS)/${stage}_clock.rpt
