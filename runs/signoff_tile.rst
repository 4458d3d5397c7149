Sign-off of the tile
====================

``signoff run signoff/tile.toml -j 4 --record`` ran whole on the tile and ended SIGNOFF PASS: 26
checks passed and 8 had nothing to judge (no macro, no antenna rules in the kit, no frozen or
rebuilt view, no goal with a bound, no fault listed, and no block below the tile). The run took 44
minutes. It read the repository at f908b6e, in a clean checkout of that commit, and the layout of
the tile flow's run at 72f4a34 (``build/tile/10_route.def`` and its GDS), whose RTL and tile scripts
f908b6e still holds. The full printout is ``runs/signoff/tile_f908b6e.txt``, and the figures are in
``runs/signoff.csv``.

================== ========================================================================
check              result
================== ========================================================================
slack              45 of 45: setup +12.1 ps (func, SS), hold +12.1 ps (func and shift, FF)
clocks             port registers within 15.2 ps of the mean at SS (limit 37.0 ps), clock
                   slew 44.2 ps (limit 60 ps)
ir                 VDD 0.420%, VSS 0.428% (limit 0.8%), fed over the 20 pin shapes on M6
power              31.7 mW on the workload run, func, TT
routing, drc, lvs  0 violations, 0 opens, 0 shorts; the deck ran on 36 of 121 windows
equiv, rtl         equal with scan held off; 514 of 29,416 compare points of the RTL check
                   rest on 20,000 random cycles, not on a proof
bench, gatesim     15 of 15 and 24 of 24
mutants            29 of 30 caught; survivor 17 (``out_turned`` of cell 3) has no test
coverage           3 of 3
================== ========================================================================

Two things were mended before this run. The structure check found 19 unread inputs after the
engine's operand registers came in: bits of ``refit_rec_data`` that the refit never reads (the
record's index and flags, and the bits that are hit IDs and residuals on a record and the unused top
nibbles of two geometry words on the configuration beat) and ``scan_mode``, which nothing inside the
tile needs. Each is listed under ``[[allow]]`` with its reason (8887713). A first whole run, in the
shared working tree, also failed gatesim, power and ir, because the bench it compiled was a change
in progress; the run above, from a clean checkout, passed all three.

Not judged by sign-off and left to the project's own checks: flat timing across the levels, the
scan chains' order and length, and the tile's clock skew against the flow's 30 ps setting, which is
37.7 ps at SS and stands in ``signoff/pending`` (``runs/checks_beside_signoff.rst``).

Run with the outline goal
-------------------------

The locked limits of the tile gained a goal on the outline (``die_area_um2`` from 11,500 to 11,900
um2). ``signoff run signoff/tile.toml -j 3 --record`` ran whole again on the same routed tile, in a
clean checkout of 31d75d6, and ended SIGNOFF PASS with 27 checks passed: the goals check now judges
two items, the die of 11,664 um2 among them. Every figure equals the run of f908b6e (setup +12.1 ps,
hold +12.1 ps, 31.7 mW). The printout is ``runs/signoff/tile_31d75d6.txt``.

