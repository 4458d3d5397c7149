# dr_tile pins: chain west and east at matching heights, spine ports on the south edge
source flow/common/open.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set corner_space [expr {2 * $dbu}]

# port names in the order of the patterns, bits of a bus in ascending order
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched [lmap port [get_ports -quiet $pattern] { get_name $port }]
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spread the ports evenly over the tracks of one edge, in the order given
proc place_on_edge {names layer edge} {
    global block tech dbu die corner_space
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$edge in {west east}} {
        set tracks [$grid getGridY]
        set low [expr {[$die yMin] + $corner_space}]
        set high [expr {[$die yMax] - $corner_space}]
    } else {
        set tracks [$grid getGridX]
        set low [expr {[$die xMin] + $corner_space}]
        set high [expr {[$die xMax] - $corner_space}]
    }
    set tracks [lsort -integer [lmap track $tracks { if {$track < $low || $track > $high} continue; set track }]]
    set count [llength $names]
    if {$count > [llength $tracks]} {
        error "$count pins for [llength $tracks] tracks on the $edge edge"
    }
    set step [expr {double([llength $tracks]) / $count}]
    for {set index 0} {$index < $count} {incr index} {
        set track [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu)}] [expr {$track / double($dbu)}]] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] [expr {$track / double($dbu)}]] }
            south { set location [list [expr {$track / double($dbu)}] [expr {[$die yMin] / double($dbu)}]] }
        }
        place_pin -pin_name [lindex $names $index] -layer $layer -location $location -force_to_die_boundary
    }
}

# chain: bit k of the token leaves the east edge at the height where it enters on the west
set chain_in [concat [port_names chain_in_valid] [port_names chain_in_token*]]
set chain_out [concat [port_names chain_out_valid] [port_names chain_out_token*]]
place_on_edge $chain_in $pin_layer_horizontal west
place_on_edge $chain_out $pin_layer_horizontal east

# spine, west to east: scan in, control, refit requests, clock and reset at the centre, refit
# records, status, scan out
set south [concat \
    [port_names {scan_in* scan_en scan_mode}] \
    [port_names ctrl_*] \
    [port_names {refit_req_valid refit_req_track* refit_req_mask* refit_req_ready}] \
    [port_names {refit_rec_valid refit_rec_config refit_rec_track* refit_rec_data*}] \
    [port_names status_*] \
    [port_names scan_out*]]
set middle [expr {[llength $south] / 2}]
set south [linsert $south $middle clk rst_n]
place_on_edge $south $pin_layer_vertical south

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        error "port [$bterm getName] has no pin"
    }
}

source flow/common/save.tcl
