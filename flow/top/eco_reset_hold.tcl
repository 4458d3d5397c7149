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
