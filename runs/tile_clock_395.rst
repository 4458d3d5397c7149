Tile: clock targets on the core of 395 rows
===========================================

The core of 395 rows (record *Tile: core of 395 rows for the utilization target*) meets the
utilization target and passed sign-off whole, but the target check then missed three clock items:
the clock pin of ``scan_lockup_0`` at SS (60.9 ps against 60 ps), the register skew window at SS
(-26.0 against -21.0 ps) and the scan neighbours at FF in shift (+16.8 against +13.0 ps, an open item
on the 392-row tile as well). Three changes on the branch ``next/tile-core-395`` mend all three:

* 5139127: after the tree, each scan chain is ordered again by clock leaf, and each lockup latch goes
  beside the flop that feeds it;
* d3f4eb8: the route stage keeps 25 ps of setup slack in hand;
* e391cee: hold repair keeps 13 ps in hand, not 10.

Each attempt reran the tree and route stages on the placement of the branch as it was (stages 1 to 8
carried over, since none of the changes reaches them) and was judged by the target check and the
stages' own timing before any sign-off run. The runs are in ``/var/cache/roseburg/buildA3`` to
``buildA15``, sign-off's in ``/var/cache/roseburg/soA15_*``.

The lockup latch
----------------

Placement pulls each lockup latch towards its scan output, and all four scan outputs sit at the
south-east corner. ``scan_lockup_0`` stood at x = 81 um, 57 um east of the leaf buffer of its flop
(``clkbuf_leaf_50_clk`` at x = 24 um, 66 pins on a BUFx10), and that clock wire gave it its 60.9 ps.
The tree stage now moves each latch to the flop that feeds it, after the chains are ordered, so the
latch lands on that flop's leaf a few um from its buffer, and the wire to the output buffer carries
data. In shift the scan outputs have 0.84 ns of slack at SS. The slowest clock pin is now a flop's,
at 56.0 ps.

The scan neighbours
-------------------

The stitch runs each chain up and down a stripe by location, so 2,368 of the 9,462 shift links join
two leaves, and such a link's skew is that of two unrelated leaves. In the target check a shift link's skew at
FF is the capture's late arrival against the launch's early one, less the pessimism removed above the
point where the two clocks part. Late arrivals at FF read about 16% over early ones there (the 5%
derates and the slews that follow them), so two leaves that part at the second level of the tree
carry some 10 ps before their latencies differ at all. One such link of attempt A8::

    launch   clkbuf_1_0_0_clk/Y  30.86   ...  clkbuf_leaf_132_clk/Y  95.44   step_b[1]/CLK  98.37
    capture  clkbuf_1_0_0_clk/Y  35.38   ...  clkbuf_leaf_68_clk/Y  110.55   step_c[3]/CLK 114.97
    clock reconvergence pessimism -4.53, skew +12.1 ps

After the tree, each chain now takes its flops leaf by leaf, one group for each leaf, in the order in
which the old chain met the leaves. A group is entered at its earliest clock pin and left at its latest
one. The order of the groups is then improved, by reversing runs of groups and moving single ones,
against the scan wire between the groups plus 200 um for each picosecond by which a link's estimated
skew exceeds 8 ps. The estimate takes the early arrivals at FF and the late arrival that the hold check
of the capture's scan input reads at FF. Each chain is then stitched again from its scan input. The
stage writes the order to ``9_cts_scan_order.rpt``::

    chain 0: 2366 flops, 52 leaf groups, links between them 551 um, latest 8.8 ps, 1 over 8.0 ps, 4 passes
    chain 1: 2367 flops, 54 leaf groups, links between them 566 um, latest 8.0 ps, 2 over 8.0 ps, 4 passes
    chain 2: 2366 flops, 52 leaf groups, links between them 598 um, latest 8.0 ps, 0 over 8.0 ps, 3 passes
    chain 3: 2367 flops, 47 leaf groups, links between them 526 um, latest 8.1 ps, 1 over 8.0 ps, 2 passes

Of the 9,462 shift links, 189 now join two leaves. Routed, these read -1.7 to +4.5 ps off their
estimate (mean +1.5 ps), and the worst came to +11.8 to +12.4 ps at FF. The check holds every link to
the least hold margin of a shift path at zero skew, which hold repair sets: with 10 ps in hand it was
12.0 to 12.4 ps, so the item was met by tenths of a picosecond (A11, A14). With 13 ps in hand the
margin is 15.4 ps against links of +12.0 ps. That took 744 more hold buffers (3,177); the finished
tile is at 74.7%, as before the reorder (74.6%).

The register window
-------------------

The window's lower bound is the least setup slack that any register path would have at zero skew.
One or two paths set it, and they change from run to run: 21.0 ps on ``z_adjugate[1][26]`` at first,
20.7 ps on ``g_solve[5].u_multiplier.plus_one[0][2]`` in A9, and the next paths stood at 29 to 32 ps.
The early captures themselves moved little in any attempt (-24.9 to -26.8 ps): they are the derates on
about 170 ps of tree with 10 ps of leaf spread, not a fault of one branch. The route stage now repairs
setup to 25 ps of slack (the repair's own reading, which the check reads about 2 ps higher), and the
window is 36.5 ps against captures of -25.5 ps.

Attempts
--------

Slew is the worst clock pin at SS; the register window at SS and the scan links at FF are given as
the worst skew against the check's margin. The stages' setup and hold are their own summaries.

====== ================================================ ============= ================= ================= ============= ============= =========
run    change (on the one before, unless named)         slew, ps      registers, ps     scan links, ps    tree, ps      route, ps     targets
====== ================================================ ============= ================= ================= ============= ============= =========
A3     the branch as committed (ea957bb), built again   60.9 (latch)  -26.0 / -21.0     +16.8 / +13.0     +0.6 / +10.0  +11.3 / +11.9 4 fail
A4     latches beside their flops; chains leaf by leaf  54.6          -26.5 / -30.5     +15.9 / +12.2     +0.1 / +10.0  +17.3 / +11.0 1 open
       in each half, by mean position
A5     leaf order improved against link skew at SS,     55.7          -26.0 / -28.6     +15.3 / +11.4     +0.2 / +10.0  +16.4 / +11.8 1 open
       12 ps limit
A6     link skew at FF, late taken as early x 1.105,    54.9          -25.7 / -30.5     +11.9 / +12.0     +0.1 / +10.0  +18.1 / +11.8 pass
       7 ps limit
A7     4 ps limit, 200 um a picosecond                  55.7          -26.8 / -28.9     +13.7 / +11.8     +0.8 / +10.0  +13.8 / +11.5 1 open
A8     single leaves moved too, 5 ps limit              55.1          -26.3 / -34.2     +12.1 / +11.7     +0.6 / +10.0  +18.6 / +10.6 1 open
A9     late arrival from the hold check at FF, 8 ps     55.7          -25.1 / -20.7     +11.2 / +11.5     +5.3 / +10.0  +16.2 / +11.6 1 fail
A10    one group a leaf; route keeps 25 ps of setup     55.7          -24.9 / -41.4     +12.4 / +12.8     +0.1 / +10.0  +32.5 / +10.6 pass
A11    leaves entered at their earliest pin, left at    56.1          -25.7 / -40.5     +12.1 / +12.4     +0.4 / +10.0  +31.1 / +11.5 pass
       their latest (d3f4eb8)
A12    hold repair keeps 13 ps (e391cee)                56.0          -25.5 / -36.5     +12.0 / +15.4     +0.4 / +13.0  +31.8 / +14.4 pass
A13    A12 with leaves of 46 sinks within 15 um         58.5          -24.9 / -45.3     +13.4 / +14.9     +2.5 / +13.0  +27.4 / +14.8 pass
A14    A11 without the setup margin (5139127)           55.5          -24.9 / -24.5     +11.8 / +12.0     +0.4 / +10.0  +20.9 / +11.8 1 fail
A15    e391cee built whole from synthesis               56.0          -25.5 / -36.5     +12.0 / +15.4     +0.4 / +13.0  +31.8 / +14.4 pass
====== ================================================ ============= ================= ================= ============= ============= =========

Every attempt routed with no overflow and no router violation, and every scan flush passed. A15
repeats A12 to the last figure. A13 gave the tree the leaves of the 392-row tile, which the builder
leaves at 64 sinks here unless told: at the tree step its own skew fell from 10.3 to 4.9 ps, but the
latency rose by 20 ps, and routed, the captures gained 0.6 ps while the slew rose to 58.5 ps and the
scan links to +13.4 ps. It was not kept. Leaves of 46 sinks without the diameter bound (207 leaves,
11.3 ps at the tree step) and with ``-max_sink_slew 60`` (8.3 ps) were not routed. The estimate of a
link's skew on the early arrivals alone scaled by the derates (A6 to A8) read up to 4 ps low, and
limits under 8 ps only spread the excess over more links (A7).

==================================== ============================== ==============================
item                                 before (A3, ea957bb)           after (A15, e391cee)
==================================== ============================== ==============================
clock-pin slew at SS, TT, FF         60.9, 46.6, 40.3 ps (latch)    56.0, 43.3, 38.9 ps
register skew at SS (window)         -26.0 ps (-21.0), miss         -25.5 ps (-36.5), met
scan links at FF (window)            +16.8 ps (+13.0), open         +12.0 ps (+15.4), met
clock insertion at SS                141.6 to 183.4 ps (41.8)       142.7 to 180.2 ps (37.4)
route stage setup, hold              +11.3, +11.9 ps                +31.8, +14.4 ps
hold buffers, tree and route         2,642                          3,177
cells, finished utilization          57,993, 74.6%                  57,948, 74.7%
target check                         FAIL (4 of 25 items)           PASS (25 items)
==================================== ============================== ==============================

Sign-off
--------

Sign-off's slack, electrical and clocks groups ran first on A15 (``soA15_part``) and passed, and the
whole run followed (``soA15_whole``, at 2 cores because the top's whole run from main took most of the
memory; a first try at 4 cores was stopped at 14:19 UTC with 2 GB left). It passed 27 checks and failed
``record`` alone, since two figures moved by more than 2% against ``runs/signoff.csv``::

    FAIL  record       19 of 21 items passed, 0 s
            fail setup_slack_ns: 0.036374, recorded as 0.012093 (within 0.0148)
            fail wire_length_um: 2.7548e+05, recorded as 2.6586e+05 (within 5.32e+03)
    SIGNOFF FAIL tile (not signed off): 27 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The setup slack is the 25 ps kept in hand, and the wire is the reordered chains' 3.6% more. As for any
change that moves the figures, the run is made again with ``--record``, which writes the file
(``soA15_rec``, `Record run`_ below).

============================ ============================== ==============================
sign-off item                395 rows before (69d82a5)      395 rows now (A15, e391cee)
============================ ============================== ==============================
setup, hold                  +13.3, +12.2 ps                +36.4, +15.2 ps
port registers at SS         within 14.4 ps of the mean     within 9.1 ps (scan_lockup_0)
clock slew at TT             48.4 ps at scan_lockup_0       42.5 ps at a flop
drop, VDD and VSS            0.484%, 0.515%                 0.506%, 0.520% (limit 0.8%)
power                        31.7 mW                        32.0 mW
wire length                  267,350 um                     275,477 um
cell area, utilization       8,437.4 um2, 74.6%             8,451.9 um2, 74.7%
mutants                      29 of 30                       29 of 30
============================ ============================== ==============================

Record run
----------

``signoff run signoff/tile.toml -j 4 --record`` on the same layout (``soA15_rec``, 40 minutes) wrote
the tile's 19 figures to ``runs/signoff.csv`` (setup +36.4 ps, hold +15.2 ps, die 11,839.6 um2, core
11,374.2 um2, cells 8,451.9 um2, wire 275,477 um, power 32.0 mW) and ended::

    SIGNOFF PASS tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The file now holds the 395-row tile's figures on this branch, so a run of the 392-row tile against it
would fail ``record`` here.

Not run
-------

The top was not laid out on the new tile, so flat timing across the levels and the top's targets
were not run; the tile's hold in hand grew by 3 ps, which the top's flat hold can only gain from. The
flow's own equivalence check (``make tile-equiv``) was not run; sign-off's equiv and rtl checks were.
The link estimate reads the tree before repair and routing and is off by up to 4.5 ps, so the scan
item still depends on the 3.4 ps left between the links and the margin. The folders of A4 to A10, A12
and A13 were deleted after their figures were taken; A3, A11, A14 and A15 are kept.
