Trial synthesis: cell counts, chain cells a tile and the tile's outline
=======================================================================

The first syntheses with the Kalman engine in the tile set the size parameter ``CELLS_PER_TILE`` and
the tile's outline. All ran at the slow corner (SS, 0.63 V, 100 C) at 740.7 ps, in RVT, LVT and
SLVT, with registers kept as written. The top's own logic was synthesized with the tiles and SRAMs
as macros.

Counts
------

================================ ============ ========= ======== ========== ========================
run                              RTL          cells     flops    area um2   note
================================ ============ ========= ======== ========== ========================
``dr_tile``, 16 chain cells      5ee466d (1)  72,200    12,843   9,792      SLVT on 18.8% of cells
``dr_top`` own logic, 16         5ee466d      34,864    11,192
``dr_tile``, 6 chain cells       84c119d      51,082    8,571    6,964      SLVT on 20.9% of cells
``dr_top`` own logic, 6          99acaf6      37,930    12,813
================================ ============ ========= ======== ========== ========================

(1) With the engine's first version, which had not been committed yet.

At 16 chain cells a tile the block comes to 8 x 72,200 + 34,864 = 612,464 synthesized cells and
about 660,000 placed, twice the specification's 330,000. The engine and the tile's fixed logic are
about 39,000 cells of each tile, and a chain cell about 2,050, so the count falls only slowly with
the parameter. The specification accepts 6 to 18 chain cells a tile and asks for the size nearest
its count, so ``CELLS_PER_TILE`` is 6 (capacity 48 an event). That gives 8 x 51,082 + 37,930 =
446,586 synthesized cells, and with the routed tile at 58,417 cells, close to 500,000 placed. The
count stays about half as large again as the specification's estimate with the parameter at the end
of its range. The design is neither padded nor cut to meet it.

Each level fits one sign-off run on this machine (up to about 110,000 synthesized cells on ASAP7),
and the tile is under its locked bar of 76,000 cells at either size.

Outline
-------

The floorplan stage counts every DFFHQN as the SDFH that replaces it. At 6 chain cells the tile
holds 7,634 um2 of cells, scan flops and taps, which at 68% needs 11,227 um2 of core. The core is
392 rows by 1,960 sites, 105.84 um square (68.2%), with 1.08 um to the die edge on each side, so
the die is 108.0 um square. At 16 chain cells it had been 467 rows by 2,335 sites (126.09 um,
67.9%), and the plan's estimate of 94.23 um would have been filled to 121% then.

::

    Note: [FLOW-040] 51082 cells, 8571 of them registers, area 6963.8; the clock of 741 ps is
      missed by 94 ps, by an estimate of the layout (wires, clock tree, buffers at the ports)
    core 105.84 x 105.84 um
    cells 52654, flops to be swapped 8571
    cell area with scan flops and taps 7634.4 um2, utilization 68.2%

The synthesis estimate misses the clock in the engine's multipliers and the sums behind them
(``runs/tile_engine_paths.rst``). The routed tile meets it.

Not checked here: the engine's own function, which its unit bench covers.
