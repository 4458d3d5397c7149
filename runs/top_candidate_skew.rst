Top: clock of the candidate port registers
==========================================

The target check reads the candidate port class flat, with the tiles' netlists in place. Its inputs
count from the register nearest the mean clock arrival of every register, and the tiles' registers make
up most of that mean, so the reference is a tile register (``u_tile_3/u_kalman.first_codes[1][7]`` at
SS). The port registers hang on the top's shallow tree. On the final top of 3e61357 they sit near the
top's own mean (301.9 ps at SS), about 11 ps before that tile register, and with the 5% derates on the
paths that the two clocks do not share, the class read -55.9 ps at SS against its window of -51.0 ps
(``top-skew-candidate-ports-ss``). This fourth try makes their clock later in the top's ECO stage. It is
on the branch ``next/top-cand-skew``, and the runs are in ``/var/cache/roseburg/buildC`` and sign-off's
in ``/var/cache/roseburg/soC_1``.

Where the class is early
------------------------

The 516 ends of the class are the 515 candidate inputs and ``cand_credit``. Their registers hang on 12
leaf nets, read from ``verify/top/clock_func_*.rpt`` of 3e61357 (worst setup skew at SS, worst hold
skew at FF, in ps):

====================== ============== ================ ========== ============
leaf                   port registers other loads      SS early   FF late
====================== ============== ================ ========== ============
``clknet_leaf_15_clk`` 49             none             -51.9      +24.2
``clknet_leaf_17_clk`` 12             37 chain head    -55.9      +20.4
``clknet_leaf_28_clk`` 45             1 chain head     -54.0      +27.9
``clknet_leaf_30_clk`` 52             none             -52.9      +22.0
``clknet_leaf_32_clk`` 53             none             -51.9      +23.8
``clknet_leaf_59_clk`` 27             29 input store   -48.6      +27.6
``clknet_leaf_61_clk`` 53             none             -52.2      +23.0
``clknet_leaf_64_clk`` 50             1 input store    -52.4      +22.4
``clknet_leaf_70_clk`` 51             none             -51.6      +23.8
``clknet_leaf_74_clk`` 52             none             -50.4      +25.4
``clknet_leaf_75_clk`` 21             33 input store   -49.2      +27.6
``clknet_leaf_76_clk`` 51             none             -48.8      +25.8
====================== ============== ================ ========== ============

Eight leaves were beyond the window, the worst by 4.9 ps (``port_sop``, ``port_valid`` and the top data
bits on leaf 17). The window itself comes from ``port_data[162]`` on leaf 59, whose margin at zero skew
is 51.0 ps. Its late side at FF is the hold margin of ``port_data[61]``, 40.8 ps, so a leaf can take
13 to 20 ps more clock at FF. The SS side needs 5 to 10 ps.

A buffer is too much for that. One BUFx10 or BUFx24 behind a leaf driver moved its registers 14 to 22 ps
at SS and 11 to 17 ps at FF, which leaves 59 and 75 cannot take at FF. The driver's own Vt is the finer
step. Its pins and place stay, its wires too, and it costs about twice as much at SS as at FF:

=========================== ============= ============= ============
driver                      SS, early     FF, late      slew at SS
=========================== ============= ============= ============
SLVT to LVT                 +5.5 to +7.1  +2.4 to +3.5  38 to 50 ps
SLVT to RVT                 +14 to +19    +6.6 to +9.4  44 to 59 ps
=========================== ============= ============= ============

(on 13_eco of 3e61357 with sign-off's parasitics, ``buildC/probe/vt.tcl`` and ``shift.tcl``)

The change
----------

``flow/top/eco_port_clock.tcl`` runs in the top's ECO stage after its timing repair (``FLOW_ECO_LATE``,
a new hook in ``flow/common/eco.tcl``). With SS and FF loaded on sign-off's parasitics, it reads the mean
of ``clk`` at each corner and takes the leaves one at a time. A leaf whose earliest port register at SS
is more than 14 ps before the mean gets the first of these moves that brings it within 14 ps while its
latest at FF stays under 35 ps after the mean and its slew under the tree's 55 ps: the driver to LVT, to
RVT, or a buffer for the port registers alone. A move that fails is taken back. The ECO log reads::

    candidate port registers: 12 leaves, clk mean 300.7 ps at SS and 200.0 ps at FF
      clknet_leaf_17_clk BUFx16f_ASAP7_75t_L: SS 279.6 to 285.2 ps, FF 218.4 to 220.7 ps, slew 38.3 ps
      clknet_leaf_17_clk BUFx16f_ASAP7_75t_R: SS 279.6 to 294.1 ps, FF 218.4 to 225.1 ps, slew 44.0 ps
      clknet_leaf_28_clk BUFx10_ASAP7_75t_L: SS 281.6 to 288.5 ps, FF 220.6 to 224.0 ps, slew 44.5 ps
      ...
    candidate port registers: 12 leaves made later, floor 286.7 ps at SS, ceiling 235.0 ps at FF

Eleven drivers went to LVT and the one of leaf 17 to RVT. The driver takes its other loads along, the 37
chain head registers of leaf 17 and the 62 input store registers of leaves 59 and 75 among them. Before
the change their paths had at least 76 ps of slack at SS by the tables. No cell was added and no net
routed again beyond those of the repair, which did the same as before (302 hold ends, 223 cells resized,
63 hold buffers, 131 cells added, 4,636 nets routed again).

Results
-------

On a copy of the top of 3e61357: its route stage as built, sign-off's parasitics of that, and the ECO
stage run again with the change (ECO in ``buildC/top``, checks in ``buildC/verify``, sign-off in
``soC_1``):

================================================ ========================== ==========================
item                                             3e61357                    with the change
================================================ ========================== ==========================
candidate port skew, SS                          -55.9 to +43.3 against     -47.1 to +52.3 against
                                                 -51.0 to +95.3, open       -51.6 to +95.9, pass
candidate port skew, TT                          -43.8 to +32.7 against     -39.2 to +37.9 against
                                                 -116.9 to +61.9            -117.0 to +61.2
candidate port skew, FF                          -38.2 to +27.9 against     -35.6 to +30.3 against
                                                 -149.0 to +40.8            -149.0 to +40.7
target check                                     OPEN on this item          TARGETS PASS
sign-off clocks check                            pass, 49 of 49             pass, 49 of 49
port registers from the mean, SS, limit 37.0     13.0 (``u_surv_out``)      15.8 (``port_data[453]``)
sign-off setup / hold (slack group)              +14.7 / +2.8               +20.5 / +2.7
sign-off hold in func at FF                      +8.4 (``cand_data[61]``)   +4.6 (``cand_data[506]``)
flat timing, func SS setup / FF hold             +2.4 / +8.8                +8.9 / +8.8
ECO stage's report, setup / hold                 +21.2 / +7.1               +27.9 / +3.5
cells, taps left out                             75,068                     75,068
router violations                                0                          0
================================================ ========================== ==========================

The before column's sign-off figures are those of the whole sign-off run of 3e61357, which passed, and
of ``soB_5`` on the same ECO, which read the same. Sign-off's setup is still on ``cand_data[162]`` at
SS, and its hold on the removal of ``u_reset_sync.first_stage`` in shift and capture at FF, whose input
budget moved 0.1 ps with the mean. Every other class read as before within 1 ps, and the clock-pin slew
in every mode as before (57.5 ps at SS on the tile's own ``scan_lockup_0/CLK``).

The candidate inputs gained setup and lost hold by the change. The ECO stage's report, which reads by
the tables as sign-off does, now has its least hold at FF on ``cand_data[351]``, 3.5 ps, and on the
inputs of leaf 17 (``cand_data[504]``, 3.6 ps). Its least setup is still ``cand_data[162]``, 6.7 ps
better.

Attempt that failed
-------------------

The first build (``buildC/attempt4a``, ``buildC/verify_4a``) made the leaves later before the timing
repair, with a buffer of their own for the port registers on the mixed leaves 17, 59 and 75. The leaves
moved as planned (-47.0 ps at SS), but the repair then saw 483 hold ends at FF against 302, resized 447
cells and added 125 hold buffers on the candidate inputs. Their data paths grew by a median of 4 ps at
FF and 10 ps at SS, so the window closed to -41.4 ps and 438 ends fell outside it. Flat timing read -1.8
ps in func at SS (``port_data[286]``). With the step after the repair, the buffer of 13 ps at FF on leaf
17 would have left its inputs about 3 ps short of hold, so every leaf now tries its driver first.

Not done, not checked
---------------------

* Only sign-off's clocks and slack were run (``--only clocks,slack``). No whole run, and no drc, ir,
  power or electrical check was made on the copy.
* The floor and the ceiling are in the top's own terms. The link to the target check's reference, a tile
  register about 11 ps after the top's mean at SS, was read from these two layouts and is not computed
  by the stage. A new tile or tree can move it.
* Nothing after the step repairs timing. The hold at FF that the inputs lose is judged by sign-off
  alone.
* The change is not in main's layout. The pending row stays until a release is built with it.
* The target check's scan chains were taken from the scan flush of 3e61357. The change swaps 12 clock
  buffers and adds no cell.
