# dr_top ECO: the AXI clock gate in a faster flavour
# The AXI registers hang on the branch behind u_axi_clock_gate, whose gate is the one RVT cell of that
# branch. At FF the branch reaches the read data registers (u_axi_slave.axi_rdata) about 50 ps after the
# u_regs leaves that feed them (counter_byte), and on the top of 8c1c713 the target check read that skew
# at +36.6 ps against +35.7 ps, the least hold margin that a path of the class has at zero skew (the
# hold loop of reg_write_address[0]). The gate takes the next faster flavour of its own size, as long as
# the branch then reaches the read data registers earlier at FF by at least axi_gate_gain ps; a measured
# trial on that top gave 4.0 ps with LVT (6.0 ps with SLVT), and left every AXI port and register path
# of the class with at least 11 ps of hold and 49 ps of setup slack.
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

set axi_master [$axi_gate getMaster]
set axi_before [axi_branch_late]
set axi_done ""
foreach vt {L SL} {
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
