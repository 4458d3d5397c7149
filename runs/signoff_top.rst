Sign-off of the top
===================

``signoff run signoff/top.toml -j 4 --record -D top_layout=build/top/13_eco`` ran whole on the top,
in a clean checkout of eb71663, with the tile's views and GDS from the tile run of 72f4a34 and the
tile's own sign-off report (SIGNOFF PASS, ``runs/signoff_tile.rst``) beside it. The layout was the
top of f3e21ac after its first ECO stage, which had no scan-enable repair yet. The printout is
``runs/signoff/top_eb71663.txt``.

VERDICT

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
* rtl, registers: three bits of ``u_event_buffer.u_sram_0.address_q`` were left undecided. They pass
  the equiv check against the synthesized netlist. The project's own equivalence run of the top
  ended inconclusive, so both stand open in ``signoff/pending``.

The run was not repeated whole after these changes, so the top has no whole run whose verdict
reflects them. A whole run of the top took over two and a half hours with four cores here, most of
it in the timing audits of each mode, the drc windows and the mutants.
