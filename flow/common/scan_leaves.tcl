# Scan chains and lockup latches of the tile once its clock tree stands

# back from an input pin through buffers and inverters to the flop or port that drives it
proc scan_source {iterm} {
    set net [$iterm getNet]
    for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? [list port [[lindex $ports 0] getName]] : {}}]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list flop $inst]
        }
        set net [[$inst findITerm A] getNet]
    }
    return {}
}

# An input pin leaves its net; buffers that then drive nothing go too, back towards the source, short
# of the net that is kept
proc scan_unhook {iterm keep} {
    set net [$iterm getNet]
    $iterm disconnect
    while {$net ne "NULL" && $net ne $keep && [llength [$net getBTerms]] == 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getITerms]] > 1} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} break
        set input [[$inst findITerm A] getNet]
        odb::dbNet_destroy $net
        odb::dbInst_destroy $inst
        set net $input
    }
}

# Buffer outputs of the tree above a leaf net, from the root down, each with its early arrival
proc clock_ancestors {net} {
    set chain {}
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
        set chain [linsert $chain 0 [list [$inst getName] [get_property $pin arrival_min_rise]]]
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Late clock arrival of a register at the hold corner, as the hold check at its scan input takes it
proc capture_late {pin corner} {
    set ends [find_timing_paths -path_delay min -to $pin -corner $corner -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        error "scan reorder: no hold path to [get_full_name $pin] at $corner"
    }
    expr {[sta::PathEnd_target_clk_delay [lindex $ends 0]] * 1e12}
}

# Skew of a shift path from a flop of leaf group A to one of group B as the hold check sees it at FF,
# the corner of least hold margin: B's late arrival against A's early one, less the pessimism removed
# up to the point where their clocks part. The session's early arrivals are those of FF, the fastest
# corner. Late arrivals at FF run about 16% over the early ones (the derates and the slews that follow
# them), so a link whose clocks part near the root carries some 10 ps of skew before the leaves
# differ at all.
proc link_skew {from to} {
    upvar groups groups ancestors ancestors
    set ratio [dict get $groups $to ratio]
    set common 0.0
    foreach upper [dict get $ancestors [dict get $groups $from leaf]] lower [dict get $ancestors [dict get $groups $to leaf]] {
        if {$upper eq "" || $lower eq "" || [lindex $upper 0] ne [lindex $lower 0]} break
        set common [lindex $upper 1]
    }
    expr {[dict get $groups $to late] - [dict get $groups $from early] - ($ratio - 1) * $common}
}

proc link_cost {from to limit} {
    upvar groups groups ancestors ancestors skews skews
    if {![dict exists $skews $from,$to]} {
        dict set skews $from,$to [link_skew $from $to]
    }
    set distance [expr {abs([dict get $groups $from x] - [dict get $groups $to x]) +
                        abs([dict get $groups $from y] - [dict get $groups $to y])}]
    # a picosecond over the limit weighs as much as 200 um of scan wire
    expr {$distance + 200.0 * max(0.0, [dict get $skews $from,$to] - $limit)}
}

proc path_cost {sequence limit} {
    upvar groups groups ancestors ancestors skews skews
    set cost 0.0
    foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
        set cost [expr {$cost + [uplevel 1 [list link_cost $from $to $limit]]}]
    }
    return $cost
}

# Each chain climbs the west half of its stripe and comes back down the east half, so that the tree's
# leaf changes at about one link in four and hold repair pays for the skew there. After the tree each
# chain takes its flops leaf by leaf, the leaves first in the order in which the old chain met them
# (mean position) and the flops of a leaf in their old order, but for the first and the last, which
# are its earliest and its latest clock pins. Most neighbours then share a leaf. A link between
# leaves whose clocks part near the root carries the derates of both branches, so the order of the
# leaves is then improved (reversals of runs of leaves, moves of single ones) against the scan wire
# and the skew of each link over the limit.
proc scan_chains_by_leaf {chains limit corner report_file} {
    set block [ord::get_db_block]
    set following [dict create]
    set first [dict create]
    set flops 0
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        incr flops
        lassign [scan_source [$inst findITerm SI]] kind source
        if {$kind eq "flop"} {
            dict set following [$source getName] $inst
        } elseif {$kind eq "port" && [regexp {^scan_in\[(\d+)\]$} $source -> chain]} {
            dict set first $chain $inst
        } else {
            error "scan reorder: [$inst getName]/SI is fed by neither a flop nor a scan input"
        }
    }

    # early clock arrival at every register, by the timer's names, which have no escapes
    set arrival [dict create]
    foreach pin [all_registers -clock_pins] {
        dict set arrival [get_full_name $pin] [get_property $pin arrival_min_rise]
    }
    set scan_inputs [dict create]
    foreach pin [all_registers -data_pins] {
        if {[get_property $pin lib_pin_name] eq "SI"} {
            dict set scan_inputs [get_full_name $pin] $pin
        }
    }
    set ancestors [dict create]

    set report [open $report_file w]
    set worst_late -1e30
    set ordered 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        # the chain as it stands, from its scan input
        set order [list [dict get $first $chain]]
        while {[dict exists $following [[lindex $order end] getName]]} {
            lappend order [dict get $following [[lindex $order end] getName]]
        }
        incr ordered [llength $order]
        set start_net [[[lindex $order 0] findITerm SI] getNet]
        set latch [$block findInst scan_lockup_$chain]
        set count [llength $order]
        set half [expr {$count / 2}]

        # one group a leaf, placed in the old order where most of its flops were: the chain passes most
        # leaves on one of its halves only
        set members [dict create]
        set index 0
        foreach inst $order {
            dict lappend members [[[$inst findITerm CLK] getNet] getName] [list $index $inst]
            incr index
        }
        set groups [dict create]
        set keyed {}
        set number 0
        dict for {leaf entries} $members {
            set sides {0 {} 1 {}}
            set x 0.0
            set y 0.0
            set times {}
            foreach entry $entries {
                dict lappend sides [expr {[lindex $entry 0] >= $half}] [lindex $entry 0]
                set box [[lindex $entry 1] getBBox]
                set x [expr {$x + ([$box xMin] + [$box xMax]) / 2000.0}]
                set y [expr {$y + ([$box yMin] + [$box yMax]) / 2000.0}]
                lappend times [list [dict get $arrival [string map {\\ ""} [[lindex $entry 1] getName]]/CLK] [lindex $entry 1]]
            }
            set major [expr {[llength [dict get $sides 1]] > [llength [dict get $sides 0]] ? [dict get $sides 1] : [dict get $sides 0]}]
            # the chain enters a leaf at its earliest clock pin and leaves it at its latest one
            set times [lsort -real -index 0 $times]
            lassign [lindex $times 0] entry_early entry
            lassign [lindex $times end] exit_early exit
            set late [capture_late [dict get $scan_inputs [string map {\\ ""} [$entry getName]]/SI] $corner]
            set middle [lmap entry_item $entries {
                set inst [lindex $entry_item 1]
                expr {$inst eq $entry || $inst eq $exit ? [continue] : $inst}
            }]
            set size [llength $entries]
            if {![dict exists $ancestors $leaf]} {
                dict set ancestors $leaf [clock_ancestors [$block findNet $leaf]]
            }
            dict set groups $number [dict create leaf $leaf entry $entry middle $middle exit $exit \
                x [expr {$x / $size}] y [expr {$y / $size}] \
                early $exit_early late $late ratio [expr {$late / $entry_early}] reversed 0]
            lappend keyed [list [expr {[tcl::mathop::+ {*}$major] / double([llength $major])}] $number]
            incr number
        }
        set sequence [lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }]

        # reversals of runs of leaves and moves of single leaves, while one pays
        set skews [dict create]
        set last [expr {[llength $sequence] - 1}]
        for {set pass 0} {$pass < 40} {incr pass} {
            set better 0
            for {set i 0} {$i < $last} {incr i} {
                for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                    set low [expr {max($i - 1, 0)}]
                    set high [expr {min($j + 1, $last)}]
                    set turned [concat [lrange $sequence $low [expr {$i - 1}]] [lreverse [lrange $sequence $i $j]] \
                                       [lrange $sequence [expr {$j + 1}] $high]]
                    if {[path_cost $turned $limit] < [path_cost [lrange $sequence $low $high] $limit] - 0.01} {
                        foreach group [lrange $sequence $i $j] {
                            dict set groups $group reversed [expr {![dict get $groups $group reversed]}]
                        }
                        set sequence [concat [lrange $sequence 0 [expr {$i - 1}]] [lreverse [lrange $sequence $i $j]] \
                                             [lrange $sequence [expr {$j + 1}] end]]
                        set better 1
                    }
                }
            }
            for {set k 0} {$k <= $last} {incr k} {
                set group [lindex $sequence $k]
                set rest [lreplace $sequence $k $k]
                set removed [expr {[path_cost [lrange $sequence [expr {max($k - 1, 0)}] [expr {min($k + 1, $last)}]] $limit] -
                                   [path_cost [lrange $rest [expr {max($k - 1, 0)}] [expr {min($k, $last - 1)}]] $limit]}]
                set best_place -1
                set best_gain 0.01
                for {set at 0} {$at <= $last} {incr at} {
                    if {$at == $k} continue
                    set around [lrange $rest [expr {max($at - 1, 0)}] [expr {min($at, $last - 1)}]]
                    set placed [linsert $around [expr {$at > 0 ? 1 : 0}] $group]
                    set gain [expr {$removed - ([path_cost $placed $limit] - [path_cost $around $limit])}]
                    if {$gain > $best_gain} {
                        set best_gain $gain
                        set best_place $at
                    }
                }
                if {$best_place >= 0} {
                    set sequence [linsert $rest $best_place $group]
                    set better 1
                }
            }
            if {!$better} break
        }

        set new_order {}
        foreach group $sequence {
            set middle [dict get $groups $group middle]
            set members [concat [list [dict get $groups $group entry]] \
                [expr {[dict get $groups $group reversed] ? [lreverse $middle] : $middle}]]
            if {[dict get $groups $group exit] ne [dict get $groups $group entry]} {
                lappend members [dict get $groups $group exit]
            }
            lappend new_order {*}$members
        }

        # stitch again: the first flop on the scan input's net, each next one on the QN of the one before,
        # and the latch on the last
        foreach inst $new_order {
            scan_unhook [$inst findITerm SI] $start_net
        }
        scan_unhook [$latch findITerm D] $start_net
        set net $start_net
        foreach inst $new_order {
            [$inst findITerm SI] connect $net
            set net [[$inst findITerm QN] getNet]
        }
        [$latch findITerm D] connect $net

        set late -1e30
        set wire 0.0
        set over 0
        set links {}
        foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
            set skew [link_skew $from $to]
            lappend links [format "  %s %s -> %s %s %.1f" [[dict get $groups $from exit] getName] \
                [dict get $groups $from leaf] [[dict get $groups $to entry] getName] [dict get $groups $to leaf] $skew]
            set late [expr {max($late, $skew)}]
            incr over [expr {$skew > $limit}]
            set wire [expr {$wire + abs([dict get $groups $from x] - [dict get $groups $to x]) +
                                    abs([dict get $groups $from y] - [dict get $groups $to y])}]
        }
        set worst_late [expr {max($worst_late, $late)}]
        puts $report [format "chain %d: %d flops, %d leaf groups, links between them %.0f um, latest %.1f ps, %d over %.1f ps, %d passes, %s ... %s" \
            $chain $count [llength $sequence] $wire $late $over $limit $pass [[lindex $new_order 0] getName] [[lindex $new_order end] getName]]
        puts $report [join $links \n]
    }
    close $report
    if {$ordered != $flops} {
        error "scan reorder: $ordered of $flops scan flops lie on the chains"
    }
    puts [format "scan chains ordered by clock leaf, latest link between leaves %.1f ps by the estimate" $worst_late]
}

# A lockup latch stands by the scan output pin after placement, up to 60 um from the leaf of the flop
# that feeds it. That clock wire cost the latch its slew, so it goes beside the flop instead, and the
# wire to the pin carries the data, which has half a cycle to spare.
proc lockup_latches_beside_flops {} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![string match scan_lockup_* [$inst getName]]} continue
        lassign [scan_source [$inst findITerm D]] kind flop
        if {$kind ne "flop"} {
            error "[$inst getName]/D is not fed by a flop"
        }
        $inst setLocation {*}[$flop getLocation]
        $inst setPlacementStatus PLACED
    }
}
