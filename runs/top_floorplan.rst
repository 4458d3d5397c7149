Top floorplan and first placement
=================================

The top's floorplan follows the data flow. Candidates enter on the west edge, survivors leave on the
east edge, and the ring of chain cells runs east along the top row of tiles and west along the bottom
row. The eight SRAMs stand in a line on the spine between the rows, one pair under each tile column,
with the pin edges of a pair facing a shared strip for their registers and hold buffers.

Sizes
-----

The die is derived from the tile's outline, which comes from the tile's own flow. This record used
its abstract of 07:01 (96.39 um square: a 94.23 um core and a 1.08 um margin); the floorplan script
derives the same sizes from whatever outline the tile's LEF gives, and top_boundary has the die of the
routed tile.

============================ ========== ==========================================================
item                         um         reason
============================ ========== ==========================================================
west strip                   26.028     candidate pins, 515 port registers, head, tail, west turn
tile columns                 4 x 96.39  from the tile
channels                     3 x 10.044 under the 12 um limit; they carry the clock, supply straps
                                        and the south pins' wires, and take a few repair cells
east strip                   24.030     survivor pins, 515 port registers, east turn
die width                    465.750
tile rows                    2 x 96.39
spine                        86.400     see below
die height                   279.180    1.668:1, wider than tall
============================ ========== ==========================================================

The spine is set by routing, not by cells. Three 512-bit buses run along it: the candidates' write
data from the west strip, the refit records from the SRAMs to the eight tiles, and the survivor
records to the east strip. That is about 1,536 wires lengthwise over the SRAM line, which at the M4
and M6 pitches (0.048 and 0.064 um) take about 43 um of tracks at full use, so about 86 um at the half
use that leaves room for the local wiring and the M6 straps. The SRAMs are 42 um high, which leaves
22 um of rows above and below them. The top's own cells (8,300 um2 after placement) fill only 18% of
the rows.

The bump array has a 50 um pitch with the rails alternating, 45 bumps (23 VDD, 22 VSS) centred on the
die. Each bump column and row has a VDD and a VSS strap pair on M9 and M8 (1.6 um wide, 2.4 um apart,
pairs at 25 um), so every bump lands on a strap of its own rail. Sign-off takes five points along the
M9 strap under each 16 um pad as the supply's sources (signoff/top_bumps.toml, written by the grid
stage).

First placements
----------------

All three runs are at the slow corner on estimated wires with ideal clocks, the 5% derates and the
22 ps setup uncertainty. Run 1 and run 2 used a placeholder abstract of the tile (94 um square, with
guessed pin timing), run 3 the tile's own views.

===== ========================================================== ======== =========== ========
run   change                                                     WNS ps   TNS ns      cells
===== ========================================================== ======== =========== ========
1     placeholder tile, stream pins placed before any cell       -307.7   -78.9       47,647
2     port registers and turns kept in the strips, input buffer  -439.7   -36.6       50,549
      in the spine's west end, stream pins placed after the
      first global placement
3     as 2, with the tile's views (die 465.75 x 279.18 um)       -993.1   -155.7      58,402
===== ========================================================== ======== =========== ========

In run 1 the port registers sat up to 200 um from their pins, and surv_data and cand_data paths
missed by 100 to 130 ps on wire alone. Keeping the port registers in the strips and placing the
stream pins after the first global placement, next to the registers, cleared those paths (run 2).
Keeping the whole output buffer in the spine's east end was tried too and made things worse (TNS
-216 ns), because its survivor records come from all eight SRAMs and its drain tokens from the west
strip, so it is placed freely.

Run 3 shows the tile's real boundary: chain_out_token leaves the tile 596 ps after the clock into the
48 fF of the west turn, and chain_in_token needs 287 ps of setup. Its worst paths::

    u_tile_7/chain_out_token[149] -> u_chain_head.tail_payload[149]   -993.1 ps
    u_chain_head.tail_payload[160] -> u_chain_head.head_payload[160]  -445.2 ps
    u_chain_head.head_payload[159] -> u_tile_0/chain_in_token[159]    -531.0 ps
    u_tile_n/refit_req_valid -> u_event_buffer.u_sram_k.address_q     -138 ps (run 2)
    u_regs.counter[i][1] -> u_regs.counter[i][31]                     -183 ps (run 2)

The west turn carries a token 180 um, from tile 7's chain output at the bottom left to tile 0's
chain input at the top left, through the head multiplexer in one cycle. That needs a register half
way round the turn, which is an RTL change to the ring (one more slot). The arbiter's path from the
tiles' requests to the SRAM address, the 32-bit counters and the reset's fanout are RTL changes too.
These went to the RTL's owners; the floorplan does not change for them.

The floorplan check passes every item on run 3 but one: the tile's placed DEF, which it needs to
count the chains through the tiles, did not exist yet. It was seen to fail on a bad input: with
u_tile_4 turned to R0 in a copy of the placed DEF it reported::

    FAILED  bottom row u_tile_4 to 7 is R180
    floorplan check: 30 items passed, 3 failed

Not checked yet: timing after the clock tree, hold, the test modes' timing, routing, the supply's
drop, and the chain lengths through the tiles. Figures that rest on the SRAM's typical-only view are
estimates.
