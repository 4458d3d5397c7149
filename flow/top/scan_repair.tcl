# Setup repair of the placed top in scan shift, for the paths that only the test modes time: the chains'
# last bits leave the tiles' exit latches half a cycle late and cross the die to the south pins
source flow/common/open.tcl

# Only the failing paths' own cells may change: at 10 ns every other path has room, and a repair of the
# whole design would trade the functional mode's speed for area.
estimate_parasitics -placement
repair_timing -setup -few_cells -skip_size_down -skip_vt_swap
detailed_placement
check_placement -verbose

set write_def 1
source flow/common/save.tcl
source flow/common/report_timing.tcl
