# dr_top ECO: drivers of slow signal nets upsized
# Sign-off limits every pin's slew at SS to the library's 320 ps. Its whole runs of 263b165 and d5db060
# read 362 ps on the 27 loads of one INVx1 (_48232_), which the repair of this stage had let stand on
# its own reading of the same parasitics. Every signal net whose driver's output reads over a bound
# under that limit at SS is given the next larger drive of the driver's own cell, until it reads under
# the bound or no larger drive is left.
set signal_slew_bound 270

# the next larger drive of a cell of the same function and flavour, or NULL
proc next_drive {master} {
    if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} [$master getName] -> base drive suffix vt]} {
        return NULL
    }
    set best NULL
    set best_drive 0
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            if {![regexp {^(.*?)x(\d+)(f?)_ASAP7_75t_([A-Z]+)$} [$other getName] -> obase odrive osuffix ovt]} continue
            if {$obase ne $base || $ovt ne $vt || $odrive <= $drive} continue
            set barred 0
            foreach pattern $::dont_use {
                if {[string match $pattern [$other getName]]} {
                    set barred 1
                }
            }
            if {$barred} continue
            if {$best eq "NULL" || $odrive < $best_drive} {
                set best $other
                set best_drive $odrive
            }
        }
    }
    return $best
}

# The test controls are held by case analysis in every mode (scan_mode, scan_en and the MBIST select
# register's output), which leaves the nets behind them constant and without a slew, while sign-off
# limits the slew of every net all the same (the net above is behind the MBIST select, into the SRAM
# input muxes). They are freed for this reading, and the mode's constraints are read again after.
set slew_held [concat [get_ports -quiet {scan_mode scan_en}] \
    [get_pins -quiet -filter "direction == output" u_mbist.sram_select*/*]]
foreach held $slew_held {
    catch {unset_case_analysis $held}
}

set slew_fixed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[catch {set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]}] || [llength $pin] != 1} {
            error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        set slew [get_property $pin slew_max]
        if {$slew <= $signal_slew_bound} continue
        set start [[$inst getMaster] getName]
        while {$slew > $signal_slew_bound} {
            set bigger [next_drive [$inst getMaster]]
            if {$bigger eq "NULL"} break
            $inst swapMaster $bigger
            set slew [get_property $pin slew_max]
        }
        puts [format "slow signal net %s: %s to %s, %.1f ps" [$net getName] $start [[$inst getMaster] getName] $slew]
        incr slew_fixed
    }
}
puts "slow signal nets: $slew_fixed drivers upsized against $signal_slew_bound ps at SS"

read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_signoff_parasitics $corners
