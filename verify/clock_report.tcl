# Clock latency and skew of a finished level at one corner: CLOCK_LIBS, CLOCK_NETLIST, CLOCK_DESIGN,
# CLOCK_SDC, CLOCK_SPEF
foreach lib $env(CLOCK_LIBS) {
    read_liberty $lib
}
read_verilog $env(CLOCK_NETLIST)
link_design $env(CLOCK_DESIGN)
read_spef $env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $env(CLOCK_SDC)
set_propagated_clock [all_clocks]

report_clock_latency -digits 1
report_clock_skew -digits 1
puts "CLOCK REPORT END"
