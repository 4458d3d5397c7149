# dr_tile, functional mode for the timing views: port drivers left out
set port_drivers 0
source constraints/tile/func.sdc

# The views carry the scan enable's checks, which the top times in capture
unset_case_analysis [get_ports scan_en]
