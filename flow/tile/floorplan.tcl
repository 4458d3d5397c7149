# dr_tile floorplan: square core, rows and taps
source flow/common/open.tcl

initialize_floorplan -site $site -rows $core_rows -sites $core_sites -core_space $core_margin
source $platform/openRoad/make_tracks.tcl
align_tracks
set_layers

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# Utilization with every DFFHQN counted as its scan twin, which replaces it after the floorplan
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        incr flops
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set report [open $::env(FLOW_REPORTS)/1_floorplan.rpt w]
puts $report [format "core %.2f x %.2f um" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $report [format "cells %d, flops to be swapped %d" [llength [$block getInsts]] $flops]
puts $report [format "cell area with scan flops and taps %.1f um2, utilization %.1f%%" $cell_area [expr {100.0 * $cell_area / $core_area}]]
close $report

source flow/common/save.tcl
