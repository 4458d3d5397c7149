Targets of the final tile and top
=================================

The target check now reads the clock tree of each level in every mode at SS, TT and FF, on its own
extraction of the final layout: the tile alone, and the top flat with the tile's netlist and
parasitics in all eight places. It holds the slew at every pin of the tree to 60 ps and the skew
between registers that exchange data to the margins of their own paths (``doc/plan.rst``, Clock
tree). It used to hold the spread of latency over every register to the flow's 30 ps skew setting,
which compared registers that never exchange data and left four rows open in ``signoff/pending``.
The tile's utilization is now checked at the floorplan, on the netlist that placement takes, against
68% within one point, in place of the routed tile against 68% +- 8.

The run read the tile of 72f4a34 (``build/tile/10_route.def``, with ``6_scan_stitch`` for the
utilization) and the top of f3e21ac after the ECO stage of 1c07bd7 (``build/top/13_eco.def``),
with ``VERIFY=build/targets_D``: 9 timer sessions for the tile and 15 for the top, about 40 s each
for the top on an idle machine. The chains came from the scan flush runs in ``build/verify`` on the
same tile and on the top before its last ECO, which leaves the chains as they are.

Clock-pin slew
--------------

Every mode reads the same 93,002 pins at the top and 9,926 in the tile, since no mode's case analysis
stops a clock, and the slews agree from mode to mode.

======= ============================= ===================================================== ======
corner  tile, worst                   top, worst and pins over 60 ps                        result
======= ============================= ===================================================== ======
SS      57.5 ps, scan_lockup_0/CLK    95.3 ps, scan_lockup_0/CLK, 1,457 pins                open
TT      43.0 ps                       77.0 ps, 15 pins (5 lockup latches, 8 flops, 60-63)   open
FF      36.2 ps                       68.5 ps, 2 pins (scan_lockup_0 and _21)               open
======= ============================= ===================================================== ======

Every pin over the limit is on the top's own tree. At SS they are the leaves of ``u_refit_arbiter``
(504 pins), ``u_cand_in`` (444), ``u_event_buffer`` (200), ``u_surv_out`` (185) and
``u_chain_head`` (57), their leaf buffers (``clkbuf_leaf_11_clk`` at 72.8 ps) and the lockup latches,
which are hung on leaves after the tree is built. The tree builder's 60 ps holds on its own estimate
before routing, and the top's routed tree is not repaired. Sign-off read 79.8 ps on 11 pins at TT on
the top after its first ECO. The rows ``top-clock-pin-slew-*-ss``, ``-tt`` and ``-ff`` hold it open.

Skew between registers that exchange data
-----------------------------------------

Skew is the capture's clock latency less the launch's, with the derates of the check and the credit
for the common path. The target is the window from the class's smallest setup margin (early
capture) to its smallest hold margin (late capture), both in ps.

================== ================ ================ ================ ================ =======
class              SS measured      SS target        FF measured      FF target        result
================== ================ ================ ================ ================ =======
chain links        -42.1 to +47.6   -224.0, +112.9   -33.5 to +33.2   -469.1, +58.4    pass
refit bus          -50.8 to +46.4   -153.0, +195.2   -20.3 to +37.8   -414.5, +89.2    pass
control bus        -54.1 to +37.9   -215.7, +220.3   -25.4 to +39.8   -437.6, +118.9   pass
scan edges         -71.8 to +36.4   -268.1, +5174.4  -45.8 to +26.8   -626.1, +5082.4  pass
candidate ports    -56.3 to +50.3   -57.5, +86.5     -39.1 to +32.3   -136.1, +36.5    pass
survivor ports     -47.4 to +43.2   -208.2, +121.4   -38.1 to +32.6   -325.0, +51.4    pass
AXI registers      -78.6 to +76.9   -183.8, +80.4    -48.0 to +45.2   -434.6, +36.5    FF open
tile registers     -22.7 to +20.8   -22.9, +49.6     -15.9 to +15.6   -327.1, +22.2    pass
tile scan chains   -20.8 to +21.8   -9512.4, +28.9   -14.7 to +15.0   -9754.0, +12.5   FF open
================== ================ ================ ================ ================ =======

At TT every class passes but the AXI registers, +56.5 ps late against +52.8 ps. The late captures
on the AXI clock come from ``clk`` registers such as ``u_reset_sync.second_stage`` into the AXI
slave, whose clock arrives after the gate's own tree (253 to 299 ps at TT against 181 to 274 ps for
``clk``). On the tile's scan chains the tightest hold margin belongs to a shift path whose clocks are
0.3 ps apart, which hold repair padded to its own margin, while 89 neighbours 12.5 to 15.0 ps apart
got more. Each of those paths meets hold, so the misses are against the class's window and not
against timing. The tile's early side at SS is met by 0.2 ps.

Before and after, with the rows of ``signoff/pending``:

============================== =================================== =====================================
item                           before (spread over every register) after (registers that exchange data)
============================== =================================== =====================================
tile clk, SS                   37.7 ps against 30, open            met, -22.7 to +20.8 ps
top clk, SS and FF             122.4 and 84.1 ps against 30, open  chain, bus, scan and port classes met
top axi_clk, SS and FF         60.1 and 38.0 ps against 30, open   met at SS, open at TT and FF
tile scan chains               not judged                          open at FF
============================== =================================== =====================================

Utilization
-----------

The tile's netlist as placement takes it (52,333 cells with scan flops, lockup latches and taps,
7,818 um2) fills 69.8% of the 11,202 um2 core, against 68% +- 1. It misses by 0.8 points, because
the netlist is 2.4% larger than the 7,634 um2 that the core was sized for. The routed tile is at
75.3% (8,439 um2). The row ``tile-tile-utilization`` holds it open, with the core that would meet it.

The check's own test
--------------------

``make check-targets-broken`` caught all nine bad inputs: the tile's rows halved (good input: a core
that puts the same cells at 68%), every tile cell made SLVT, a tile moved 4 um east, a chain 5%
longer, a crossing without its latch, one capture clock 100 ps late (good input: the same report with
every skew set to 0), one clock pin at 75 ps, an SDC limit of 30 ps on clock paths, and the shift
mode's report at FF left out.

Not checked
-----------

The slews are the project's extraction, not sign-off's. Each skew class keeps the worst path to each
endpoint only, so a second launch register into the same endpoint is not seen. The check's own test
bends the tile's reports only, and the top's classes go through the same code. CI gives the top's
target check 10 minutes, which 15 flat sessions exceed on a loaded machine.
