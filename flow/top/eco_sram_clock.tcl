# dr_top ECO: each SRAM's clock buffer beside a VDD strap
# An SRAM's clock buffer (u_event_buffer.u_sram_N.u_macro_clock_buffer) stands in the strip between its
# pair, on short rows whose M1 and M2 rails are fed only where an M5 strap crosses them, and it is the
# strongest cell there. Sign-off's drop analysis of the top of 263b165 read 12.4 mV (1.78%) on VDD and
# 1.86% on VSS at the one of u_sram_2, 3.2 um along its row from the one VDD strap that the row meets,
# against 1.6%; on the top of 3e61357 the same buffers read 8.5 mV. Each buffer moves onto the free
# sites of its own row nearest to the centre of the VDD M5 strap nearest to it (the VSS strap stands
# 0.19 um east of it), and its two nets are routed again.
set sram_clock_reach 6.0

set site_dbu [expr {round(0.054 * [$block getDbUnitsPerMicron])}]
set vdd_m5 {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend vdd_m5 [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
}
if {![llength $vdd_m5]} {
    error "no VDD strap on M5"
}

set sram_dbu [$block getDbUnitsPerMicron]
set reach [expr {round($sram_clock_reach * $sram_dbu)}]
set sram_buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^u_event_buffer\.u_sram_\d+\.u_macro_clock_buffer$} [$inst getName]]} {
        lappend sram_buffers $inst
    }
}
if {[llength $sram_buffers] != 8} {
    error "[llength $sram_buffers] SRAM clock buffers found, not 8"
}

# The cells on the buffers' rows, in one walk over the design: each buffer then reads their places
# as they stand, the buffers moved before it included
set row_bands {}
foreach buffer $sram_buffers {
    set box [$buffer getBBox]
    lappend row_bands [list [$box yMin] [expr {[$box yMin] + [$box dy]}]]
}
set row_cells {}
foreach inst [$block getInsts] {
    set ibox [$inst getBBox]
    foreach band $row_bands {
        lassign $band band_y0 band_y1
        if {[$ibox yMin] < $band_y1 && [$ibox yMax] > $band_y0} {
            lappend row_cells $inst
            break
        }
    }
}

foreach buffer $sram_buffers {
    set box [$buffer getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set y [$box yMin]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    # the row under the buffer, and the cells on it
    set row_box ""
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] == $y && [$rbox xMin] <= [$box xMin] && [$rbox xMax] >= [$box xMax]} {
            set row_box $rbox
            break
        }
    }
    if {$row_box eq ""} {
        error "no row under [$buffer getName]"
    }
    set taken {}
    foreach other $row_cells {
        if {$other eq $buffer} continue
        set obox [$other getBBox]
        if {[$obox yMin] < $y + [$box dy] && [$obox yMax] > $y
                && [$obox xMax] > [$row_box xMin] && [$obox xMin] < [$row_box xMax]} {
            lappend taken [list [$obox xMin] [$obox xMax]]
        }
    }
    # the VDD strap nearest to the buffer that crosses its row
    set strap ""
    foreach s $vdd_m5 {
        lassign $s sx sy0 sy1
        if {$sy0 > $y || $sy1 < $y + [$box dy]} continue
        if {$sx < [$row_box xMin] || $sx > [$row_box xMax]} continue
        if {$strap eq "" || abs($sx - $centre) < abs($strap - $centre)} {
            set strap $sx
        }
    }
    if {$strap eq ""} {
        puts "SRAM clock buffer [$buffer getName]: no VDD strap crosses its row, left as it is"
        continue
    }
    # free sites nearest to the strap, within reach
    set best ""
    set origin [$row_box xMin]
    for {set step 0} {$step * $site_dbu <= $reach} {incr step} {
        foreach sign {1 -1} {
            set x [expr {$origin + round(($strap - $width / 2.0 - $origin) / $site_dbu) * $site_dbu + $sign * $step * $site_dbu}]
            if {$x < [$row_box xMin] || $x + $width > [$row_box xMax]} continue
            set free 1
            foreach span $taken {
                lassign $span a b
                if {$a < $x + $width && $b > $x} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best $x
                break
            }
        }
        if {$best ne ""} break
    }
    if {$best eq ""} {
        puts "SRAM clock buffer [$buffer getName]: no free sites within $sram_clock_reach um of its strap, left as it is"
        continue
    }
    $buffer setLocation $best $y
    puts [format "SRAM clock buffer %s: centre %.3f to %.3f um, VDD strap at %.3f um" [$buffer getName] \
        [expr {double($centre) / $sram_dbu}] [expr {($best + $width / 2.0) / $sram_dbu}] \
        [expr {double($strap) / $sram_dbu}]]
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            reroute_clock_net [$net getName]
        }
    }
}
