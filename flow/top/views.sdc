# dr_top, functional mode for the timing views: port drivers left out
#
# The top's port constraints give every input a driver and have no switch for it, so set_driving_cell
# is stubbed while they are read. write_timing_model would count the clock port's driver into every arc.
proc set_driving_cell {args} {}
source constraints/top/func.sdc
rename set_driving_cell {}
namespace import -force ::sta::set_driving_cell
