# Top ports by interface (times in ps, loads in fF)
#
# The mode file sets test_mode (1 in shift and capture) before sourcing this, after its case analysis.

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

set cand_in [get_ports {cand_data[*] cand_valid cand_sop cand_eop}]
set cand_out [get_ports cand_credit]
set surv_in [get_ports surv_credit]
set surv_out [get_ports {surv_data[*] surv_valid surv_sop surv_eop}]
set axi_in [get_ports -filter "direction == input" {axi_*}]
set axi_out [get_ports -filter "direction == output" {axi_*}]
set jtag_in [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set jtag_out [get_ports jtag_tdo]
set scan_in [get_ports {scan_in[*] scan_en scan_mode}]
set scan_out [get_ports {scan_out[*]}]
set reset_in [get_ports rst_n]

if {!$test_mode} {

    # Candidate stream, 65% of the period outside
    set_input_delay {*}$core -max 482 $cand_in
    set_input_delay {*}$core -min 0 $cand_in
    set_output_delay {*}$core -max 482 $cand_out
    set_output_delay {*}$core -min 0 $cand_out

    # Survivor stream, 40% of the period outside
    set_input_delay {*}$core -max 296 $surv_in
    set_input_delay {*}$core -min 0 $surv_in
    set_output_delay {*}$core -max 296 $surv_out
    set_output_delay {*}$core -min 0 $surv_out

    # AXI4-Lite, half of axi_clk; the clock enable is sampled by clk
    set axi [at_mean_arrival axi_clk]
    set axi_budget [expr {0.5 * 2 * $clk_period}]
    set aclken [get_ports axi_aclken]
    set axi_data_in [get_ports -filter "direction == input && name != axi_aclken" {axi_*}]
    set_input_delay {*}$axi -max $axi_budget $axi_data_in
    set_input_delay {*}$axi -min 0 $axi_data_in
    set_output_delay {*}$axi -max $axi_budget $axi_out
    set_output_delay {*}$axi -min 0 $axi_out
    set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $aclken
    set_input_delay {*}$core -min 0 $aclken

    # The reset asserts at once through the synchronizer's clear, so it is bounded and has no hold check.
    # Its delay counts from the clock's edge at the pin, not from the tree's mean arrival, because the bound
    # is on the wire and the synchronizer's clear alone. The AXI4-Lite outputs follow it within one AXI
    # cycle, half of which is outside.
    set_input_delay -clock clk -max 0 $reset_in
    set_input_delay -clock clk -min 0 $reset_in
    set_max_delay -ignore_clock_latency $clk_period -from $reset_in
    set_max_delay -ignore_clock_latency [expr {2 * $clk_period}] -from $reset_in -to $axi_out
    set_false_path -hold -from $reset_in

} else {

    # Every core pin gets 40% of the tester's period, AXI4-Lite half of it
    set tester_budget [expr {0.4 * $clk_period}]
    set core_in [concat $cand_in $surv_in $reset_in]
    set core_out [concat $cand_out $surv_out]
    set_input_delay {*}$core -max $tester_budget $core_in
    set_input_delay {*}$core -min 0 $core_in
    set_output_delay {*}$core -max $tester_budget $core_out
    set_output_delay {*}$core -min 0 $core_out
    set_input_delay {*}$core -max [expr {0.5 * $clk_period}] $axi_in
    set_input_delay {*}$core -min 0 $axi_in
    set_output_delay {*}$core -max [expr {0.5 * $clk_period}] $axi_out
    set_output_delay {*}$core -min 0 $axi_out
}

# Scan pins, 40% of the core period
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core -max $scan_budget $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max $scan_budget $scan_out
set_output_delay {*}$core -min 0 $scan_out

# The chains shift only in scan mode, where the tester drives scan_in and samples scan_out, so outside the
# test modes their setup is not checked; hold stays. The bench's a_scan_off_in_functional_runs holds scan_en
# and scan_mode low in every functional run while scan_in toggles and the survivors still match the model.
if {!$test_mode} {
    set_false_path -setup -from [get_ports {scan_in[*]}]
    set_false_path -setup -to $scan_out

    # The same holds inside, where each chain's top segment enters its tile through a lockup latch. With the
    # tile as a block its scan_in pins end the path; read flat, the path runs through them to the chain's
    # first flop, so the exception names them both ways.
    set tile_scan_in [get_pins {u_tile_*/scan_in[*]}]
    set_false_path -setup -to $tile_scan_in
    set_false_path -setup -through $tile_scan_in
}

# JTAG, half of tck
set_input_delay {*}$tap -max 10000 $jtag_in
set_input_delay {*}$tap -min 0 $jtag_in

# TDO is launched on the falling edge of TCK, so its half period counts from that edge
set_output_delay {*}$tap -clock_fall -max 10000 $jtag_out
set_output_delay {*}$tap -clock_fall -min 0 $jtag_out
