# dr_tile layout settings, by stage

set design dr_tile
set platform $::env(FLOW_HOME)/platforms/asap7

# cells: three flavours, RVT first
set vt_tags {R L SL}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_tags { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# Liberty of one corner
proc corner_libs {corner} {
    global platform
    set files {}
    foreach vt {RVT LVT SLVT} {
        lappend files \
            $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
            $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

# The flow times setup at SS and hold at SS and FF together; a view is written at one corner, the
# one that FLOW_CORNER names
set flow_corners {SS FF}
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
set lib_files [corner_libs $corner]
set macro_lefs {}
set macro_libs {}
# repair may size scan flops, clock gates and latches, but takes no cell of the smallest drives
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL*}

# floorplan: a square core of 395 rows by 1975 sites (106.65 um) holds the netlist that placement
# takes, 7,818 um2 with scan flops, lockup latches and taps, at 68.7%, and the tile is 108.81 um square
set site asap7sc7p5t
set core_rows 395
set core_sites 1975
set core_margin 1.08
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# routing: signals M2 to M6, the clock on M4 to M6
set signal_layers {M2 M6}
set clock_layers {M4 M6}
set pin_layer_horizontal M4
set pin_layer_vertical M5

# scan: four chains, each ending in a lockup latch
set scan_chains 4
set scan_flop SDFHx1_ASAP7_75t_R
set lockup_latch DLLx1_ASAP7_75t_R

# After the tree the chains are ordered by clock leaf. A link between two leaves may be estimated at
# 8 ps of hold skew at FF, against the hold in hand below: routed, a link reads up to 4 ps more than
# its estimate.
set scan_link_skew 8

# placement
set place_density 0.72
set buffer_cell BUFx4_ASAP7_75t_R

# clock tree and repair: register clock pins within 60 ps of slew at the typical corner, and some
# hold in hand for flat timing across the levels. A link between two clock leaves of a scan chain
# carries 8 to 12 ps of hold skew at FF, most of it the derates of two branches, so hold repair keeps
# 13 ps in hand, which leaves the tightest shift path about 15 ps at FF.
set clock_max_slew 60
set clock_max_skew 30
set hold_margin 13

# The 30 ps are read at SS with the 5% derates on both sides, which spread a tree of about 180 ps by
# 18 ps, so the tree itself is built and evened out to 12 ps, in SLVT buffers: with the RVT ones that
# the builder picks alone the latency was 250 ps, and the derates took 25 ps of it.
set clock_tree_skew 12
set clock_buffers [lmap size {4f 6f 8 10 12f 16f 24} { string cat BUFx${size}_ASAP7_75t_SL }]
set routed_clock_repair 1

# The register skew window of the target check is the least setup slack that any path would have at
# zero skew, and the tree's early captures reach 26 ps at SS. The route stage keeps 25 ps of setup in
# hand, which the check reads about 2 ps higher; a few dozen ends lie below it.
set setup_margin 25

# repair takes its own defaults
set repair_options {}

# SLVT on at most 28% of the cells: the clock tree stage keeps it to 27%, and later stages add none
set slvt_cap 27

# routing: fillers without decaps in the gaps of the rows
set filler_cells [lmap vt $vt_tags { list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt }]
set filler_cells [concat {*}$filler_cells]
