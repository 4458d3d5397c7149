# dr_top power grid: M1 and M2 rails, M5 and M6 straps between the macros, M7 straps over everything and
# onto the tiles' M6 pins, and a mesh on M8 and M9 under the bumps
source flow/common/open.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# The array has a 50 um pitch over the whole die with the rails alternating. The mesh under it is much
# finer, so each bump's 16 um pad lands on two or three straps of its own rail.
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Core grid: rails, M5 and M6 straps between the macros, M7 over everything, mesh on M8 and M9
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_step - $m7_strap_width}] \
    -pitch [expr {2 * $m7_strap_step}] -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset [expr {fmod($bump_y0, $mesh_pitch) - $mesh_gap / 2 - $mesh_width}]
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_gap -pitch $mesh_pitch \
    -offset [expr {fmod($bump_x0, $mesh_pitch) - $mesh_gap / 2 - $mesh_width}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts between M6 and M7, and between M8 and M9, are spread to the deck's via spacing: the default arrays
# stand 34 nm apart on V6, where the deck wants 45, and break the GDS's wire check on V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $v8_cut_pitch

# Tiles have M7 straps of their own, placed on the tile and not on the die: VDD and VSS in turn every
# 5.4 um, and a pair on either side of the tile's middle. Sign-off's drop analysis draws a tile's whole
# current from the middle of each of its M6 pins, and without the pair the worst tile dropped 12 mV,
# half of it along the M6 pins to the nearest strap of their net.
define_pdn_grid -macro -cells dr_tile -name tile -voltage_domains CORE -halo 0.5
add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -spacing [expr {$m7_strap_step - $m7_strap_width}] \
    -pitch [expr {2 * $m7_strap_step}] -offset $tile_strap_offset
add_pdn_stripe -grid tile -layer M7 -width $m7_strap_width -spacing [expr {$tile_pair_step - $m7_strap_width}] \
    -pitch $tile_pair_pitch -offset [expr {$tile_middle - $tile_pair_step / 2}]
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_cut_pitch
add_pdn_connect -grid tile -layers {M7 M8}

# SRAMs take the M5 straps on their M4 supply pins
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply shape must reach the bumps' mesh
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Feed points for sign-off: points 1.6 um apart along each strap of the bump's rail under its pad
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bump_file [open [file dirname $::env(FLOW_OUT)]/bumps.toml w]
puts $bump_file "\[power\]"
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            }
        }
    }
    set straps [lsort -real -unique $straps]
    set points {}
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            if {$rail ne $net} continue
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            set under 0
            foreach strap_x $straps {
                if {abs($strap_x - $x) > ($bump_pad - $mesh_width) / 2} continue
                incr under
                foreach step {-7.2 -5.6 -4.0 -2.4 -0.8 0.8 2.4 4.0 5.6 7.2} {
                    lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
                }
            }
            if {$under == 0} {
                error "no $net strap on M9 under the bump at $x, $y"
            }
        }
    }
    puts $bump_file "sources.$net = \[[join $points {, }]\]"
}
close $bump_file

source flow/common/save.tcl
