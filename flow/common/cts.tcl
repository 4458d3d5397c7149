# clock tree, port budgets against it, setup and hold repair
source flow/common/open.tcl
set stage [file rootname [file tail $::env(FLOW_OUT)]]

# The tree runs on M5 and M6, so its wires are estimated on M5 rather than at the platform's
# average clock values, which are nearly three times as resistive
set_wire_rc -clock -layer M5

clock_tree_synthesis -max_slew $clock_max_slew -max_skew $clock_tree_skew -buf_list $clock_buffers
source flow/common/lockup_clock.tcl
source flow/common/scan_leaves.tcl
estimate_parasitics -placement
scan_chains_by_leaf $scan_chains $scan_link_skew FF $::env(FLOW_REPORTS)/${stage}_scan_order.rpt
lockup_latches_to_leaves
lockup_latches_beside_flops
detailed_placement
set_propagated_clock [all_clocks]

# port budgets again, now against the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
source flow/common/vt_cap.tcl
limit_slvt $slvt_cap $hold_margin

# Repair moves registers between leaves, so the tree is evened out again and hold mended after it
repair_clock_tree -max_skew $clock_tree_skew
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

source flow/common/save.tcl
source flow/common/report_timing.tcl
report_clock_skew -digits 1 > $::env(FLOW_REPORTS)/${stage}_clock.rpt
report_clock_latency -digits 1 -corner $corner >> $::env(FLOW_REPORTS)/${stage}_clock.rpt
