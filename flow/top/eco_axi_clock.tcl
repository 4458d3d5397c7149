# dr_top ECO: the AXI branch earlier, by its clock from one level up the clk tree and the gate in a faster
# flavour
# The AXI registers hang on the branch behind u_axi_clock_gate. At FF the branch reaches the read data
# registers (u_axi_slave.axi_rdata) about 50 ps after the u_regs leaves that feed them (counter_byte), over
# the least hold margin that a path of the class has at zero skew (37.3 ps, u_regs.cfg_layer_err[129] into
# u_refit_arbiter.spine_data[321], on the top of e1b8646), while no register of the branch launches into a
# clk register more than 8 ps late. The tree stage hangs the gate on a net of the clk tree through a buffer
# of its own (u_axi_clock_gate.u_cell_clock_buffer), chosen on placement estimates. Its input moves one
# level up, to the input net of the driver that it stands beside, as long as the read data registers then
# come earlier at FF by axi_branch_gain_min to axi_branch_gain_max ps; on the top of e1b8646 that level was
# 14 ps earlier at FF and 24 ps at SS, where the branch's enable had 110 ps of setup.
set axi_branch_gain_min 8.0
set axi_branch_gain_max 22.0

# The gate then takes a faster flavour of its own size, SLVT first, as long as the branch reaches the read
# data registers earlier at FF by at least axi_gate_gain ps. A measured trial on the top of 8c1c713 gave
# 4.0 ps with LVT and 6.0 ps with SLVT. With LVT and the level above, the top of e1b8646 still clocked
# u_axi_slave.accepting 38.3 ps after the reset synchronizer that feeds it at FF, against a least margin
# of 37.1 ps, while the branch's registers launched into clk registers at most 12.9 ps late.
set axi_gate_gain 2.0

set axi_gate [$block findInst u_axi_clock_gate.u_cell]
if {$axi_gate eq "NULL"} {
    error "no AXI clock gate u_axi_clock_gate.u_cell"
}
set axi_probe [get_pins -of_objects [get_cells {u_axi_slave.axi_rdata[0]*}] -filter "direction == input && name == CLK"]
if {[llength $axi_probe] != 1} {
    error "no single clock pin of u_axi_slave.axi_rdata\[0\] to read the AXI branch at"
}
proc axi_branch_late {} {
    with_output_to_variable text [list report_arrival -scene FF -digits 3 $::axi_probe]
    if {![regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrival at the AXI branch at FF"
    }
    return $late
}

# clock from one level up
set axi_buffer [$block findInst u_axi_clock_gate.u_cell_clock_buffer]
if {$axi_buffer eq "NULL"} {
    error "no clock buffer of the AXI clock gate u_axi_clock_gate.u_cell_clock_buffer"
}
set axi_input [$axi_buffer findITerm A]
set axi_level_net [$axi_input getNet]
set axi_level_driver [[$axi_level_net getFirstOutput] getInst]
set axi_upper_net [[$axi_level_driver findITerm A] getNet]
set axi_before [axi_branch_late]
$axi_input disconnect
$axi_input connect $axi_upper_net
set axi_after [axi_branch_late]
set axi_gain [expr {$axi_before - $axi_after}]
puts [format "AXI clock gate buffer from %s to %s: branch at FF %.1f to %.1f ps" \
    [$axi_level_net getName] [$axi_upper_net getName] $axi_before $axi_after]
if {$axi_gain >= $axi_branch_gain_min && $axi_gain <= $axi_branch_gain_max} {
    reroute_clock_net [$axi_level_net getName]
    reroute_clock_net [$axi_upper_net getName]
} else {
    $axi_input disconnect
    $axi_input connect $axi_level_net
    puts [format "AXI clock gate buffer: a gain of %.1f ps is outside %.1f to %.1f ps, left on %s" \
        $axi_gain $axi_branch_gain_min $axi_branch_gain_max [$axi_level_net getName]]
}

# gate flavour
set axi_master [$axi_gate getMaster]
set axi_before [axi_branch_late]
set axi_done ""
foreach vt {SL L} {
    regsub {_ASAP7_75t_[A-Z]+$} [$axi_master getName] "_ASAP7_75t_$vt" name
    set variant [[ord::get_db] findMaster $name]
    if {$variant eq "NULL" || $variant eq $axi_master} continue
    $axi_gate swapMaster $variant
    set axi_after [axi_branch_late]
    puts [format "AXI clock gate %s: branch at FF %.1f to %.1f ps" $name $axi_before $axi_after]
    if {$axi_before - $axi_after >= $axi_gate_gain} {
        set axi_done $name
        break
    }
    $axi_gate swapMaster $axi_master
}
if {$axi_done eq ""} {
    puts "AXI clock gate: no faster flavour gains $axi_gate_gain ps at FF, left as [$axi_master getName]"
}
