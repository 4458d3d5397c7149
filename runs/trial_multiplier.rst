Trial synthesis of the refit arithmetic
=======================================

Before the Kalman engine was written we synthesized its building blocks alone at the slow corner
(SS, 0.63 V, 100 C) with the project's synthesis script, whose libraries hold RVT, LVT and SLVT
cells, and again with the cell set restricted to RVT, or to RVT and LVT, under a goal of speed to
read the shortest period each block reaches. Every block sits between registers, so the figures
are register to register, with the clock uncertainty of 22 ps. Cell counts include the registers
around the block. All timing is synthesis's estimate of the layout, so it is an estimate.

Multiplier
----------

A 16 by 16 signed multiply in one cycle needs about 650 ps in RVT and LVT and 846 ps in RVT alone,
and the project's script meets 740.7 ps with it only by putting a third of its cells in SLVT. Three
18 by 16 products summed in one cycle miss by 107 ps in RVT and LVT. Split in two stages, with the
two halves of the second operand multiplied and registered in the first cycle and the halves and
the other terms of the sum added in the second, the same three products reach 620 ps in RVT and
LVT, and the script meets 740.7 ps with 22% SLVT. A 4-to-1 operand select in front of a one-cycle
14 by 14 multiply needs 46% SLVT, so the select belongs in the first of the two stages.

=============================================== ============= ======== =========== ===========
block                                           cells         RVT only RVT and LVT all three
=============================================== ============= ======== =========== ===========
16 x 16, one cycle                              696           846 ps   653 ps      34% SLVT
16 x 16, two stages (halves registered)         813                    571 ps      19% SLVT
20 x 20, two stages                             1,178                  676 ps      28% SLVT
three 18 x 16 products and a sum, one cycle     2,489                  848 ps      67% SLVT
three 18 x 16 products and a sum, two stages    2,749                  620 ps      22% SLVT
two-stage units: 10 x 12, 12 x 12, 15 x 12      425, 499, 589                      12-17% SLVT
two-stage units: 15 x 15, 16 x 16, 18 x 16      699, 813, 907                      19-21% SLVT
14 x 14 with a 4-to-1 operand select, one cycle 732                                46% SLVT
=============================================== ============= ======== =========== ===========

The last column is the SLVT share that the project's script chose to meet 740.7 ps, where it met.

Reciprocal
----------

The first reciprocal tried was a chord on 64 segments of the mantissa in [1, 2): normalize, look
up base and slope, multiply the slope by the fraction and subtract. In three stages it reached 733 ps
in RVT and LVT with the interpolation stage critical (1,070 cells); with normalization and table in
one stage and the interpolation in the next, normalization and table took 682 ps. Both leave too
little margin. The width check (see the refit design) then showed that a table of 128 entries on
the seven bits after the leading one, without interpolation, changes no error figure, so the
reciprocal is two stages with no multiply: the leading one and the index in the first, the table in
the second (about 320 cells each for the r-phi and r-z blocks).

Schedule
--------

From these figures every multiply level of the engine takes two cycles: operand select and the two
half products, then the sum with its shift and saturation. The innovation scale, the normalization
of adj(R) r, the reciprocal's two stages and the helix update take one cycle each. The engine's
chain is then 20 cycles from the first multiply to the residual codes, plus the wait of up to three
cycles for a frame boundary, so a refit takes 21 to 24 cycles from in_valid to out_valid (24
allowed).

Whole engine
------------

The engine was synthesized alone with the same script, with 150 ps input and output delays, first
at commit e826d74 and again after two changes: every part's register enables from its own one-hot
copy of the phase (the single phase decode had driven several thousand enables), and the residual
codes on three units over two cycles instead of six in one.

======================================== =============== =============== ================
figure                                   e826d74         18f8785         e826d74, 1200 ps
======================================== =============== =============== ================
cells                                    39,313          37,643          33,812
registers                                5,337           5,390           5,337
area                                     5,153 um2       4,987 um2       4,618 um2
SLVT share                               34.6%           31.6%           10.2%
setup slack, estimate of the layout      +4 ps           +3 ps
worst slack before repair                -224 ps         -185 ps
======================================== =============== =============== ================

Before repair the worst paths run from the phase copies through the operand selects into the first
stage of the multipliers; the estimate with buffering meets. The 23 shared multipliers take about
16,000 cells. Trial runs with parts of the engine left out put the hold multiplexers of the frame
registers at about 4,700 cells, the hits carried through five frames at about 2,700, the helix
correction shifters at about 2,600 (before they were bounded) and the holding register for frame
alignment at about 1,000. Synthesis gives about 1,000 cells of scatter between runs of nearly the
same text, so changes smaller than that were not judged.

The netlist of commit 18f8785, simulated on cell models written from the libraries, gives all 3,450
results of the unit bench bit for bit, with latencies of 21 to 24 cycles.

The engine is well over the 8,000 to 14,000 cells planned for it, and its SLVT share alone is over
the specification's 28% for a level. Only synthesis was run: no placement, no hold timing and no
power. The breakdown and the options are in the refit design.
