# dr_tile: drivers, loads, derates and port budgets shared by the three modes

# Drivers and loads, as at the top's ports. The timing views leave the drivers out
# (port_drivers 0), because the model would count the clock port's driver into every arc.
if {![info exists port_drivers] || $port_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the tile's registers.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port of the tile meets a register inside it: the boundary register and the last cell's
# token register on the chain, and the edge registers of the refit record, the refit grant and the
# control pulses on the spine. The top has a register at the other end of each wire (its ring
# registers, the spine stages of the refit bus, the arbiter and the chain control), so each path
# between the levels runs from a register in one to a register in the other, and the period is
# shared between them.

# Chain, west and east edges: half the period on each side of the edge. Inside, a port's path is
# the clock-to-output of the register, or its setup and the enable mux, and up to half a tile of
# buffered wire, about 200 ps at the slow corner.
set chain_inputs [get_ports {chain_in_*}]
set_input_delay {*}$outside -max [expr {$chain_in_share * $period}] $chain_inputs
set_input_delay {*}$outside -min 0 $chain_inputs
set chain_outputs [get_ports {chain_out_*}]
set_output_delay {*}$outside -max [expr {$chain_out_share * $period}] $chain_outputs
set_output_delay {*}$outside -min 0 $chain_outputs

# Spine, south edge. Refit records, control pulses and the reset come from registers of the top
# straight into the tile's edge registers: half the period each way. The refit grant and the
# outgoing requests and status pass through the top's arbitration over eight tiles and the chain
# control's sums, so the top gets 60% of the period there and the tile, whose side is a register
# near the edge and its wire, the rest.
set spine_inputs [get_ports {refit_rec_* ctrl_* rst_n}]
set_input_delay {*}$outside -max [expr {$spine_in_share * $period}] $spine_inputs
set_input_delay {*}$outside -min 0 $spine_inputs
set arbiter_inputs [get_ports {refit_req_ready}]
set_input_delay {*}$outside -max [expr {$arbiter_share * $period}] $arbiter_inputs
set_input_delay {*}$outside -min 0 $arbiter_inputs
set arbiter_outputs [get_ports {refit_req_valid refit_req_track* refit_req_mask* status_*}]
set_output_delay {*}$outside -max [expr {$arbiter_share * $period}] $arbiter_outputs
set_output_delay {*}$outside -min 0 $arbiter_outputs

# scan pins, 40% of the tester's period
set scan_inputs [get_ports {scan_in* scan_en scan_mode}]
set_input_delay {*}$outside -max [expr {$scan_in_share * $period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max [expr {$scan_out_share * $period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
