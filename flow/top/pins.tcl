# dr_top pins: the south pins under the bottom tiles; the streams' pins come after global placement
source flow/common/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

proc ports_matching {pattern} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    return $names
}

proc scan_pins {tiles} {
    set names {}
    foreach tile $tiles {
        for {set chain [expr {$::chains_per_tile * $tile}]} {$chain < $::chains_per_tile * ($tile + 1)} {incr chain} {
            lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
        }
    }
    return $names
}

# Clock and reset at the south centre, below the middle channel
set centre_x [expr {$die_width / 2}]
place_pin -pin_name clk -layer $pin_layer_vertical -location [list [expr {$centre_x - 0.64}] 0] -force_to_die_boundary
place_pin -pin_name rst_n -layer $pin_layer_vertical -location [list [expr {$centre_x + 0.64}] 0] -force_to_die_boundary

# The AXI clock enable meets the clock gate, which stands at the root of the AXI branch above the middle
# channel, so its pin stands beside clk
place_pin -pin_name axi_aclken -layer $pin_layer_vertical -location [list [expr {$centre_x - 1.92}] 0] -force_to_die_boundary

# Over a tile nothing runs across, so a south pin's M7 wire goes straight north, and the global router's
# cell around it (0.57 um wide) has to be clear of the tile's M7 straps: one beside a strap has no track
# left, and the wire would have to step sideways where no layer runs across. The pins of a column are
# spread evenly over what the straps leave free.
proc tile_strap_centres {tile_x tile_width} {
    global tile_strap_offset m7_strap_step tile_middle tile_pair_step
    set centres {}
    for {set x $tile_strap_offset} {$x < $tile_width} {set x [expr {$x + $m7_strap_step}]} {
        lappend centres [expr {$tile_x + $x}]
    }
    lappend centres [expr {$tile_x + $tile_middle - $tile_pair_step / 2}] [expr {$tile_x + $tile_middle + $tile_pair_step / 2}]
    lsort -real $centres
}

proc free_windows {left right centres} {
    set reach [expr {$::m7_strap_width / 2 + 0.93}]
    set windows {}
    set from $left
    foreach centre $centres {
        set low [expr {min($centre - $reach, $right)}]
        if {$low > $from} {
            lappend windows [list $from $low]
        }
        set from [expr {max($from, $centre + $reach)}]
    }
    if {$from < $right} {
        lappend windows [list $from $right]
    }
    return $windows
}

proc spread_over {windows count} {
    set total 0.0
    foreach window $windows {
        set total [expr {$total + [lindex $window 1] - [lindex $window 0]}]
    }
    set step [expr {$total / $count}]
    set places {}
    set along [expr {$step / 2}]
    foreach window $windows {
        lassign $window low high
        while {[llength $places] < $count && $along <= $high - $low} {
            lappend places [expr {$low + $along}]
            set along [expr {$along + $step}]
        }
        set along [expr {$along - ($high - $low)}]
    }
    if {[llength $places] != $count} {
        error "placed [llength $places] of $count pins between the straps"
    }
    return $places
}

# South pins on M7, which runs north over the bottom tiles to the spine with no cell on the way. Each tile
# column takes the scan pins of its two tiles, and the middle columns the AXI4-Lite and JTAG pins.
set south_columns [list \
    [scan_pins {0 7}] \
    [concat [scan_pins {1 6}] [ports_matching {^axi_(aw|w|b)}]] \
    [concat [scan_pins {2 5}] [ports_matching {^axi_(ar|r)}] [ports_matching {^(jtag_|scan_en|scan_mode)}]] \
    [scan_pins {3 4}]]
foreach column {0 1 2 3} pins $south_columns {
    set box [[$block findInst u_tile_[expr {7 - $column}]] getBBox]
    set tile_x [ord::dbu_to_microns [$box xMin]]
    set tile_width [ord::dbu_to_microns [$box dx]]
    set windows [free_windows [expr {$tile_x + 2.0}] [expr {$tile_x + $tile_width - 2.0}] \
        [tile_strap_centres $tile_x $tile_width]]
    foreach pin $pins x [spread_over $windows [llength $pins]] {
        place_pin -pin_name $pin -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    }
}

# The stream pins follow their port registers after the first global placement

source flow/common/save.tcl
