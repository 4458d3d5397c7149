# Netlist of a finished level, for the equivalence check
source flow/common/open.tcl
write_verilog [file dirname $::env(FLOW_IN)]/final.v
