Top placement: boundary registers placed by hand
================================================

The first placements (top_floorplan) kept the port registers and the ring's turns in the strips with
placement regions. Against the routed tile's views (07:46, a 128.25 um tile, so a 593.19 x 356.13 um
die with a 99.63 um spine) that went badly: setup WNS -1,055 ps and TNS -238 ns. The worst path ran from
u_tile_7's chain output to the tail register beside it through a multiplexer placed 100 um away, in
the channel between tile 7 and tile 6::

    u_tile_7/chain_out_token[162] (26.0, 4.4) -> rebuffer (123.8, 4.9) -> ... ->
    _58349_ (125.9, 14.9) -> ... -> u_chain_head.tail_payload[162] (23.4, 2.7)     -1,102.7 ps

Global placement keeps the cells that a region does not name out of it, so the glue logic of every
register in the strips was pushed into the channels and the spine.

The regions were replaced by a placement of the registers themselves (flow/top/boundary.tcl, stage
5_boundary). Each register that meets a pin or a tile's chain port stands on the free row nearest to
it, and is fixed through global placement and the scan stitch, so its glue logic is drawn in beside
it; repair frees them again. The stream pins are placed in bit order level with the spine, which the
port registers face:

=============================== ============ =================================================
registers                       where        level with
=============================== ============ =================================================
u_cand_in.port_*, cand_credit   west strip   their candidate pins
u_chain_head.tail_*             west strip   tile 7's chain outputs
u_chain_head.turn_*             west strip   the spine, in the same order
u_chain_head.head_*             west strip   tile 0's chain inputs
u_east_turn.*                   east strip   the spine, in the order of tile 3's chain outputs
u_surv_out.surv_*, credit_in    east strip   their survivor pins
=============================== ============ =================================================

The RTL then took four changes from the top's placement (a register half way round the west turn, the
tiles' status registered before the arbitration and the chain control, the refit bus' second spine
stage once for each tile column, and local copies of the chain control for the input buffer), and the
flow moved to the TAP mode's constraints, whose free MBIST select times the functional and the MBIST
paths into the SRAMs together. In the functional mode alone the MBIST's write data, one bit driving
512 SRAM inputs, stayed constant, was never buffered, and missed by 3,002 ps in the MBIST mode.

===================================================== ========= ======== =========
placement (SS, estimated wires, ideal clocks)          WNS ps    TNS ns   cells
===================================================== ========= ======== =========
regions, routed tile's views                           -1054.6   -238.3   58,467
boundary registers placed by hand                      -125.8    -55.8    49,446
with the RTL changes, TAP mode (commit 6402e90)        -46.4     -0.69    55,876
tile resized to 108 um for 6 cells a tile (235bb76)    +24.0     0        54,720
===================================================== ========= ======== =========

At commit 6402e90 95 ends still missed, in the input buffer's head multiplexer (56, at most -29 ps),
the survivor record merge (19) and the refit arbiter's request address (6), the worst being the refit
valid into u_tile_4 (-46 ps). The tile's own flow then sized the tile for the 6 cells a tile that the
RTL now has (108 um square), and the die followed: 512.19 x 307.53 um (1.665:1) with a 91.53 um spine
and 10.044 um channels. The last placement in each mode, after the scan shift repair
(10_scan_repair, commit 235bb76):

========= ========= ======== =========
mode      WNS ps    TNS ns   hold ps
========= ========= ======== =========
func      +24.2     0        18.4
mbist     +24.4     0        18.4
tap       +24.0     0        18.4
shift     +431.4    0        18.4
capture   +431.4    0        18.4
========= ========= ======== =========

The top's own cells take 8,750 um2 (16% of its rows), SLVT 10.2% of cells; the 32 chains are 2,547
to 2,549 flops long with the tile's chains (0.08%).

A first clock tree on the placement before the RTL changes (common cts.tcl) gave a latency of 342 to
470 ps and a tree skew of 11 ps, but setup after it fell to -281 ps (TNS -116 ns): the candidate port
registers were clocked 76 ps ahead of the tree's mean, which costs the input paths that time and
breaks sign-off's 30 ps rule for port registers, and hold buffers went onto the candidate inputs.

On the 108 um tile the worst end after the tree was the AXI clock gate's enable (-194 ps). The gate
sits at the root of the AXI branch, about 160 ps ahead of the registers' mean, and its enable came
130 um from a pin under tile 6. The enable's pin now stands beside clk and the gate is placed at the
spine's edge above the middle channel, which took that end to -88 ps. With the reset bypass built as
one AND-OR cell (RTL of 77949ef) the placement meets every mode and the tree is still short:

========= =============== ================
mode      placed WNS ps   after tree (tap)
========= =============== ================
func      +42.2
mbist     +45.6
tap       +42.1           -98.7, TNS -7.0 ns
shift     +261.9
capture   +261.9
========= =============== ================

Sign-off's structure check passes on this placement (32 lockup latches listed), after the stitch
learned to remove the buffers that drove the scan outputs from the RTL's constant. Its crossing check
passes every TCK crossing and reset but one: the raw rst_n gates the AXI4-Lite readies, which are also
register enables in the slave, so the asynchronous pin reaches about 70 registers through logic; that
went to the RTL's owner. Still open: the clock tree's setup and port-register skew, hold at the fast
corner (shift hold across the tiles above all), routing, the supply's drop, and the full sign-off run.
SRAM figures rest on its typical-only view and are estimates.
