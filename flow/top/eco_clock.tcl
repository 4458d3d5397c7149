# dr_top ECO: slew of the routed clock tree
# The builder holds its 45 ps at the registers only, and the tiles hung on its upper nets add wire, so
# some inputs of its own buffers read over 60 ps at SS once routed. Judged on sign-off's parasitics, a
# buffer whose output is slow is upsized a size at a time. Where the wire is to blame, a copy of the
# driver beside it, on the same input, takes the loads that are not slow, so that the slow branch has the
# driver to itself and no branch gains a stage. A slow load that lies farther than clock_far_reach from
# the driver gets a copy of its own as well, since its wire otherwise loads the other slow branches: on
# the top of e1b8646 one net of the AXI branch kept four leaves up to 103 um away after the first copy,
# and the leaf 87 um away read 60.6 ps at SS.
set clock_slew_bound 55
set clock_far_reach 80

# A copy of a clock net's driver beside it, on the same input, which takes the given loads
proc driver_copy {inst db_net suffix pins} {
    global block
    set name [$db_net getName]
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]$suffix]
    set copy_net [odb::dbNet_create $block $name$suffix]
    $copy_net setSigType CLOCK
    if {[$db_net getNonDefaultRule] ne "NULL"} {
        $copy_net setNonDefaultRule [$db_net getNonDefaultRule]
    }
    [$copy findITerm A] connect [[$inst findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach pin $pins {
        set iterm [[$block findInst [get_full_name [get_cells -of_objects $pin]]] findITerm [get_property $pin lib_pin_name]]
        $iterm disconnect
        $iterm connect $copy_net
    }
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    return $copy
}

# Manhattan distance from a cell to the cell of a pin, in um
proc pin_distance {inst pin} {
    global block
    lassign [$inst getLocation] x y
    lassign [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] load_x load_y
    expr {(abs($load_x - $x) + abs($load_y - $y)) / double([$block getDbUnitsPerMicron])}
}

proc slow_loads {net bound} {
    lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical] || [get_property $pin slew_max] <= $bound} continue
        set pin
    }
}

set repaired_nets {}
set upsized 0
set copies 0
foreach net [sta::find_all_clk_nets] {
    set name [get_full_name $net]
    set db_net [$block findNet $name]
    if {$db_net eq "NULL" || [set driver [$db_net getFirstOutput]] eq "NULL"} continue
    set inst [$driver getInst]
    set size [lsearch -exact $clock_buffers [[$inst getMaster] getName]]
    if {$size < 0} continue

    # driver
    set output [get_pins [$inst getName]/Y]
    set slew_before [get_property $output slew_max]
    while {[get_property $output slew_max] > $clock_slew_bound && $size + 1 < [llength $clock_buffers]} {
        incr size
        $inst swapMaster [[ord::get_db] findMaster [lindex $clock_buffers $size]]
    }
    if {[get_property $output slew_max] < $slew_before} {
        puts [format "clock driver %s to %s: %.1f to %.1f ps" [$inst getName] [lindex $clock_buffers $size] \
            $slew_before [get_property $output slew_max]]
        lappend repaired_nets $name
        incr upsized
    }

    # slow loads
    set slow [slow_loads $net $clock_slew_bound]
    set others [lmap pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin is_hierarchical] || $pin in $slow} continue
        set pin
    }]
    if {![llength $slow]} continue
    if {![llength $others]} {
        puts [format "clock net %s: every load over %s ps, left as it is" $name $clock_slew_bound]
        continue
    }
    set worst [tcl::mathfunc::max {*}[lmap pin $slow {get_property $pin slew_max}]]
    set copy [driver_copy $inst $db_net _split $others]
    puts [format "clock net %s: %d loads up to %.1f ps keep %s, %d go to %s" $name [llength $slow] $worst \
        [$inst getName] [llength $others] [$copy getName]]
    lappend repaired_nets $name ${name}_split
    incr copies

    # far slow loads, each to a copy of its own, the nearest slow load staying with the driver
    set slow [lsort -real -index 1 [lmap pin $slow { list $pin [pin_distance $inst $pin] }]]
    set far 0
    foreach item [lrange $slow 1 end] {
        lassign $item pin distance
        if {$distance <= $clock_far_reach} continue
        incr far
        set copy [driver_copy $inst $db_net _far$far [list $pin]]
        puts [format "clock net %s: load %s, %.0f um away at %.1f ps, goes to %s" $name [get_full_name $pin] \
            $distance [get_property $pin slew_max] [$copy getName]]
        lappend repaired_nets ${name}_far$far
        incr copies
    }
}
# The incremental router does not keep clock nets to the clock layers (one such net went down to M2 and M3,
# 71 ps at a buffer behind it), so the nets that lose their wires are held to them. An input net only
# gains a pin or a new pin shape and keeps its wires: held to the layers as well, one was routed anew and
# 10 um longer.
foreach name [lsort -unique $repaired_nets] {
    reroute_clock_net $name
}
puts "routed clock tree: $upsized drivers upsized and $copies copied against $clock_slew_bound ps"
