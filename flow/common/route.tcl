# global and detailed routing, repair on extracted wires, fillers
set ::clock_tree_built 1
source flow/common/open.tcl
set_wire_rc -clock -layer M5

# the clock tree stage has spent the SLVT share
set_dont_use [get_lib_cells *_ASAP7_75t_SL]

global_route -congestion_report_file $::env(FLOW_REPORTS)/9_route_congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -hold_margin $hold_margin

global_route -start_incremental
detailed_placement
global_route -end_incremental

detailed_route -output_drc $::env(FLOW_REPORTS)/9_route_drc.rpt -droute_end_iter 64
repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $platform/rcx_patterns.rules]

filler_placement $filler_cells
global_connect
check_placement -verbose

set write_def 1
source flow/common/save.tcl

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set extracted 1
source flow/common/report_timing.tcl
