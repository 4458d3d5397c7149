Sign-off of the top
===================

``signoff run signoff/top.toml -j 4 --record -D top_layout=build/top/13_eco`` ran whole on the top,
in a clean checkout of eb71663, with the tile's views and GDS from the tile run of 72f4a34 and the
tile's own sign-off report (SIGNOFF PASS, ``runs/signoff_tile.rst``) beside it. The layout was the
top of f3e21ac after its first ECO stage, which had no scan-enable repair yet. The printout is
``runs/signoff/top_eb71663.txt``.

The run took 3 hours 20 minutes and ended SIGNOFF FAIL: 23 checks passed, 5 had nothing to judge, and
six failed (equiv, rtl, crossings, ir, clocks and electrical). The levels check passed on the tile's
own PASS. Its figures are in ``runs/signoff.csv`` (power 350 mW on the workload at TT, setup +19.7 ps,
hold +5.1 ps).

================== ========================================================================
check              result
================== ========================================================================
slack              120 of 120 items pass, every mode at SS, TT and FF
crossings          13 of 14: the reset pin reaches the AXI slave's handshake registers
                   through the ready outputs (mended, see below)
electrical         26 of 31: scan-enable slew over 0.32 ns on 257 pins at SS, worst 0.360 ns
                   (mended, see below)
equiv              5 of 6: 32 of 6,208 macro inputs differ, the tiles' scan_in pins
rtl                4 of 6: the same 32 pins, and 3 of 12,814 registers undecided
ir                 0 of 2: static drop 4.92% on VDD and 5.12% on VSS against 1.6%, worst
                   inside the bottom row's tiles (open)
clocks             44 of 49: clock slew 79.8 ps at TT on ``scan_lockup_0/CLK`` against 60 ps,
                   11 of 12,850 pins (open)
lvs, drc, routing  pass
grid, power        pass
bench, gatesim     16 of 16 and 24 of 24
mutants            pass (27 of 30 caught)
================== ========================================================================

What was done about each failure, after the run:

* crossings: ``rst_n`` drops the AXI ready outputs combinationally, and through them reaches
  the registers that take a handshake. Those registers are reset synchronously by the core reset,
  which the same edge of ``rst_n`` clears at once, so a value caught in the cycle of assertion is
  replaced at the next edge. The path now has a crossing entry of scheme ``other`` with that reason
  (a1f929a). ``--only crossings`` then passed 15 of 15 on the same layout.
* electrical: every mode holds ``scan_en`` by case analysis, so no repair had looked at its
  tree. The ECO stage now repairs it (1c07bd7), and the final top is that ECO's result.
  ``--only slack,electrical`` on it passed both: electrical 31 of 31 (worst slew 0.253 ns at SS), slack 120 of 120 with setup +19.1 ps and hold +4.9 ps.
* equiv and rtl, macro inputs: ``[[inserted]]`` takes only the top's own ports, and a tile's
  ``scan_in`` pin is not one, so the rewiring that scan stitching makes inside the top cannot be
  listed. The rows ``top:equiv:macros`` and ``top:rtl:macros`` in ``signoff/pending`` start with
  'tool:', and the scan flush of the routed top, which traces and shifts every chain through the
  lockup latches into the tiles, stands in for them.
* ir: the top's grid (M7 straps, M8 and M9 mesh, fed from bumps at 50 um pitch) does not carry
  the current of the eight tiles, and the drop is worst inside the tiles of the bottom row. This
  needs a rework of the top's grid and has not been started. It stands open in
  ``signoff/pending`` with its figure.
* clocks: the top's lockup latches are hung on leaves of the tree after it is built,
  and no repair sized those leaves for them. Open, with its figure, and not measured again on the
  final top.
* rtl, registers: three bits of ``u_event_buffer.u_sram_0.address_q`` were left undecided. They pass
  the equiv check against the synthesized netlist. The project's own equivalence run of the top
  ended inconclusive, so both stand open in ``signoff/pending``.

The run was not repeated whole after these changes, so the top has no whole run whose verdict
reflects them. A whole run of the top took over two and a half hours with four cores here, most of
it in the timing audits of each mode, the drc windows and the mutants.

Whole run on the top of 70abe11
-------------------------------

``signoff run signoff/top.toml -j 6 --record -D top_layout=build/top/13_eco`` ran whole in a clean
checkout of e739ea2 on the top of 70abe11 after its ECO stage (the grid, tree and pending rows of
that commit), and ended SIGNOFF FAIL: 26 checks passed, three failed. The printout is
``runs/signoff/top_e739ea2.txt``. It took 3 hours 2 minutes beside other runs.

================== ========================================================================
check              result
================== ========================================================================
slack              120 of 120: setup +16.7 ps, hold +3.0 ps
electrical         31 of 31
equiv, rtl         6 of 6 and 7 of 7, with the tiles' ``scan_in`` pins held; 12,814 registers
clocks             49 of 50: every clock item passed; the row ``top:clocks:slew/*/TT`` found
                   nothing left to fail under it
ir                 2 of 3: the row top:ir found nothing left to fail under it (see below)
levels             0 of 1: no run of the tile's own under build/signoff for this GDS
drc, lvs, routing  pass; the deck ran on 323 of 1,612 windows
crossings, sdc     15 of 15, 48 of 48
bench, gatesim,    pass (mutants 27 of 30 as before)
mutants, coverage
goals              6 of 6, die 158,405 um2 against 162,000 um2
================== ========================================================================

Two of the three failures are stale rows of ``signoff/pending``, which the run reads when it starts:
they were removed during the run (3f1be23 and c0d91fb). The third is where the runs were kept. The
tile's own whole run (SIGNOFF PASS at 31d75d6) lay in a folder of its own, not under
``build/signoff/tile``, so the levels check found no run of the tile. For the same reason the power
check found no power of the tile's own and counted the tiles at 0 mW: power read 98.1 mW against
350.3 mW at eb71663, and the ir items passed on that lower current. The ir figures of this run and
of the ``--only ir`` runs so_ir2 and so_ir3 therefore leave the tiles' 254 mW out, and do not stand.
``make signoff`` now keeps the runs in ``build/signoff`` (be0f00c). The drop with the tiles' power
is in ``runs/top_ir.rst``.

