Tile: first run through routing
===============================

This is the first run of the tile's whole flow on the full RTL, from the synthesis in
``runs/trial_synthesis.rst`` to a routed, extracted tile, with the outline sized there (core
126.09 um square). It decided that the flow and the outline hold as they stand, and that the tile's
views can go to the top. The whole flow took under two minutes at four threads.

Results
-------

Slow corner, 5% derates early and late, 22 ps setup and 8 ps hold uncertainty. Before the tree the
clock is ideal and wires are estimated from the placement; the routed figures are on extracted
wires.

============ ========= ========= ========= ========= ======= ======== =========
stage        WNS ps    TNS ps    hold ps   cells     area    util     SLVT
============ ========= ========= ========= ========= ======= ======== =========
placement    -19.5     -120.5    20.0      77,927    11,284  71%      18.9%
clock tree   4.1       0.0       9.9       81,563    11,730  74%      25.8%
routing      24.8      0.0       12.3      82,193    11,761  74%      26.7%
============ ========= ========= ========= ========= ======= ======== =========

Scan: 12,843 flops in four chains of 3,210 and 3,211 (spread 0.03%), each ending in a lockup
latch. The tree has 259 to 263 ps of latency and 4.7 ps of skew, with 59.5 ps of slew at the
registers. The router ended with no violations, and no antenna violation was found.

Report lines
------------

::

    placement: -19.5 slack u_kalman.g_solve[5].u_multiplier.low[0] -> u_kalman.phi_correction_sum[2][27]
               (28 cells), and -10.5 from u_kalman.phase[0] to multiplier operand registers
    [INFO CTS-0901]  Latency 258.6 - 263.3 ps, skew 4.7 ps, largest slew at a register 59.5 ps
    [INFO DRT-0199]   Number of violations = 0.
    [INFO RCX-0910] Routed: setup slack 25.139, total 0.000, hold slack 12.308

Every path under zero at placement lies in the Kalman engine: the sum of the multipliers' partial
products into the correction sums, and the phase decode that selects the multipliers' operands.
Placement stays within the target of -37 ps, so no RTL change was asked for, but both paths went to
the engine's owner.

The early sign-off run on the placed DEF (``signoff run signoff/tile.toml --early
build/tile/7_place.def``) passed lock, taps, exceptions, constrained and sdc in all three modes, with
77,619 timed endpoints; ``--only lock,design`` passed too.

Open
----

- Repair swaps cells to SLVT: 26.7% of cells after routing, against the limit of 28%. A pass that
  gives slack back for power changed nothing at 5 ps of slack. The share is printed at every stage.
- Placement reaches 71% and routing 74%, from 68% at the floorplan (taps, scan, port and hold
  buffers, and repair).
- Not run yet: the full sign-off of the tile (parasitics, slack in every mode and corner, clocks,
  power and IR drop, DRC and LVS), equivalence, and the gate-level benches.
