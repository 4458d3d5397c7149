Tile: SLVT held under its limit after the clock tree
====================================================

With six chain cells a tile and the engine of commit 18f8785, the repair after the clock tree
closed setup by swapping cells to SLVT wherever that gained a little. It left SLVT on 33.0% of the
cells, over the specification's 28%, and routing kept it there (32.8%). Barring SLVT from that
repair kept the share at 8.8% but left -48.8 ps, and a repair without threshold swaps left -47.1 ps,
so the engine's paths need some SLVT.

The clock tree stage now ends with a cap (``flow/common/vt_cap.tcl``, ``slvt_cap`` 27 in the tile's
settings). Once the repair has run, the SLVT cells with the most setup slack go back to their LVT
twin, which has the same size, until the share is at the cap, and a second repair that may not use
SLVT mends what that costs. The routing stage adds no SLVT cell.

============================= ============== ================ ===============
clock tree stage              repair alone   SLVT barred      cap at 27%
============================= ============== ================ ===============
WNS ps                        3.5            -48.8            14.3
SLVT share                    33.0%          8.8%             22.4%
============================= ============== ================ ===============

These three ran on the same placement. The whole flow with the cap, on the RTL of 18f8785:

::

    SLVT on 17963 of 57338 cells (31.3%), cap 27%: 2482 go back to LVT
    clock tree: setup WNS 1.5 ps, TNS 0.0 ps, hold WNS 10.0 ps, SLVT 20.6%
    routed:     setup WNS 9.6 ps, TNS 0.0 ps, hold WNS 12.7 ps, SLVT 20.5%, 0 router violations

The routed netlist was proved equivalent to the RTL that the synthesis read, with scan held off.
The placement itself missed its target (-84.7 ps, synthesis estimate -155 ps), all in the engine,
whose paths went to its owner again.
