# stage checkpoint
write_db $::env(FLOW_OUT)
if {[info exists write_def] && $write_def} {
    write_def [file rootname $::env(FLOW_OUT)].def
}
