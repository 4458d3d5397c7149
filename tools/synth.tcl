# Synthesis of one level at the slow corner
set top      $::env(SYNTH_TOP)
set out      $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

# slow-corner cells in three flavours, macros last
set lib_dir $platform/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty {*}[list \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
foreach lib $::env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
source $platform/setRC.tcl

# Cells the flow cannot use. Flops are kept to DFFHQN, whose scan twin SDFH the flow swaps in after the
# floorplan, and DFFASRHQN for the few registers with an asynchronous reset, which stay off the chains.
# Clock gates come only from the RTL's own instances.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, for equivalence and for scan
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

# results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/paths.txt
report_estimate -path_count 20 > $out/estimate.txt
write_register_record $out/registers.txt
write_netlist $out/netlist.v
