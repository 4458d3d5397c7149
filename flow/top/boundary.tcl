# dr_top boundary: the stream pins, and the registers at the die's and the tiles' edges, placed by hand
#
# Each register that meets a pin or a tile's chain port stands level with it, so the wires at the edges
# are short and the glue logic is drawn in beside them. The west strip holds the candidate port registers
# and the ring's west turn: tail registers beside tile 7's chain outputs, turn registers level with the
# spine, head registers beside tile 0's chain inputs. The east strip holds the east turn, level with the
# spine between tile 3 and tile 4, and the survivor port registers. The registers are fixed through global
# placement and the stitch, and freed for repair.
source flow/common/open.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

proc box_of {name} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { ord::dbu_to_microns $value }
}
lassign [box_of u_tile_4] - - - spine_bottom
lassign [box_of u_tile_0] west_strip spine_top
lassign [box_of u_tile_3] - - east_strip_start
set spine [expr {$spine_top - $spine_bottom}]

proc instances_named {prefix} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix* [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc pin_y {iterm} {
    set box [$iterm getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Stream pins
# Level with the spine, in bit order, on M4 and M6 in turn
proc place_stream_pins {pattern x} {
    set names {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {[regexp $pattern [$port getName]]} {
            lappend names [$port getName]
        }
    }
    set names [lsort -dictionary $names]
    set step [expr {($::spine - 2.0) / [llength $names]}]
    set y [expr {$::spine_bottom + 1.0 + $step / 2}]
    set index 0
    foreach name $names {
        set layer [lindex $::pin_layers_horizontal [expr {$index % 2}]]
        place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
        incr index
    }
}
place_stream_pins {^cand_} 0
place_stream_pins {^surv_} $die_width

# Free places in the rows, taps and endcaps taken out
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Puts an instance in the band x0..x1 on the free row nearest to y, and fixes it there
proc place_near {inst y x0 x1} {
    global occupied rows dbu
    set width [[$inst getMaster] getWidth]
    set site [expr {round(0.054 * $dbu)}]
    set target [expr {round($y * $dbu)}]
    set candidates [lsort -integer -command [list apply {{target a b} {
        expr {abs($a - $target) - abs($b - $target)}
    }} $target] [dict keys $rows]]
    foreach row_y $candidates {
        foreach segment [dict get $rows $row_y] {
            lassign $segment row_x0 row_x1 orient
            set x [expr {max($row_x0, round($x0 * $dbu))}]
            set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
            set limit [expr {min($row_x1, round($x1 * $dbu))}]
            while {$x + $width <= $limit} {
                set clash 0
                if {[dict exists $occupied $row_y]} {
                    foreach span [dict get $occupied $row_y] {
                        lassign $span a b
                        if {$x < $b && $a < $x + $width} {
                            set clash $b
                            break
                        }
                    }
                }
                if {!$clash} {
                    $inst setOrient $orient
                    $inst setLocation $x $row_y
                    $inst setPlacementStatus FIRM
                    dict lappend occupied $row_y [list $x [expr {$x + $width}]]
                    return
                }
                set x [expr {$row_x0 + (($clash - $row_x0 + $site - 1) / $site) * $site}]
            }
        }
    }
    error "no room for [$inst getName] in $x0..$x1"
}

# The pin or tile port that a register meets through its own glue logic, or "" if none: a walk over the
# nets through combinational cells, up to a few levels, that stops at registers
proc edge_pin {inst direction pattern} {
    set start [$inst findITerm [expr {$direction eq "in" ? "D" : "QN"}]]
    if {$start eq "NULL"} {
        return ""
    }
    set frontier [list $start]
    for {set level 0} {$level < 6 && [llength $frontier]} {incr level} {
        set next {}
        foreach iterm $frontier {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach port [$net getBTerms] {
                if {[string match $pattern [$port getName]]} {
                    return [$port getName]
                }
            }
            foreach other [$net getITerms] {
                set cell [$other getInst]
                set master [$cell getMaster]
                set output [expr {[$other getIoType] eq "OUTPUT"}]
                if {$other eq $iterm || $output != ($direction eq "in")} {
                    continue
                }
                set name "[$cell getName]/[[$other getMTerm] getName]"
                if {[string match $pattern $name]} {
                    return $name
                }
                if {[$master isBlock] || [regexp {^(S?DF|DLL|DHL|ICG)} [$master getName]]} {
                    continue
                }
                foreach pin [$cell getITerms] {
                    if {[[$pin getMTerm] getSigType] eq "SIGNAL" && ([$pin getIoType] eq "OUTPUT") != ($direction eq "in")} {
                        lappend next $pin
                    }
                }
            }
        }
        set frontier $next
    }
    return ""
}

proc edge_y {name} {
    if {[string match */* $name]} {
        lassign [split $name /] inst pin
        return [pin_y [[[ord::get_db_block] findInst $inst] findITerm $pin]]
    }
    set box [[[ord::get_db_block] findBTerm $name] getBBox]
    ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Places each register level with the edge pin that it meets, scaled from one span of rows to another
proc place_registers {insts direction pattern x0 x1 {from {}} {to {}}} {
    set placed 0
    foreach inst $insts {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set pin [edge_pin $inst $direction $pattern]
        if {$pin eq ""} {
            set y [expr {$::spine_bottom + $::spine / 2}]
        } else {
            set y [edge_y $pin]
        }
        if {[llength $from]} {
            lassign $from a b
            lassign $to c d
            set y [expr {$c + ($y - $a) * ($d - $c) / ($b - $a)}]
        }
        place_near $inst $y $x0 $x1
        incr placed
    }
    puts "[llength $insts] instances, $placed registers placed in $x0..$x1 for $pattern"
}

set halo $macro_halo_x
set west_inner [expr {$west_strip - $halo}]
set west_middle [expr {$west_inner / 2}]
set east_outer [expr {$east_strip_start + $halo}]
set east_middle [expr {($east_outer + $die_width) / 2}]
set tile_height [expr {$spine_bottom}]
set top_row_bottom $spine_top
set die_height [ord::dbu_to_microns [$die dy]]

# West strip
place_registers [instances_named u_cand_in.port_] in {cand_*} 0.5 $west_middle
place_registers [instances_named u_cand_in.cand_credit] out {cand_credit} 0.5 $west_middle
place_registers [instances_named u_chain_head.tail_] in {u_tile_7/chain_out_*} $west_middle $west_inner
place_registers [instances_named u_chain_head.head_] out {u_tile_0/chain_in_*} $west_middle $west_inner
place_registers [instances_named u_chain_head.turn_] in {u_tile_7/chain_out_*} $west_middle $west_inner \
    [list 0 $tile_height] [list $spine_bottom $spine_top]

# East strip
place_registers [instances_named u_surv_out.surv_] out {surv_*} $east_middle [expr {$die_width - 0.5}]
place_registers [instances_named u_surv_out.credit_in] in {surv_credit} $east_middle [expr {$die_width - 0.5}]
place_registers [instances_named u_east_turn.] in {u_tile_3/chain_out_*} $east_outer $east_middle \
    [list $top_row_bottom $die_height] [list $spine_bottom $spine_top]

# The AXI clock gate, at the spine's edge above the middle channel, where the clock and its enable come up
set gate [$block findInst u_axi_clock_gate.u_cell]
place_near $gate [expr {$spine_bottom + 1.0}] [expr {$die_width / 2 - 3.0}] [expr {$die_width / 2 + 3.0}]
puts "[$gate getName] placed at the south edge of the spine"

source flow/common/save.tcl
