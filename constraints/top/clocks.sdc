# Top clocks, shared by every mode (times in ps)
#
# The mode file sets clk_period and axi_clock_defined before sourcing this.

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# AXI4-Lite clock
# The gate passes one pulse of clk in every second cycle, so the edges of clk are taken as rise 1, fall 2 and
# rise 5: the period is twice that of clk and the high phase is that of clk.
if {$axi_clock_defined} {
    set axi_gate_out [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*] \
        -filter "direction == output"]
    create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} $axi_gate_out
}

# TAP clock
create_clock -name tck -period 20000 [get_ports jtag_tck]

# Margins
set_clock_uncertainty -setup 22 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own arcs get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
