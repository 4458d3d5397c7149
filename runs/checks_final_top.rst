Checks beside sign-off on the top of 70abe11
============================================

The top was laid out again at 70abe11 with the reworked power grid and clock tree
(``runs/top_ir.rst``), on the routed tile of 72f4a34. Each check below ran on that top after its
ECO stage (``build/top/13_eco.def``) with the tile's ``build/tile/10_route.def``, by its make target,
one after another on a loaded machine. All of them passed except the target checks, which end OPEN
on rows of ``signoff/pending``.

================== ==================================================================== =========
make target        result                                                               verdict
================== ==================================================================== =========
flat-timing        every mode at SS and FF; func setup +4.7 ps at SS, hold +8.8 ps at   PASS
                   FF; shift setup +177.6 ps at SS
scan-flush-top     32 chains of 2,762 to 2,764 flops, 88,413 scan flops, none off a     PASS
                   chain or on two
scan-final         the 32 chains with the tiles' netlists (537,330 leaf cells): flush,  PASS
                   random load, one capture and unload, 5,649 cycles
xcheck             no control output unknown after reset, on the routed netlist         PASS
mbist-netlist      March C- through the TAP, all good and macro 5 failing at 0x9c        PASS
mbist-final        12 runs, without delays and with the layout's SDF at SS and FF: all  PASS
                   good, and stuck bits in macros 1 (0x00), 3 (0x47) and 6 (0xff)
                   each reported at its own macro and address, no timing check failed
chain-order        88,482 elements written to build/handoff/chain_order.txt             PASS
check-targets-top  52 items; open: clock-pin slew at SS (65.4 ps on 8 of 93,028 pins)   OPEN
                   and candidate port skew at SS (-53.5 ps against a -51.0 ps window)
check-targets-tile open: utilization at the floorplan (69.8% against 68 +- 1) and the   OPEN
                   tile's scan neighbours at FF (+15.0 ps against +12.5 ps)
================== ==================================================================== =========

Against the earlier top (f3e21ac with the ECO of 1c07bd7), flat setup at SS in the functional modes
went from +15.6 to +4.7 ps. The worst path is no longer inside a tile but the candidate store's
select into the head registers of ``u_cand_in``, a 12-stage buffer tree. The clock-pin slew at TT
went from 77.0 ps (15 pins over 60 ps) to 59.5 ps, and at SS from 95.3 ps on 1,457 pins to 65.4 ps
on 8 pins, which are inputs of the tree's upper buffers, no longer the lockup latches. The AXI
registers' skew now lies inside its window at every corner.

Not run here: ``make handoff``, and the bad-input runs of each check, which CI runs.
