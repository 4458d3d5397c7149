# dr_tile, functional mode (ps, fF)
set period 740.7

# core clock, 1.35 GHz
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan is off in functional use: the chip holds both scan controls low outside test.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# port budgets as shares of the period (derived in constraints/tile/common.sdc)
set chain_in_share  0.50
set chain_out_share 0.50
set spine_in_share  0.50
set arbiter_share   0.60
set scan_in_share   0.40

# The scan outputs follow the lockup latches, which open half a cycle after the last flops, and
# nothing reads them in functional use: they keep most of the cycle here.
set scan_out_share  0.10

source constraints/tile/common.sdc
