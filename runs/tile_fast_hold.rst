Tile: hold repaired at the fast corner
======================================

The sign-off timing of the routed tile (``signoff run signoff/tile.toml --only timing``, RTL of
18f8785) passed every check in the three modes at SS, TT and FF, but with 1.2 ps of hold at the fast
corner. The flow had repaired hold at the slow corner alone, where it read 12.7 ps, so the fast
corner kept whatever the slow one's margin left it. Flat timing across the levels reads hold inside
a block a few ps worse than the block alone, which 1.2 ps would not cover.

The flow now times SS and FF together in every stage (``flow_corners`` in the tile's settings,
read by ``flow/common/open.tcl``), so the repairs after the clock tree and after routing keep the
10 ps hold margin at both corners. Views are still written one corner a session.

================================ ==================== ====================
sign-off, --only timing          SS repair (18f8785)  SS and FF (4489ae2)
================================ ==================== ====================
setup slack, func SS             12.0 ps              9.8 ps
hold slack, FF                   1.2 ps               12.3 ps
hold slack, SS                   13.7 ps              26.3 ps
clock skew                       9.8 ps               17.0 ps
clock slew at the registers      42.2 ps              49.0 ps
port skew                        4.6 ps               9.5 ps
routed cells, utilization        57,716, 75%          60,064, 76%
================================ ==================== ====================

::

    PASS  slack        45 of 45 items passed, 377 s
    PASS  clocks       15 of 15 items passed, 1514 s
    figures: period_ns=0.7407 setup_slack_ns=0.009816 hold_slack_ns=0.012283 timed_endpoints=52197

The two columns differ in RTL too: the engine changed between the runs, and its placement still
misses the target there (-72.1 ps), so part of the setup difference is the RTL's. The routed netlist
of the second run was proved equivalent to the RTL it was synthesized from.

The layout group of sign-off (``--only layout``) passed on the second run: placement, grid and
routing clean with no router violation, 32.2 mW on the workload at the typical corner, and a static
drop of 0.61% (4.3 mV), against the tile's share of 0.8%, with each rail fed over its 20 strap pins
on M6. The decks group (``--only decks``) passed too: LVS, which on ASAP7 traces the GDS's metal
and vias to the cells' pins without extracting devices, and DRC on 36 of the die's 121 windows,
with 16,779 markers in 11 rules that stock blocks break as well, which are not judged. Not run on it:
the function and logic groups (bench, gate simulation, coverage, mutants, equivalence, structure,
crossings), which the project runs at the top level's bench.
