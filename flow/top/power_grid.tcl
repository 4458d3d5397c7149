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
# The array has a 50 um pitch over the whole die with the rails alternating, so each bump column and row
# carries one VDD and one VSS strap pair on M9 and M8. A bump lands on the strap of its own rail.
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]
set mesh_pitch [expr {$bump_pitch / 2}]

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

# Tiles take the M7 straps on their M6 supply pins
define_pdn_grid -macro -cells dr_tile -name tile -voltage_domains CORE -halo 0.5
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $v6_cut_pitch

# SRAMs take the M5 straps on their M4 supply pins
define_pdn_grid -macro -cells fakeram_256x64 -name sram -voltage_domains CORE -halo 0.5
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Every supply shape must reach the bumps' mesh
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# Feed points for sign-off: five points along the strap under each 16 um bump pad
set bump_file [open [file dirname $::env(FLOW_OUT)]/bumps.toml w]
puts $bump_file "\[power\]"
foreach net {VDD VSS} {
    set points {}
    for {set column 0} {$column < $bump_columns} {incr column} {
        for {set row 0} {$row < $bump_rows} {incr row} {
            set rail [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
            if {$rail ne $net} continue
            set x [expr {$bump_x0 + $column * $bump_pitch}]
            set y [expr {$bump_y0 + $row * $bump_pitch}]
            set side [expr {$net eq "VDD" ? -1 : 1}]
            set strap_x [expr {$x + $side * ($mesh_gap + $mesh_width) / 2}]
            foreach step {-6 -3 0 3 6} {
                lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $step}]]
            }
        }
    }
    puts $bump_file "sources.$net = \[[join $points {, }]\]"
}
close $bump_file

source flow/common/save.tcl
