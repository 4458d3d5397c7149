Tile: core of 395 rows for the utilization target
=================================================

The target check of the tile on the layout of 72f4a34 read 69.8% at the floorplan against 68% +- 1.
The netlist that placement takes, with its scan flops, lockup latches and taps, covers 7,818 um2,
2.4% more than the 7,634 um2 that the 392-row core was sized for, so the 11,202 um2 core was 0.8
points too small. The netlist is fixed with the RTL, so the core has to grow.

The settings of the branch ``next/tile-core-395`` (69d82a5, from 8e4f452) give a square core of 395 rows by 1,975 sites (106.65 um). The floorplan
reports 52,345 cells (12 more taps) of 7,817.5 um2 in 11,374 um2, 68.7%. With the 1.08 um margin the
tile is 108.81 um square, 11,840 um2, inside the outline goal of 11,500 to 11,900 um2. A core of 396
rows would have read 68.4%, but its die of 11,898 um2 would leave 2 um2 of the goal. Nothing else in
the tile's flow follows the size by hand: the pins are spread over the tracks of each edge, and the
straps keep their pitch and offset, with as many as before (20 a rail on M6, which are the power
pins).

Figures
-------

Both tiles are from the same synthesis and the same scripts, at 4 threads. Timing in the flow is
its own reading at SS (hold at SS and FF), and the last rows are sign-off's.

================================= ============================== ==============================
item                              392 rows (72f4a34)             395 rows (this run)
================================= ============================== ==============================
core, die                         105.84 um, 11,664 um2          106.65 um, 11,840 um2
utilization at the floorplan      69.8%, open                    68.7%, met
placement: setup, TNS, hold       +4.3, 0, +4.1 ps               -2.6, -2.7, +4.0 ps
placement repair: setup, hold     +16.6, +4.1 ps                 +21.6, +4.0 ps
clock tree: setup, hold           +3.2, +10.0 ps                 +0.6, +10.0 ps
route: setup, hold                +10.9, +11.9 ps                +11.3, +11.9 ps
overflow, router violations       0, 0                           0, 0
routed cells, utilization         57,789, 75.3%                  57,993, 74.6%
clock insertion at SS             144.7 to 182.3 ps (37.7)       141.6 to 183.4 ps (41.8)
clock-pin slew at SS              57.5 ps at scan_lockup_0       60.9 ps at scan_lockup_0, miss
register skew at SS (window)      -22.7 ps (-22.9), met          -26.0 ps (-21.0), miss
scan-chain skew at FF (window)    +15.0 ps (+12.5), open         +16.8 ps (+13.0), open
sign-off setup, hold              +12.1, +12.1 ps                +13.3, +12.2 ps
sign-off DRC                      0 on 36 of 121 windows         0 on 36 of 121 windows
whole sign-off run                PASS, 27 checks (31d75d6)      PASS, 28 checks
================================= ============================== ==============================

The placement before repair reads 7 ps worse. Its worst path is a multiplier's product
(``u_kalman.g_z_residual[2].u_slope``, 17 cells of logic with wires of a few um), which repair
meets: the repaired placement reads 5 ps better than before.

The tree is where the two layouts differ. The tree builder took leaves of 64 sinks this time (149
leaf buffers, against 207 of 39 to 50 sinks), which left 10.3 ps of skew on its estimate against 2.8
ps, and more spread after routing::

    [INFO CTS-0016]     Fanout distribution for the current clock = 4:1, 61:1, 62:1, 63:1, 64:145..
    [INFO CTS-0901]  Latency 168.8 - 179.2 ps, skew 10.3 ps, largest slew at a register 56.1 ps, wire 8852 um

The target check then misses two items. Both were close on the old tile too, and neither is a
timing failure, since every path meets setup and hold in sign-off.

* The clock pin of ``scan_lockup_0`` slews 60.9 ps at SS against 60 ps (57.5 ps before). The latch
  stands by its scan_out pin, about 57 um east of the leaf buffer of the flop that feeds it, in both
  layouts. Its leaf now has 66 pins on a BUFx10 where it had 49 on a BUFx8. At TT, where sign-off
  reads clock slew, the pin is at 46.6 ps.
* The register class's early captures reach -26.0 ps at SS, against a window of -21.0 ps. The
  window is the smallest setup margin of any path at zero skew (``z_adjugate[1][26]``, 12.5 ps of
  slack at -8.5 ps of skew), and the 723 captures that come earlier than 21.0 ps have 23.9 to 416 ps
  of slack. The old tile met the window by 0.2 ps.

Trials on the clock tree
------------------------

Each trial reran the tree and routing on this placement. None was kept.

===================================== ===================== ============ ================================
trial                                 slew at SS            register     sign-off
                                                            skew at SS
===================================== ===================== ============ ================================
tree built to 55 ps, not 60           60.5 ps, miss         met (-27.3   not run
                                                            of -32.8)
a buffer every 40 um on a lockup      55.8 ps, met          met (-25.7   clocks fails: ``scan_lockup_1``
latch's branch (the top's rule)                             of -26.5)    38.9 ps after the port
                                                                         registers' mean, limit 37.0 ps
===================================== ===================== ============ ================================

A lower slew aim leaves the latch's branch as it is, since its slew comes from the 57 um of wire. A
branch buffer mends the slew but clocks the latch about 23 ps later, and the latch is a port
register for sign-off. Leaves of 48 sinks, tried at the tree step alone, gave no better tree (48.8
ps of spread at SS after the tree step, against 47.6 ps). The register window moved by up to 12 ps
between trials with the tightest path's slack, so on a tree of this spread it is met or missed by
chance.

Sign-off
--------

``signoff run signoff/tile.toml -j 4`` ran whole on this layout and ended SIGNOFF PASS, with 28
checks passed and 6 with nothing to judge. A first whole run was stopped after 21 minutes, when the
machine ran out of memory with other runs beside it. The second took 34 minutes::

    PASS  slack        45 of 45 items passed, 899 s
    PASS  ir           2 of 2 items passed, 1285 s
    PASS  clocks       15 of 15 items passed, 1956 s
    PASS  mutants      2 of 2 items passed, 2019 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: ... die_area_um2=11840 core_area_um2=11374 cell_area_um2=8437.4 wire_length_um=2.6735e+05
    power_mw=31.7 period_ns=0.7407 setup_slack_ns=0.013268 hold_slack_ns=0.012186 timed_endpoints=57249
    SIGNOFF PASS tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

============================ ============================== ==============================
sign-off item                392 rows (31d75d6)             395 rows (this run)
============================ ============================== ==============================
port registers at SS         within 15.2 ps of the mean     within 14.4 ps (limit 37.0)
clock slew at TT             44.2 ps                        48.4 ps at scan_lockup_0
drop, VDD and VSS            0.420%, 0.428%                 0.484%, 0.515% (limit 0.8%)
power                        31.7 mW                        31.7 mW
mutants                      29 of 30                       29 of 30 (survivor 17 as before)
============================ ============================== ==============================

Why it waits
------------

The item closes at the floorplan, and the tile passes sign-off whole, but the target check then misses
the two clock items above, and the top's floorplan has to follow the new outline. Release 1.0 keeps
the tile of 392 rows, and the row ``tile-tile-utilization`` stays in ``signoff/pending``. On the
new tile the top's die becomes 516.294 by 311.850 um (161,006 um2, under the 162,000 um2 limit, with
channels of 9.99 to 10.42 um). The turned tiles' offset must then be derived from the tile's size
(0.270 um in x and y instead of 0.216 and 1.080), the floorplan check must allow it, the tiles'
strap pair moves to 54.405 um, and the bump feed points are copied again from the new grid.

The clock items were mended later on the same branch, together with the scan neighbours' open item
(record *Tile: clock targets on the core of 395 rows*). What still keeps the tile out of the release
is the top's floorplan.

Not run
-------

The top was not laid out on the new tile. Its floorplan, grid and bump points follow the tile's size,
and the turned tiles' offset has to change, because 108.81 um is not a whole number of 0.048 um
tracks. The flow's own equivalence check (``make tile-equiv``) was not run, sign-off's equiv and rtl
checks were. The trials' layouts were not kept.
