Release 1.0
===========

Release 1.0 is the design, constraints and layout scripts of 33a9603, whose layouts are those of
the tile at 72f4a34 and the top at 70abe11. The steps of ``make release`` ran in a clone of the
repository with an empty ``build`` folder, on eight cores for sign-off and four threads for the
layouts. Sign-off's release bars apply there: every check runs, nothing may stand open, and each
level's main figures must lie within 2% of ``runs/signoff.csv`` (a slack within 2% of the period).

How it ran
----------

The first ``make release`` in the clone at 33a9603 rebuilt both levels from the RTL to GDS, with
sign-off's parasitics of the routed top for its ECO stage, and then stopped at both whole runs with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``.
A release may not write the record, and ``make release`` still passed ``--record``. Two commits
followed. 17f41e3 leaves ``--record`` out of ``make release``. edb6a9c brings the top's rows of
``runs/signoff.csv`` up to the final top: they still held the figures of eb71663's layout, whose
cell area lay 2.5% from the final top's. The new rows are the figures of the whole run at e739ea2
on the top of 70abe11, with the power renewed by ``signoff run signoff/top.toml --only power,ir
--record``, which counts each tile at the 31.72 mW of its own run (351.9 mW; VDD and VSS drop pass).

The remaining steps of ``make release`` then ran one by one in the same clone, on the layouts
that its first run had built:

=========================== ============ ================================================
step                        commit       result
=========================== ============ ================================================
layouts, both levels        33a9603      built; the DEF files equal those of 72f4a34 and 70abe11
sign-off of the tile        33a9603 [1]  SIGNOFF PASS, 28 passed, record 21 of 21
sign-off of the top         edb6a9c      SIGNOFF PASS, 30 passed, record 22 of 22
project's checks            edb6a9c      see below
summary                     8e4f452      tile OPEN, top OPEN (the target checks)
=========================== ============ ================================================

[1] The clone moved to edb6a9c while the tile's run went on. The tile's run read the record at its
end, and edb6a9c changed only the top's rows of it.

The first start of the top's run stopped after 25 minutes when the disk filled up. It was started
again from the beginning once old run folders were removed.

Sign-off
--------

``signoff run`` with ``--release`` ended SIGNOFF PASS at both levels. The top's run took 2 hours
57 minutes on eight cores, the tile's 28 minutes. The printouts are
``runs/signoff/tile_release_1_0.txt`` and ``runs/signoff/top_release_1_0.txt``.

================== ================================== ==========================================
check              tile                               top
================== ================================== ==========================================
verdict            PASS, 28 passed, 6 N/A             PASS, 30 passed, 4 N/A
slack              45 of 45, setup +12.1 ps, hold     120 of 120, setup +16.7 ps (a candidate
                   +12.1 ps                           input), hold +3.0 ps
clocks             15 of 15, slew 44.2 ps at TT       49 of 49, port registers within 16.3 ps of
                                                      the mean at SS (limit 37.0 ps)
ir                 VDD 0.420%, VSS 0.428% (0.8%)      VDD 1.34%, VSS 1.29% (1.6%), 351.9 mW
electrical         19 of 19                           31 of 31
levels             N/A                                the tile's own run of the same GDS, PASS
drc, lvs, routing  pass; 36 of 121 windows            pass; 323 of 1,612 windows
equiv, rtl         pass, scan held off                pass, scan and the tiles' scan_in held
mutants            29 of 30 (survivor 17)             27 of 30 (survivors 0, 1, 27, 90, 101)
goals              2 of 2, die 11,664 um2             6 of 6, die 158,405 um2 (162,000 um2)
record             21 of 21 within 2%                 22 of 22 within 2%
================== ================================== ==========================================

The summary of ``make release`` is::

    SIGNOFF tile: OPEN (sign-off PASS, scan-flush-tile PASS, check-targets-tile OPEN)
    SIGNOFF top: OPEN (sign-off PASS, scan-flush-top PASS, scan-final PASS, xcheck PASS, mbist-netlist PASS, mbist-final PASS, chain-order PASS, flat-timing PASS, check-targets-top OPEN)

Sign-off's notes name what it did not judge in full. Its rtl check rests 514 of the tile's 29,416
compare points and 9 of the top's 45,260 on 20,000 random cycles, not on a proof. The deck ran on a
draw of windows, as above. The top's slack takes the tile from its Liberty views, and paths that
touch an SRAM are estimates, since the SRAM has a typical view only. The three reset entries of the
crossings check are listed with reasons and not verified.

The project's checks
--------------------

================== ==================================================================== =========
make target        result                                                               verdict
================== ==================================================================== =========
scan-flush-tile    4 chains of 2,366 to 2,367 flops                                     PASS
check-targets-tile open: utilization at the floorplan (69.8% against 68 +- 1) and the   OPEN
                   tile's scan neighbours at FF (+15.0 ps against +12.5 ps)
scan-flush-top     32 chains of 2,762 to 2,764 flops                                    PASS
scan-final         the 32 chains with the tiles' netlists: flush, load, capture, unload PASS
xcheck             no control output unknown after reset, on the routed netlist         PASS
mbist-netlist      March C- through the TAP, all good and a failing macro reported      PASS
mbist-final        12 runs with the layout's SDF at SS and FF, faults in macros 1, 3    PASS
                   and 6 each reported at its own macro and address
chain-order        88,482 elements                                                      PASS
flat-timing        func setup +4.7 ps at SS, hold of every mode met at FF               PASS
check-targets-top  open: clock-pin slew at SS (65.4 ps on 8 of 93,028 pins, in each of  OPEN
                   the five modes) and candidate port skew at SS (-53.5 ps against a
                   -51.0 ps window)
================== ==================================================================== =========

Every figure equals the earlier runs on the same layouts (``runs/checks_final_top.rst``).

Hand-off
--------

``make handoff`` ran in the same clone at 8e4f452, after the layouts of the release, and wrote the
views of both levels into ``build/handoff`` with a manifest of 28 files, each with its commit, make
target, log, size and SHA-256: 357 MB for the tile and 895 MB for the top. Its first start at
edb6a9c stopped at once, since the manifest's rule named the copied DEF files, which no rule makes;
8e4f452 mended the rule. The views are not committed.

What stays open
---------------

The target checks end OPEN on the rows of ``signoff/pending``, which give each item's figure, cause
and the tries made on it:

=============================== ============================== ============================================
row                             figure                         tries
=============================== ============================== ============================================
tile-tile-utilization           69.8% against 68 +- 1          395-row core (``runs/tile_core_395.rst``)
tile-skew-scan-chains-ff        +15.0 ps against +12.5 ps      none beyond the 395-row tile (+16.8 ps)
top-clock-pin-slew-\*-ss        65.4 ps on 8 pins against 60   ECO clock repair, 57.5 ps, not run whole
                                                               (``runs/top_clock_eco.rst``)
top-skew-candidate-ports-ss     -53.5 ps against -51.0 ps      three, none closed it
top-route-setup                 -50.9 ps on the router's aim   report by the tables, +19.7 ps, not landed
=============================== ============================== ============================================

Also open: the every-track events at 16 chain cells (1,076 to 1,082 cycles against 1,080), the cell
count (about 537,000 against 330,000), the mutant survivors without a catching bench run, the top's
M5 straps 0.023 um past the die's north edge, and the unused ``scan_mode`` buffer in each tile.
``tb/pending`` does not exist, since no bench item is open.
