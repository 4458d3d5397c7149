# Netlist and parasitics of one level, read from its DEF: PARASITICS_DEF, PARASITICS_LEFS,
# PARASITICS_LIBS, PARASITICS_OUT (folder), PARASITICS_PLATFORM

# The platform's wire RC is given in the Liberty's units, so the cells are read first
foreach lib $env(PARASITICS_LIBS) {
    read_liberty $lib
}
foreach lef $env(PARASITICS_LEFS) {
    read_lef $lef
}
read_def $env(PARASITICS_DEF)
set out $env(PARASITICS_OUT)
write_verilog $out/netlist.v

# a routed layout is extracted, a placed one estimated from where its cells stand
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The technology LEF has no via resistance, so the kit's values from the platform go in before extraction
if {$routed} {
    set via_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    dict for {layer ohms} $via_ohms {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $env(PARASITICS_PLATFORM)/rcx_patterns.rules
    write_spef $out/parasitics.spef
} else {
    source $env(PARASITICS_PLATFORM)/setRC.tcl
    estimate_parasitics -placement -spef_file $out/parasitics.spef
}
puts "PARASITICS WRITTEN [expr {$routed ? {extracted} : {estimated}}] $env(PARASITICS_DEF)"
