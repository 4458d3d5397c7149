# dr_top ECO: faster hold buffers on the candidate inputs that are short of setup at SS
#
# The candidate inputs' least input delay is 0 from the mean clock arrival, and their port registers hang
# on leaves that come about 20 to 35 ps after the mean at FF, so the timing repair pads each input with
# two to four BUFx2 and BUFx4 in RVT. Each gives about 12 ps of hold at FF for about 29 ps of setup at
# SS. Flat timing, whose mean counts the tiles' registers too, reads these inputs about 9.4 ps worse at
# SS than this step does (port_data[14]: -7.3 ps flat, +2.1 ps here, +10.0 ps at sign-off, on the top of
# 58d9350), and at FF it reads them 18 to 30 ps of hold, sign-off 6 ps and more.
#
# Each candidate input whose port register keeps less than cand_setup_floor of setup at SS here has its
# hold buffers made faster, one at a time along its path, while its port register keeps cand_hold_floor
# of hold at every corner: first each in LVT, which gave about 7.5 ps of setup for 2 ps of hold on that
# top, then each taken out (about 28 ps for 11 ps). Sign-off read the inputs' hold at FF 1.3 ps below
# this step's reading there (cand_data[5]: +6.0 against +7.3 ps). The step reads as sign-off does,
# without the terms that the repairs add for switching neighbours. A net that loses a buffer has no
# parasitics until it is routed and extracted again, which reads its hold low and its setup high by
# about the wire's delay.
#
# On the route of 8c1c713 a floor of 20 ps moved 42 inputs and left flat timing +3.6 ps at SS on them,
# 16 ps under the step's reading, since the hold buffers that the stage's own repair adds have no
# parasitics yet when the step reads them; the target check then read the class's least setup margin
# at zero skew as 56.5 ps, on those inputs, against port registers captured up to 57.5 ps early. Each
# ps of floor gives those inputs about a ps of margin (runs/top_tile_395.rst). On the top of e1b8646 a
# floor of 26 ps left that margin at 59.1 ps against port registers captured 61.4 ps early, since the
# write queue's registers moved the clock's mean arrival from which the budget counts, so the floor of
# 32 ps aims at about 65 ps.
set cand_setup_floor 32
set cand_hold_floor 5

if {[info exists ::env(FLOW_REPORT_HOOK)] && $::env(FLOW_REPORT_HOOK) ne ""} {
    source $::env(FLOW_REPORT_HOOK)
}

# the same cell in another Vt
proc cand_hold_vt {master vt} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "_ASAP7_75t_$vt" name
    [ord::get_db] findMaster $name
}

# The buffers from a port to its port register, in order, through any gate that has that one load
proc port_buffers {port_name} {
    set buffers {}
    set net [[$::block findBTerm $port_name] getNet]
    while {$net ne "NULL"} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        set master [$inst getMaster]
        set outputs [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        if {[$master isSequential] || [llength $outputs] != 1} break
        # The control inputs pass the port register's reset gate on the way, whose hold buffers follow it
        if {[string match BUF* [$master getName]]} {
            lappend buffers $inst
        }
        set net [[lindex $outputs 0] getNet]
    }
    return [list $buffers $net]
}

# The port register's D pin at the end of an input's buffers, its setup and its hold (ps)
proc port_register_slacks {end_net} {
    foreach iterm [$end_net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
                && [regexp {^u_cand_in\.port_} [[$iterm getInst] getName]]} {
            set pin [get_pins [[$iterm getInst] getName]/D]
            return [list $pin [get_property $pin slack_max] [get_property $pin slack_min]]
        }
    }
    return {}
}

# A buffer out of the path: its loads go to its input net, and the buffer and its output net go
proc remove_hold_buffer {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
        if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
    }
    set loads [lmap iterm [$out_net getITerms] { if {[$iterm getInst] ne $inst} { set iterm } else continue }]
    set state [list [[$inst getMaster] getName] [$inst getName] [$out_net getName] [$inst getLocation] \
        [lmap iterm $loads { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    return $state
}

# ... and back in, with its own name, cell and place
proc restore_hold_buffer {state} {
    lassign $state master name net_name location loads
    set pins [lmap load $loads { get_pins "[lindex $load 0]/[lindex $load 1]" }]
    set dbu [$::block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $master -load_pins $pins \
        -location [list [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]] \
        -buffer_name $name -net_name $net_name
}

set cand_ports [lsort -dictionary [lmap port [get_ports {cand_data[*] cand_valid cand_sop cand_eop}] {
    get_full_name $port
}]]
set trimmed 0
set short 0
foreach port_name $cand_ports {
    lassign [port_buffers $port_name] buffers end_net
    set slacks [port_register_slacks $end_net]
    if {![llength $slacks]} {
        puts "candidate input $port_name: its buffers end on no port register alone, left as it is"
        continue
    }
    lassign $slacks pin setup hold
    if {$setup >= $cand_setup_floor} continue
    set start_setup $setup
    set start_hold $hold
    set moved {}
    foreach move {swap remove} {
        foreach inst $buffers {
            if {$setup >= $cand_setup_floor} break
            if {![string match hold* [$inst getName]]} continue
            if {$move eq "swap"} {
                set master [$inst getMaster]
                set faster [cand_hold_vt [$master getName] L]
                if {$faster eq "NULL" || $faster eq $master} continue
                set name [$inst getName]
                $inst swapMaster $faster
            } else {
                set state [remove_hold_buffer $inst]
                set name [lindex $state 1]
            }
            set new_setup [get_property $pin slack_max]
            set new_hold [get_property $pin slack_min]
            if {$new_hold < $cand_hold_floor} {
                if {$move eq "swap"} {
                    $inst swapMaster $master
                } else {
                    restore_hold_buffer $state
                }
                continue
            }
            lappend moved [expr {$move eq "swap" ? "$name [$faster getName]" : "$name out"}]
            set setup $new_setup
            set hold $new_hold
        }
    }
    if {$setup < $cand_setup_floor} {
        incr short
    }
    if {[llength $moved]} {
        incr trimmed
    }
    puts [format "candidate input %s: setup %.1f to %.1f ps at SS, hold %.1f to %.1f ps, %d buffers (%s)" \
        $port_name $start_setup $setup $start_hold $hold [llength $buffers] [join $moved ", "]]
}
puts [format "candidate inputs: %d trimmed, %d still under %.1f ps of setup (hold kept at %.1f ps)" \
    $trimmed $short $cand_setup_floor $cand_hold_floor]

if {[info exists ::env(FLOW_HOOK)] && $::env(FLOW_HOOK) ne ""} {
    source $::env(FLOW_HOOK)
}
