# dr_tile, scan capture (ps, fF)
set period 10000

# core clock, 100 MHz from the tester
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 22 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Capture keeps scan mode high. The scan enable is left free, so that its falls before the capture edge and
# its rises after it are timed from its budget, with the shift and capture paths both at the tester's period.
set_case_analysis 1 [get_ports scan_mode]

# the tester gives every port 40% of its period
set chain_in_share  0.40
set chain_out_share 0.40
set spine_in_share  0.40
set arbiter_share   0.40
set scan_in_share   0.40
set scan_out_share  0.40

source constraints/tile/common.sdc
