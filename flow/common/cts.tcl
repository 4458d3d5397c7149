# clock tree, port budgets against it, setup and hold repair
source flow/common/open.tcl

# The tree runs on M5 and M6, so its wires are estimated on M5 rather than at the platform's
# average clock values, which are nearly three times as resistive
set_wire_rc -clock -layer M5
clock_tree_synthesis -max_slew $clock_max_slew -max_skew $clock_max_skew
set_propagated_clock [all_clocks]

# port budgets again, now against the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
source flow/common/vt_cap.tcl
limit_slvt $slvt_cap $hold_margin
detailed_placement
check_placement -verbose

source flow/common/save.tcl
source flow/common/report_timing.tcl
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/8_cts_clock.rpt
report_clock_latency -digits 1 >> $::env(FLOW_REPORTS)/8_cts_clock.rpt
