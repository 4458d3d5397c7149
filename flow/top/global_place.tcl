# First global placement with the south pins alone, then the stream pins beside the cells that they feed
source flow/common/open.tcl

proc ports_matching {pattern} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    return $names
}

global_placement -density $place_density -skip_io

# The candidate pins stand on the west edge and the survivor pins on the east, over 180 um centred on the
# spine. place_pins leaves the south pins, which were placed by hand, where they are.
set block [ord::get_db_block]
set spine_bottom [ord::dbu_to_microns [[[$block findInst u_tile_4] getBBox] yMax]]
set spine_top [ord::dbu_to_microns [[[$block findInst u_tile_0] getBBox] yMin]]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set side_low [expr {$spine_middle - 90.0}]
set side_high [expr {$spine_middle + 90.0}]
set_io_pin_constraint -pin_names [ports_matching {^cand_}] -region left:$side_low-$side_high
set_io_pin_constraint -pin_names [ports_matching {^surv_}] -region right:$side_low-$side_high
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layer_vertical -min_distance 0.192

global_placement -density $place_density -incremental

source flow/common/save.tcl
