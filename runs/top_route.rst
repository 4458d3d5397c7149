Top: routing on the frozen tile
===============================

The top was routed again on the views of the tile built from the frozen RTL (tile run of 72f4a34,
routed setup +10.9 ps, hold +11.9 ps). With the flow of 72f4a34 it came to -103.9 ps, where the
earlier tile views had given -1.5 ps. Every failing end was a candidate input:
``cand_data[*]`` and ``cand_valid`` into the port registers of ``u_cand_in``.

The cause was hold buffers. The clock tree stage repaired setup and hold together on placement
estimates of the wires, and there the long clock routes to the west strip made the port registers
look 15 to 45 ps later than the mean of ``clk``. Hold against the input delay of 0 then asked for up
to five buffers on each candidate input. Routed, the same registers were clocked 39 ps before the
mean at SS (OCV included) and 40 ps after it at FF, so the buffers were no longer needed in full, and
at SS they cost 130 to 160 ps of a path that had about 100 ps to spare::

    482.0  815.2 ^ input external delay
     23.4  844.6 ^ hold54930/Y (BUFx3_ASAP7_75t_L)
     24.2  868.8 ^ hold49012/Y (BUFx2_ASAP7_75t_L)
     25.6  894.4 ^ hold49013/Y (BUFx2_ASAP7_75t_L)
     27.3  921.7 ^ hold49014/Y (BUFx2_ASAP7_75t_L)
     22.7  944.5 ^ input279/Y (BUFx3_ASAP7_75t_L)
     29.6  974.1 ^ hold53499/Y (BUFx2_ASAP7_75t_R)
                 ...
    -21.9   slack (VIOLATED)

Two changes landed. Each SRAM and the AXI clock gate now hang on the tree through a buffer of their
own, and repair may copy a register whose loads lie far apart (e5b1865). The clock tree stage now
repairs setup alone, and hold is repaired at global routing and on the extracted routes (f3e21ac).

=============================== ============== ============== ==============
top at SS, tap mode             72f4a34        e5b1865        f3e21ac
=============================== ============== ============== ==============
after the clock tree, WNS       -85.2 ps       -54.2 ps       -52.0 ps
after the clock tree, TNS       -19,854 ps     -12,392 ps     -300 ps
routed WNS                      -103.9 ps      -59.4 ps       -21.9 ps
routed TNS                      -13,355 ps     -9,416 ps      -6,451 ps
routed hold WNS                 +3.4 ps        +3.5 ps        +3.0 ps
cells (taps left out)           75,275         75,179         74,556
SLVT share                      4.4%           6.9%           6.7%
router violations               0              0              0
=============================== ============== ============== ==============

The ECO stage on sign-off's parasitics of the f3e21ac route (13_eco) found 503 failing ends, all of
them candidate inputs, and could not mend them: repair does not take hold buffers out, and sizing
gained 1.8 ps on one end. It did settle 34 hold ends that met hold but missed the 3 ps margin, with 95
buffers, and routed clean (setup -21.9 ps, TNS -6,457 ps, hold +3.1 ps, 0 violations).

Sign-off then read that top quite differently: its slack check passed in every mode and corner, since
it counts the port budgets from its own mean arrival, but its electrical check found the scan
enable's tree too slow on 257 pins (up to 0.360 ns against 0.32 ns at SS). Every mode holds
``scan_en`` by case analysis, so no repair had seen that tree. The ECO stage now frees ``scan_en`` (1c07bd7)
for a repair of slew and load before its timing repair. That resized 187 cells and added 77 buffers
(173 cells in all with the hold buffers), and the top routed clean again: the flow reads setup
-29.3 ps (TNS -6,648 ps) and hold +2.1 ps, on the parasitics of the route before the ECO. This is the
final top.

A further try let the repair at global routing use SLVT cells. It took the SLVT share from 6.7% to
22.3% and ended at -25.3 ps (TNS -5,114 ps), so it was dropped.

The miss is a matter of the port registers' clock across corners, not of the logic. Their clock
routes are long wires, whose delay does not scale with the corner as the cells' delay does, so they
run early at SS and late at FF against the registers that set the mean. Clocking them earlier still
would save hold padding at FF that costs about 2.5 times as much at SS, so the inputs would gain about
half of each ps moved, but sign-off keeps the port registers within 30 ps of the mean, which leaves
too little room for the 22 ps. A port-register leaf built with more buffers and shorter wires, so
that it scales with the corner like the rest of the tree, is the next thing to try. The candidate
inputs stay open in ``signoff/pending`` with their figure.
