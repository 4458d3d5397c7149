# dr_top floorplan: die from the tile's size, tiles in two rows, SRAMs on the spine, rows and taps
source flow/common/open.tcl

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.270

proc snap {value step} {
    expr {round(ceil($value / $step - 1e-6)) * $step}
}

proc instances_of {master} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend names [$inst getName]
        }
    }
    lsort -dictionary $names
}

# greatest common divisor of two lengths in um, on the 1 nm grid
proc gcd_um {a b} {
    set a [expr {round($a * 1000)}]
    set b [expr {round($b * 1000)}]
    while {$b} {
        lassign [list $b [expr {$a % $b}]] a b
    }
    expr {$a / 1000.0}
}

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Macro pins on the tracks
# The tiles' pins and the SRAMs' lie on the tracks of their own M4 and M5 (0.048 um apart), so each macro's
# corner goes where those tracks meet the top's, and on the sites and rows. Turned R180, a tile of width W at
# x = X puts a pin from x' of its own to X + W - x', so with its pins and the top's tracks both at the
# tracks' offset o, X must equal 2o - W modulo the pitch: the bottom row stands east of the top row by the
# smallest whole number of sites with that remainder, and up from the die's edge by the smallest whole
# number of rows with it that leaves bottom_strip_min under the row (0.216 and 1.08 um for a tile of
# 108.0 um, which is a whole number of pitches; 0.270 and 2.43 um for one of 108.81 um).
proc on_grid {value step phase} {
    set grid [expr {round($value * 1000)}]
    set step [expr {round($step * 1000)}]
    set phase [expr {round($phase * 1000)}]
    set snapped [expr {(($grid - $phase + $step - 1) / $step) * $step + $phase}]
    expr {$snapped / 1000.0}
}
set macro_step_x [expr {$site_width * $pin_track_pitch / [gcd_um $site_width $pin_track_pitch]}]
set macro_step_y [expr {$row_height * $pin_track_pitch / [gcd_um $row_height $pin_track_pitch]}]
# the least multiple of step (a site or a row), at least least, whose remainder modulo the pitch is residue,
# on the 1 nm grid
proc turned_offset {step pitch residue {least 0}} {
    set step [expr {round($step * 1000)}]
    set pitch [expr {round($pitch * 1000)}]
    set residue [expr {round($residue * 1000) % $pitch}]
    set least [expr {round($least * 1000)}]
    for {set k 0} {$k * $step < $least || $k * $step % $pitch != $residue} {incr k} {
        if {$k * $step > $least + $step * $pitch} {
            error "no multiple of [expr {$step / 1000.0}] um meets the tracks of a turned tile"
        }
    }
    expr {$k * $step / 1000.0}
}

# Sizes
lassign [master_size dr_tile] tile_width tile_height
lassign [master_size fakeram_256x64] sram_width sram_height
set turned_x [turned_offset $site_width $pin_track_pitch [expr {2 * $pin_track_offset - $tile_width}]]
set turned_y [turned_offset $row_height $pin_track_pitch [expr {2 * $pin_track_offset - $tile_height}] \
    $bottom_strip_min]
puts "turned tiles stand $turned_x um east and $turned_y um up"
set channel [snap $channel_width $site_width]
set west_strip [on_grid $west_strip_width $macro_step_x 0]
set east_strip [snap $east_strip_width $site_width]
set sram_strip [snap $sram_strip_width $site_width]

# Columns: top row on the grid, bottom row turned_x east
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [on_grid [expr {$west_strip + $column * ($tile_width + $channel)}] $macro_step_x 0]
}
proc column_x {column {turned 0}} {
    expr {[lindex $::column_x $column] + ($turned ? $::turned_x : 0)}
}
set die_width [snap [expr {[column_x 3 1] + $tile_width + $east_strip}] $site_width]

# The spine takes what the 5:3 die leaves between the tile rows and above the strip under the bottom row,
# and never less than its buses need
set bottom_y $turned_y
set spine_bottom [expr {$bottom_y + $tile_height}]
set spine_top [on_grid [expr {$spine_bottom + max($spine_min_height, $die_width / $die_aspect - 2 * $tile_height - $bottom_y)}] $macro_step_y 0]
set spine [expr {$spine_top - $spine_bottom}]
set die_height [expr {$spine_top + $tile_height}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
align_tracks
set_layers

# no rows in the strip under the bottom tiles
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] < round($bottom_y * $dbu)} {
        odb::dbRow_destroy $row
    }
}

# Tiles
# The ring runs east along the top row and west along the bottom row. The bottom row is turned R180, so
# every tile's spine edge faces the spine and its chain input faces the tile before it.
foreach tile [instances_of dr_tile] {
    regexp {u_tile_(\d+)} $tile -> index
    if {$index < 4} {
        place_macro -macro_name $tile -location [list [column_x $index] $spine_top] -orientation R0 -exact
    } else {
        place_macro -macro_name $tile -location [list [column_x [expr {7 - $index}] 1] $bottom_y] -orientation R180 -exact
    }
}

# SRAMs
# Each pair straddles one tile column in the middle of the spine, pin edges facing the strip that holds
# their address, data and read registers and the hold buffers of their inputs.
set sram_y [on_grid [expr {$spine_bottom + ($spine - $sram_height) / 2}] $macro_step_y 0]
foreach sram [instances_of fakeram_256x64] {
    regexp {u_sram_(\d+)} $sram -> index
    set centre [expr {[column_x [expr {$index / 2}]] + $tile_width / 2}]
    if {$index % 2 == 0} {
        set x [snap [expr {$centre - $sram_strip / 2 - $sram_width}] $site_width]
        place_macro -macro_name $sram -location [list $x $sram_y] -orientation MY -exact
    } else {
        set x [snap [expr {$centre + $sram_strip / 2}] $site_width]
        place_macro -macro_name $sram -location [list $x $sram_y] -orientation R0 -exact
    }
}

# Each macro must lie inside the die, on the site grid, and clear of every other
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        error "[$inst getName] lies outside the die"
    }
    if {[$box xMin] % round($site_width * $dbu) || [$box yMin] % round($row_height * $dbu)} {
        error "[$inst getName] is off the site grid"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "[$inst getName] overlaps [$other getName]"
        }
    }
}

# Rows stop short of every macro by the halo, which keeps cells off the macros' edges
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Summary
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
}
set report [open $::env(FLOW_REPORTS)/1_floorplan.rpt w]
set channels [lmap column {1 2 3} { expr {[column_x $column] - [column_x [expr {$column - 1}]] - $tile_width} }]
puts $report [format "die %.3f x %.3f um (%.3f:1), spine %.3f um, channels %.3f to %.3f um" \
    $die_width $die_height [expr {$die_width / $die_height}] $spine \
    [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
puts $report [format "tile %.3f x %.3f um, west strip %.3f um, east strip %.3f um" \
    $tile_width $tile_height $west_strip $east_strip]
puts $report [format "top cells %.1f um2 in %.1f um2 of rows, %.1f%%" \
    $cell_area $row_area [expr {100.0 * $cell_area / $row_area}]]
close $report
puts [exec cat $::env(FLOW_REPORTS)/1_floorplan.rpt]

source flow/common/save.tcl
