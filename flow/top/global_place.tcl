# First global placement, around the boundary's fixed registers and pins
source flow/common/open.tcl

global_placement -density $place_density

source flow/common/save.tcl
