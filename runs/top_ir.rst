Top power grid and static IR drop
=================================

The whole sign-off run at eb71663 read a static drop of 34.4 mV (4.92%) on VDD and 5.12% on VSS at
the workload's 350 mW, against 1.6% for the top. The worst points were the centres of the bottom-row
tiles u_tile_6 and u_tile_5. This record gives where the drop was, what changed and what the same
analysis reads now.

Where the drop was
------------------

Sign-off's analysis (its ir folder holds the script, the node currents and the pin voltages) takes M7
to M9 at 0.401 ohm a square and each V6 cut at 8.2 ohm. It does not flatten a tile: it draws the
tile's whole 31.7 mW (45 mA) from nodes on the tile's 20 VDD pins on M6, at the tile's centre line,
2.25 mA a pin. Node voltages are not written out, so we split the drop by layer instead: the same
script was run again on the same database with one group of layers made ideal (0.001 ohm a square,
0.01 ohm a cut), VDD only.

============================================== ============ ==========
analysis of the eb71663 top, VDD               worst drop   share
============================================== ============ ==========
as signed off                                  34.4 mV      4.92%
M8, M9, V7 and V8 ideal                        12.3 mV      1.76%
M7, V6 and V7 ideal                            20.7 mV      2.96%
M7 to M9 and V6 to V8 ideal                    6.5 mV       0.93%
============================================== ============ ==========

So about 22 mV lay in the M8 and M9 mesh, about 14 mV in M7 and its cuts, and 6.5 mV remained with
everything above M6 ideal. The mesh had one pair of 1.6 um straps every 25 um on each layer, and at
0.25 ohm/um the first 25 um from a bump, carrying about 4 mA each way of the bump's 16.7 mA, dropped
about 20 mV. The remainder is the tile's own M6 pins: the centre line of u_tile_6 lay 2.5 um from the
nearest M7 strap of its rail, and 2.5 um of a 0.288 um pin is 3.3 ohm, about 5 mV at 1.6 mA. The tiles
whose centre line happened to lie near a strap (u_tile_3, 0.6 um) dropped 6 mV less than those that
did not (u_tile_6 and u_tile_1, 2.5 um), so the worst tiles were set by where the die's M7 pattern
crossed them, not by the row or the R180 turn.

The V6 cuts between the M7 straps and each tile's M6 pins were counted on the grid of that run: 1,200
a rail on every tile (1,080 on VDD of u_tile_3 and u_tile_4), the same for R0 and R180 tiles, six cuts
at each crossing. The tile's own run feeds every M6 pin over its whole length, so its 0.43% does not
see this.

Experiments
-----------

Each row rebuilt the grid on the routed eb71663 database with the same cell powers and ran sign-off's
script on it (VDD). Feed points were set on every strap of the bump's rail under its 16 um pad, five or
ten along each.

=========================================================================== ============ =======
grid                                                                         worst drop   share
=========================================================================== ============ =======
as built, rebuilt (mesh pair every 25 um, M7 every 5.4 um, 5 points a bump)  35.5 mV      5.07%
mesh of 1.6 um straps every 2.7 um (5 points a strap)                        14.8 mV      2.12%
 and M7 every 2.7 um                                                         12.5 mV      1.78%
 and M7 every 2.7 um, 0.8 um wide                                            12.3 mV      1.75%
 and M7 every 2.7 um, 10 points a strap                                      12.0 mV      1.71%
 and M7 every 1.8 um                                                         10.7 mV      1.53%
mesh of 2 um straps every 3 um, M7 every 2.7 um, 10 points                   11.2 mV      1.60%
 and M7 every 1.8 um                                                         9.6 mV       1.37%
 and M7 every 1.35 um                                                        8.7 mV       1.24%
 and M7 every 5.4 um placed on each tile, a pair about its centre line       9.4 mV       1.35%
=========================================================================== ============ =======

Denser M7 over the tiles helps, but the south pins' wires run north over the bottom tiles on M7, and
straps closer than about 3 um leave them no room. The tiles' own straps with a pair about the centre
line give the same drop as M7 every 1.8 um and keep the pins' room, so the grid took those: the mesh of
2 um straps (the deck's widest) every 3 um, VDD and VSS in turn, and on each tile M7 straps every 5.4
um from 2.7 um and a VSS and VDD pair 0.5 um either side of the centre line (31d75d6). Each tile now has
1,320 V6 cuts a rail. The plan's section on power gives the sizes.

First layouts on the new grid
-----------------------------

``signoff run signoff/top.toml --only ir`` on the routed tops of 31d75d6 (so_ir2) and 70abe11
(so_ir3) read VDD 1.91% and 1.14%, VSS 1.47% and 1.07%. Those figures do not stand: both runs, and
the whole run of e739ea2, found no run of the tile's own under ``build/signoff/tile`` and counted
the eight tiles at 0 mW (98 mW in all, against 350 mW), so they hold the top's own cells and the
SRAMs alone. The experiments above used the eb71663 run's powers, tiles included, and stand.

What so_ir2 did show holds for the top's own cells: every cell under 1.6% there was a clock buffer, or
a filler beside one, at the end of a row beside an SRAM or a tile, where the row runs up to 5.4 um past
the last M5 strap that feeds its rails. clkbuf_6_2_0_clk (BUFx24) stood at 222.97 um in a row that
begins at 221.94 um beside u_sram_3, whose first VDD strap crosses at 227.1 um. A first fix kept every
such row end free of cells, but it took the whole strip between the SRAMs of a pair, which holds their
address and data logic, and the fixed boundary registers beside the tiles. The tree stage now moves
each clock buffer that lies outside the span that both rails' straps feed into it (24 buffers, 70abe11).

Final top
---------

``signoff run signoff/top.toml --only power,ir`` on the top of 70abe11 after its ECO stage (folder
so_ir4), with the tile's own whole run of 31d75d6 under ``build/signoff/tile``, so that each tile
counts with its 31.72 mW (351.9 mW in all):

============ ============================ ============================ ==========
rail         eb71663 (whole run)          70abe11 (so_ir4)             limit
============ ============================ ============================ ==========
VDD          4.92% (34.4 mV), u_tile_6    1.33% (9.3 mV), u_tile_6     1.6%
VSS          5.12%, u_tile_5              1.29% (9.0 mV), u_tile_1     1.6%
============ ============================ ============================ ==========

The worst points are again the middles of the tiles, where the analysis draws their current, as the
experiment on the eb71663 database foresaw (9.4 mV). The spine's own worst cells read 691.2 mV, 8.8
mV of drop. The tile's own 0.43% adds to these. The row top:ir left ``signoff/pending`` in 3f1be23,
on so_ir3's figure, which left the tiles out; so_ir4 confirms it with them.

Not checked: current density (the kit gives no limit). The drop at 1.25 times the workload's power
was not run; the static drop scales with the current, so it would read 1.66% against the top's share
of 2.0% there.
