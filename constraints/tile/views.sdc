# dr_tile, functional mode for the timing views: port drivers left out
set port_drivers 0
source constraints/tile/func.sdc
