Targets of the routed tile and the placed top
=============================================

``make check-targets-tile`` and ``make check-targets-top`` (``scripts/check_targets.py``) read the
final DEF of a level, the chains that its scan flush traced, and the clock latency and skew that
``verify/clock_report.tcl`` reads from sign-off's netlist and parasitics at SS and FF. The tile
was read from ``build/tile/9_route.def``, with the parasitics of the sign-off timing run on that
database. The top was read from ``build/top/10_scan_repair.def``, placed, with no clock tree.

========================== ================================ ========================== =======
item                       measured                         target                     result
========================== ================================ ========================== =======
tile utilization           76.0% (8,509 of 11,202 um2)      68% +- 8                   pass
SLVT share, tile           19.8% of 60,064 cells            at most 28%                pass
tile chains                2,151 to 2,152 (0.05%)           within 2%                  pass
tile lockup latches        4 of 4 crossings                 every crossing             pass
tile clock skew, SS        44.8 ps                          30 ps (flow setting)       FAIL
tile clock skew, FF        29.7 ps                          30 ps (flow setting)       pass
tile insertion, SS / FF    137.7 to 182.5 / 89.7 to 119.4   none given                 reported
tile channels (top)        10.044 um, all six               at most 12 um              pass
SLVT share, top            15.7% own, 19.4% with 8 tiles    at most 28%                pass
top chains                 2,547 to 2,549 (0.08%)           within 2%                  pass
top lockup latches         64 of 317 crossings              every crossing             FAIL
top clock skew             not run, top not routed          30 ps (flow setting)       FAIL
clock-path slew            no limit in the SDC              measured where set         n/a
========================== ================================ ========================== =======

The top's chains pass between ``clk`` flops and flops behind ``u_axi_clock_gate`` 253 times with
no lockup latch, for example ``u_surv_out.beat_entry[0][37]`` to ``u_axi_slave.reg_write_data[18]``.
The plan asks for a latch at each such place, so the top's stitch must add them or keep the two
domains in separate segments. The tile's skew at SS is over the tree builder's setting of 30 ps.

The check was seen to fail on bad inputs: a cell LEF left out ("cannot run: no LEF size") and a
chain summary with one exit latch removed ("lockup latches 3 of 4 crossings, FAIL"). The top's
utilization is not judged, and its clock figures wait for its routing and sign-off run.
