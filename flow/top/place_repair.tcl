# Setup repair of the placed top at the slow corner, and the placed timing
source flow/common/open.tcl

estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement -verbose

set write_def 1
source flow/common/save.tcl
source flow/common/report_timing.tcl
