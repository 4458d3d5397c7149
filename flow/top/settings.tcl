# dr_top layout settings, by stage

set design dr_top
set platform $::env(FLOW_HOME)/platforms/asap7

# cells: three flavours, RVT first
set vt_tags {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_tags { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# macros: the hardened tile from its own flow, and the kit's SRAM, which has a typical view only
set tile_views [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/tile/views"}]
set macro_lefs [list $platform/lef/fakeram_256x64.lef $tile_views/dr_tile.lef]
set macro_libs {}

# Liberty of one corner, macros included
proc corner_libs {corner} {
    global platform tile_views
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    lappend files $platform/lib/NLDM/fakeram_256x64.lib $tile_views/dr_tile_$corner.lib
    return $files
}

# The flow times setup at SS and hold at SS and FF together, which takes in the scan shift paths
# between the tiles; FLOW_CORNER names one corner alone
set flow_corners {SS FF}
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set lib_files [corner_libs $corner]

# repair may size scan flops, clock gates and latches, but takes no cell of the smallest drives
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL*}

# floorplan (the sizes are derived in runs/top_floorplan.rst)
set site asap7sc7p5t
set channel_width 10.0
set west_strip_width 26.0
set east_strip_width 24.0
set die_aspect [expr {5.0 / 3.0}]
set spine_min_height 86.4
set sram_strip_width 10.8
set macro_halo_x 1.08
set pin_track_pitch 0.048
# the M4 and M5 tracks start 0.012 um from the origin, at the top as in each macro
set pin_track_offset 0.012
# The strip under the turned bottom row has no rows; its wires run east and west under the tiles, among
# them those of the south pins, which lie under the tiles. Without it (0.27 um) a south input reached
# its register round a tile through the spine, on 337 um of wire.
set bottom_strip_min 1.08
set macro_halo_y 0.54
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing: signals M2 to M7, the clock on M4 to M7; M8 and M9 carry power only
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set pin_layers_horizontal {M4 M6}
set pin_layer_vertical M7

# power: bumps at 50 um over the die with 16 um pads, and a dense mesh on M8 and M9, whose 0.4 ohm a
# square make them the grid's main resistance (doc/plan.rst derives the sizes)
set bump_pitch 50.0
set bump_pad 16.0
set mesh_width 2.0
set mesh_gap 1.0
set mesh_pitch 6.0

# M7 straps off the tiles, VDD and VSS in turn every 5.4 um
set m7_strap_width 0.544
set m7_strap_offset 2.0
set m7_strap_step 5.4
set v6_cut_pitch {0.34 0.08}
set v8_cut_pitch 0.114

# M7 over the tiles, which the south pins stay clear of, from each tile's west edge: straps every 5.4 um
# from 2.7 um, and a VSS and VDD pair 1 um apart about the middle of the tile and of its M6 pins (54.405 um
# on a tile of 108.81 um), where the straps next to it lie 2.6 and 1.8 um off
set tile_strap_offset 2.7
set tile_middle 54.405
set tile_pair_step 1.0
set tile_pair_pitch 108.81

# The platform gives M8 and M9 no resistance, which the drop analysis refuses; these are the
# extraction rules' values in ohm per square
set power_layer_resistance {M8 8.4e-3 M9 8.9e-3}

# scan: 32 chains, four through each tile
set scan_chains 32
set chains_per_tile 4
set scan_flop SDFHx1_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R

# a lockup latch over 40 um from its leaf's driver is clocked through a buffer every 40 um on the way
set lockup_branch_length 40
set lockup_clock_buffer BUFx4f_ASAP7_75t_SL

# placement
set place_density 0.55
set buffer_cell BUFx4_ASAP7_75t_R

# clock tree: slew at the clock pins within sign-off's 60 ps, skew within its 30 ps at the port registers
# The tree is built to 45 ps on its estimated wires: built to 60, its routed slew reached 68.6 ps at TT
# and 79 ps at SS, where sign-off and the target check allow 60
set clock_max_slew 45
set clock_max_skew 30
set clock_tree_skew 30
set clock_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx${size}_ASAP7_75t_SL }]

# The tile keeps 10 ps of hold in hand for flat timing; the top's own paths need less, and every ps of it
# costs the candidate inputs a hold buffer of 35 ps at SS
set hold_margin 3

# AXI clock gate: its registers in clusters of up to 64 within 60 um, and its clock at most 100 ps
# before the mean of clk, which leaves axi_aclken the rest of its half cycle for the wire from the
# south pin and the gate's 90 ps of setup
set axi_cluster_diameter 60
set axi_gate_lead 100

# each SRAM's clock pin gets a buffer of its own
set macro_clock_buffer BUFx6f_ASAP7_75t_SL

# stream port registers: a leaf that clocks them over 12 ps before the mean gets a buffer of about 25 ps
set port_register_early 12
set port_delay_buffer BUFx4f_ASAP7_75t_SL

# Repair may copy a register whose loads lie far apart: the input buffer's take signals drive its 512-bit
# head from the spine, and on global routes their buffer chains came to 13 stages and 130 ps over
set repair_options {-copy_registers any}

# Vt mix: SLVT on at most 28% of cells, with a point kept in hand
set slvt_cap 27

# The AXI gate's clock is placed by hand on the routed tree too, so routing leaves the tree as it is
set routed_clock_repair 0

# routing: fillers without decaps in the gaps of the rows
set filler_cells [concat {*}[lmap vt $vt_tags { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]]
