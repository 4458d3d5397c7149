Trial synthesis: cell counts and the tile's outline
===================================================

The first synthesis of ``dr_tile`` with the Kalman engine in it sets the tile's outline, and with
the top's own synthesis it tells whether 16 chain cells a tile fit the sign-off runs of each level.
Both ran at the slow corner (SS, 0.63 V, 100 C) at 740.7 ps, in RVT, LVT and SLVT, with registers
kept as written. The RTL was that of commit 5ee466d, with the engine in its first version, which
had not been committed yet (``rtl/dr_kalman_engine.sv``, ``dr_kalman_multiplier.sv``,
``dr_kalman_reciprocal.sv``, ``dr_refit_pkg.sv``).

Counts
------

========================= ========= ======== =========== ========================================
level                     cells     flops    area um2    note
========================= ========= ======== =========== ========================================
``dr_tile``               72,200    12,843   9,792       SLVT on 18.8% of cells
``dr_top``, own logic     34,864    11,192   3,274 (1)   tiles and SRAMs as 16 macros
all levels                612,464                        8 tiles and the top
========================= ========= ======== =========== ========================================

(1) Sequential area only; the top's total of 51,954 um2 counts the tiles and SRAMs as macros.

Of the tile's flops, the 16 chain cells hold 6,688, the engine 5,389 and the edge registers and
refit queue the rest. The engine and its logic are about 42,000 of the tile's cells, so the tile is
near twice the 38,000 placed cells that the plan expected, and the whole block near 610,000 against
330,000. Each level still fits one sign-off run on this machine (up to about 110,000 synthesized
cells on ASAP7): the tile's locked bar is 76,000 cells, and its synthesis is under it. We keep
``CELLS_PER_TILE`` at 16.

Outline
-------

The floorplan stage counts every DFFHQN as the SDFH that replaces it. With scan flops and taps the
tile holds 10,790 um2, which at 68% needs 15,870 um2 of core. The core is 467 rows by 2,335 sites,
126.09 um square (67.9%), with 1.08 um to the die edge on each side, so the die is 128.25 um square.
The first floorplan, 94.23 um from the plan's estimate, would have been filled to 121%.

Report lines
------------

::

    Note: [FLOW-040] 72200 cells, 12843 of them registers, area 9791.5; the clock of 741 ps is
      missed by 53 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
    core 126.09 x 126.09 um
    cells 74306, flops to be swapped 12843
    cell area with scan flops and taps 10789.2 um2, utilization 67.9%

The synthesis estimate misses the clock by 53 ps in the engine's multipliers and the sums behind
them. Placement got within 20 ps of it, and the routed tile meets it (``runs/tile_first_route.rst``).

Not checked here: equivalence of the netlist with the RTL, and the engine's own function.
