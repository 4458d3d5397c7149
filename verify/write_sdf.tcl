# Delays of the top for simulation at one corner: SDF_LIBS, SDF_NETLIST, SDF_DESIGN, SDF_SPEF, SDF_SDC, SDF_OUT
foreach lib $env(SDF_LIBS) {
    read_liberty $lib
}
read_verilog $env(SDF_NETLIST)
link_design $env(SDF_DESIGN)
read_spef $env(SDF_SPEF)
set ::clock_tree_built 1
read_sdc $env(SDF_SDC)
set_propagated_clock [all_clocks]

foreach side {max min} {
    puts "SDF SLACK $side [sta::format_time [sta::worst_slack_cmd $side] 2]"
}
write_sdf -digits 2 -no_timestamp $env(SDF_OUT)
puts "SDF WRITTEN $env(SDF_OUT)"
