# dr_top ECO: later clock for the candidate port registers
# Read flat, the candidate inputs' budget counts from a tile register about 11 ps after the top's own mean
# at SS, so the port registers on the shallow top tree capture early against it. Each leaf that clocks them
# is made later by the smallest change that brings its earliest port register at SS within cand_port_floor
# of the mean, while its latest at FF stays within cand_port_ceiling after it, where the inputs' hold
# window ends.
#
# This runs after the timing repair. The repair's hold aim at FF counts crosstalk that sign-off does not,
# and it answered 3.4 ps more clock at FF by slowing the inputs, which cost them 10 ps of setup margin at SS.
set cand_port_floor 14
set cand_port_ceiling 35
# A later leaf takes hold from the inputs at FF, which the repair above has already padded: a move is kept
# only while each of the leaf's port registers keeps this much hold at its D pin, read at every corner.
# The step's reading stood about 3 ps above the stage's closing report on the top of 0f5f524, and
# sign-off read the inputs 4.4 ps below that report on the top of d5db060 (-0.4 ps at cand_data[5]),
# where the step ran without this bound.
set cand_port_hold_floor 8

# candidate port registers by leaf net
set cand_leaves [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_cand_in\.(port_|cand_credit)} [$inst getName]]} continue
    dict lappend cand_leaves [[[$inst findITerm CLK] getNet] getName] [get_pins [$inst getName]/CLK]
}

# rising edge of clk at a pin in one corner, early and late
proc clk_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] in $corner"
    }
    list $early $late
}

# earliest at SS, latest at FF and worst slew of a leaf's port registers
proc leaf_reading {pins} {
    set early {}
    set late {}
    set slew 0
    foreach pin $pins {
        lappend early [lindex [clk_arrival $pin SS] 0]
        lappend late [lindex [clk_arrival $pin FF] 1]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $slew
}

# least hold slack at the D pins of a leaf's port registers, over the corners
proc leaf_hold {pins} {
    set worst 1e9
    foreach pin $pins {
        set data [get_pins [regsub {/CLK$} [get_full_name $pin] /D]]
        set worst [expr {min($worst, [get_property $data slack_min])}]
    }
    return $worst
}

proc vt_variant {master vt} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" name
    [ord::get_db] findMaster $name
}

# A buffer ahead of the port registers alone, at their centre, on the driver's own cell
proc buffer_leaf {net pins} {
    set driver [[$::block findNet $net] getFirstOutput]
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation] px py
        set x [expr {$x + $px}]
        set y [expr {$y + $py}]
    }
    set microns [expr {double([llength $pins] * [$::block getDbUnitsPerMicron])}]
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $pins \
        -location [list [expr {$x / $microns}] [expr {$y / $microns}]] -buffer_name ${net}_cand -net_name ${net}_cand
    set new_net [$::block findNet [get_full_name [get_nets -of_objects [lindex $pins 0]]]]
    $new_net setSigType CLOCK
    return $new_net
}

proc unbuffer_leaf {net new_net} {
    set old_net [$::block findNet $net]
    set buffer [[$new_net getFirstOutput] getInst]
    foreach iterm [$new_net getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $old_net
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $new_net
}

set slow_mean [mean_clock_arrival clk SS]
set fast_mean [mean_clock_arrival clk FF]
set floor [expr {$slow_mean - $cand_port_floor}]
set ceiling [expr {$fast_mean + $cand_port_ceiling}]
puts [format "candidate port registers: %d leaves, clk mean %.1f ps at SS and %.1f ps at FF" \
    [dict size $cand_leaves] $slow_mean $fast_mean]

# Moves, smallest first: the leaf's driver to a slower Vt of the same size, which keeps its place, pins
# and wires and costs about twice as much at SS as at FF, then a buffer of the port registers' own. The
# driver takes its other loads along (chain head and input store registers, with ample slack).
set later 0
foreach net [lsort -dictionary [dict keys $cand_leaves]] {
    set pins [dict get $cand_leaves $net]
    lassign [leaf_reading $pins] early late slew
    if {$early >= $floor} continue

    set driver [[[$block findNet $net] getFirstOutput] getInst]
    set master [$driver getMaster]
    set done ""
    foreach move {L R buffer} {
        if {$move eq "buffer"} {
            set new_net [buffer_leaf $net $pins]
        } else {
            set variant [vt_variant [$master getName] $move]
            if {$variant eq "NULL" || $variant eq $master} continue
            $driver swapMaster $variant
        }
        lassign [leaf_reading $pins] new_early new_late new_slew
        set new_hold [leaf_hold $pins]
        puts [format "  %s %s: SS %.1f to %.1f ps, FF %.1f to %.1f ps, slew %.1f ps, hold %.1f ps" $net \
            [expr {$move eq "buffer" ? "buffer" : [[$driver getMaster] getName]}] $early $new_early $late $new_late \
            $new_slew $new_hold]
        if {$new_early >= $floor && $new_late <= $ceiling && $new_slew <= $clock_slew_bound
                && $new_hold >= $cand_port_hold_floor} {
            set done $move
            break
        }
        if {$move eq "buffer"} {
            unbuffer_leaf $net $new_net
        } else {
            $driver swapMaster $master
        }
    }
    if {$done eq ""} {
        puts [format "candidate leaf %s: %.1f ps at SS against %.1f, no move fits, left as it is" $net $early $floor]
        continue
    }
    # A buffer moves pins off the leaf, whose wires then go; a driver of another Vt keeps them
    if {$done eq "buffer"} {
        foreach name [list $net [$new_net getName]] {
            reroute_clock_net $name
        }
    }
    incr later
}
puts [format "candidate port registers: %d leaves made later, floor %.1f ps at SS, ceiling %.1f ps at FF" \
    $later $floor $ceiling]
