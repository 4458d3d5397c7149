# Constraints of one mode as the routed level reads them, written out whole: every sourced file and
# every helper resolved, and the port budgets' reference registers named
set ::clock_tree_built 1
source flow/common/open.tcl
file mkdir [file dirname $::env(FLOW_SDC_OUT)]
write_sdc -digits 4 $::env(FLOW_SDC_OUT)
