# dr_top ECO: delay ahead of the reset synchroniser's first stage
# In the test modes rst_n is a core input that the tester may change right at the clock's mean arrival
# (its least input delay is 0), and the removal check of u_reset_sync.first_stage asks for about 76 ps
# after that edge at SS: its clock comes about 28 ps after the mean and its removal time is 47 ps. In
# the functional modes the same check is false (rst_n is released only through the synchroniser), so
# the stages, which time the functional constraints, do not see it. On the top of 8c1c713 the pin sits
# a few microns from the synchroniser, and the flat timing of the shift and capture modes read the
# check at -8.7 ps at SS and -4.1 ps at FF. Two BUFx2 (about 20 ps at SS and 10 ps at FF each on a
# short net) beside the register, on the first stage's pin alone, cover that with room; the recovery
# check of the same pin keeps hundreds of ps. The flat timing of every mode is the check of this step.
set reset_hold_cell BUFx2_ASAP7_75t_R
set reset_hold_stages 2

# Sign-off's whole run of d5db060 then read the second stage's removal at -7.6 ps at SS and -8.7 ps at
# FF, where the flat timing had read +3.7 and +2.9 ps, so both stages take the delay.
set reset_dbu [$block getDbUnitsPerMicron]
foreach reset_stage {first_stage second_stage} {
    set reset_pin_name "u_reset_sync.${reset_stage}\$_DFF_PN0_/RESETN"
    set reset_flop [$block findInst "u_reset_sync.${reset_stage}\$_DFF_PN0_"]
    if {$reset_flop eq "NULL" || [llength [get_pins $reset_pin_name]] != 1} {
        error "no reset synchroniser pin $reset_pin_name"
    }
    lassign [$reset_flop getLocation] reset_x reset_y
    for {set stage_index 0} {$stage_index < $reset_hold_stages} {incr stage_index} {
        insert_buffer -buffer_cell $reset_hold_cell -load_pins [get_pins $reset_pin_name] \
            -location [list [expr {double($reset_x) / $reset_dbu}] [expr {double($reset_y) / $reset_dbu}]] \
            -buffer_name reset_hold_${reset_stage}_$stage_index -net_name reset_hold_${reset_stage}_$stage_index
    }
    puts "reset synchroniser: $reset_hold_stages $reset_hold_cell ahead of $reset_pin_name"
}

# In the same test modes rst_n also reaches the AXI slave's synchronous resets through the scan-mode
# bypass, from the same least input delay of 0. Sign-off's whole run of the top of a7ed834 read the
# hold of u_axi_slave.write_data_held from rst_n at -2.4 ps at FF in shift and capture (the register
# hangs on the AXI clock gate's branch, which comes late), where the flat timing had read +6.9 ps; the
# next endpoint from rst_n kept +18.6 ps, and setup from rst_n keeps over 460 ps in every mode. The
# delay goes on rst_n's own branch into that register's logic: from the port through the input
# buffers to the first net that has other loads, then on each load pin there whose fan-out reaches
# the register, so that no other path into the register is slowed.
set reset_port_name rst_n
set reset_reach_depth 8
# whether a gate's output reaches the endpoint pin through at most depth gates, without a register
proc reset_reaches {inst end_name depth} {
    if {$depth <= 0 || [[$inst getMaster] isSequential]} {
        return 0
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} continue
            if {"[[$load getInst] getName]/[[$load getMTerm] getName]" eq $end_name} {
                return 1
            }
            if {[reset_reaches [$load getInst] $end_name [expr {$depth - 1}]]} {
                return 1
            }
        }
    }
    return 0
}
set reset_hold_ends [list "u_axi_slave.write_data_held\$_SDFFE_PP0P_/D"]
set reset_net [[$block findBTerm $reset_port_name] getNet]
while {$reset_net ne "NULL"} {
    set reset_loads [lmap iterm [$reset_net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $reset_loads] != 1} break
    set reset_master [[[lindex $reset_loads 0] getInst] getMaster]
    if {![string match BUF* [$reset_master getName]]} break
    set reset_outputs [lmap iterm [[[lindex $reset_loads 0] getInst] getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    set reset_net [[lindex $reset_outputs 0] getNet]
}
if {$reset_net eq "NULL"} {
    error "no net behind the buffers of $reset_port_name"
}
foreach reset_end_name $reset_hold_ends {
    set reset_end [get_pins $reset_end_name]
    if {[llength $reset_end] != 1} {
        error "no reset hold endpoint $reset_end_name"
    }
    set reset_branch_pins {}
    foreach iterm [$reset_net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {[reset_reaches [$iterm getInst] $reset_end_name $reset_reach_depth]} {
            lappend reset_branch_pins $load_name
        }
    }
    if {![llength $reset_branch_pins]} {
        error "$reset_port_name does not reach $reset_end_name from net [$reset_net getName]"
    }
    foreach load_name $reset_branch_pins {
        set load_inst [$block findInst [file dirname $load_name]]
        lassign [$load_inst getLocation] reset_x reset_y
        set tag [regsub -all {[^A-Za-z0-9]} [file dirname $load_name] _]
        for {set stage_index 0} {$stage_index < $reset_hold_stages} {incr stage_index} {
            insert_buffer -buffer_cell $reset_hold_cell -load_pins [get_pins $load_name] \
                -location [list [expr {double($reset_x) / $reset_dbu}] [expr {double($reset_y) / $reset_dbu}]] \
                -buffer_name reset_hold_axi_${tag}_$stage_index -net_name reset_hold_axi_${tag}_$stage_index
        }
        puts "reset into $reset_end_name: $reset_hold_stages $reset_hold_cell ahead of $load_name"
    }
}
