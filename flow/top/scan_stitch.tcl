# Scan chains, stitched by location after the first global placement
#
# Chain 4t+j runs from scan_in[4t+j] through a segment of top flops, a lockup latch and chain j of tile t, to
# scan_out[4t+j]; the tile's own exit latch ends it. The top flops are split into equal segments, so chain
# lengths differ by at most one flop plus what the tiles' chains differ by. Within a segment the flops of each
# clock net stand together, those behind the AXI clock gate first, and a lockup latch on the clock of the run
# before it stands at each change of clock.
source flow/common/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set tiles [expr {$scan_chains / $chains_per_tile}]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Removes a net that nothing reads any more, with the tie cell and the buffers that drove it from the RTL's
# constant
proc drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
        return
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} {
            return
        }
        set driver [$iterm getInst]
    }
    if {$driver ne "" && ![regexp {^(TIE|BUF|INV)} [[$driver getMaster] getName]]} {
        return
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs {
        drop_tie $input
    }
}

# A lockup latch on a clock net, at a place, fed from a chain's net
proc lockup_latch {clock data name x y} {
    set latch [odb::dbInst_create [ord::get_db_block] $::latch_master $name]
    [$latch findITerm CLK] connect $clock
    [$latch findITerm D] connect $data
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    return $latch
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits a list into n parts whose sizes differ by one at most
proc split_even {items parts} {
    set out {}
    set total [llength $items]
    set start 0
    for {set part 0} {$part < $parts} {incr part} {
        set end [expr {($part + 1) * $total / $parts}]
        lappend out [lrange $items $start [expr {$end - 1}]]
        set start $end
    }
    return $out
}

# Top flops by place: four columns, each split between its top and bottom tile
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lassign [centre $inst] x y
        lappend flops [list $inst $x $y]
    }
}
set by_tile [dict create]
foreach column_flops [split_even [lsort -real -index 1 $flops] 4] column {0 1 2 3} {
    lassign [split_even [lsort -real -index 2 $column_flops] 2] lower upper
    dict set by_tile [expr {7 - $column}] $lower
    dict set by_tile $column $upper
}

set clock_net [[$block findBTerm clk] getNet]
set latch_master [$db findMaster $lockup_latch]
set report [open $::env(FLOW_REPORTS)/7_scan_stitch.rpt w]
for {set tile 0} {$tile < $tiles} {incr tile} {
    set tile_inst [$block findInst u_tile_$tile]
    set segments [split_even [lsort -real -index 1 [dict get $by_tile $tile]] $chains_per_tile]
    for {set j 0} {$j < $chains_per_tile} {incr j} {
        set chain [expr {$chains_per_tile * $tile + $j}]
        set port_in [$block findBTerm "scan_in\[$chain\]"]
        set port_out [$block findBTerm "scan_out\[$chain\]"]

        # Segment order: runs by clock net, each by nearest neighbour from where the last one ended
        set net [$port_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$chain\]"]
            $port_in connect $net
        }
        set box [$port_in getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set runs [dict create]
        foreach flop [lindex $segments $j] {
            dict lappend runs [[[lindex $flop 0] findITerm CLK] getNet] $flop
        }
        set run_clocks [lsort -command [list apply {{clock a b} {
            expr {($a eq $clock) - ($b eq $clock)}
        }} $clock_net] [dict keys $runs]]
        set crossings 0
        set latches {}
        foreach run_clock $run_clocks {
            if {$crossings} {
                set latch [lockup_latch $previous_clock $net "scan_lockup_${chain}_$crossings" $x $y]
                set net [net_of [$latch findITerm Q] "scan_lockup_${chain}_${crossings}_q"]
                lappend latches [$latch getName]
            }
            set left [dict get $runs $run_clock]
            while {[llength $left]} {
                set best 0
                set best_distance inf
                set index 0
                foreach flop $left {
                    set distance [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
                    if {$distance < $best_distance} {
                        set best $index
                        set best_distance $distance
                    }
                    incr index
                }
                lassign [lindex $left $best] inst x y
                set left [lreplace $left $best $best]
                [$inst findITerm SI] connect $net
                set net [net_of [$inst findITerm QN] "scan_chain_${chain}_[$inst getName]"]
            }
            set previous_clock $run_clock
            incr crossings
        }

        # Lockup latch ahead of the tile, open while the last run's clock is low
        set tile_in [$tile_inst findITerm "scan_in\[$j\]"]
        set pin_box [$tile_in getBBox]
        set latch [lockup_latch $previous_clock $net scan_lockup_$chain [$pin_box xMin] [$pin_box yMin]]
        set old_net [$tile_in getNet]
        $tile_in disconnect
        if {$old_net ne [$port_in getNet]} {
            drop_tie $old_net
        }
        [$latch findITerm Q] connect [net_of $tile_in scan_lockup_${chain}_q]

        # Tile chain out to the port, in place of the RTL's tie
        set tied [$port_out getNet]
        if {$tied ne "NULL"} {
            $port_out disconnect
            drop_tie $tied
        }
        set tile_out [$tile_inst findITerm "scan_out\[$j\]"]
        set out_net [$tile_out getNet]
        if {$out_net eq "NULL"} {
            set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
            $tile_out connect $out_net
        }
        $port_out connect $out_net
        puts $report "chain $chain: [llength [lindex $segments $j]] top flops, [join [concat $latches scan_lockup_$chain] {, }], u_tile_$tile chain $j"
    }
}
close $report
global_connect

source flow/common/save.tcl
