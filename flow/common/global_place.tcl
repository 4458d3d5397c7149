# first global placement, for the scan stitch by location
source flow/common/open.tcl

global_placement -density $place_density

source flow/common/save.tcl
