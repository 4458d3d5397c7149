Top: write queue, MBIST status under the core reset, scan_en in capture
=======================================================================

Four changes to a design that was laid out and signed off went in together, so that both levels
were laid out once more: a write queue in front of the event buffer's port, the TAP's done flag
cleared by the core reset, capture with ``scan_en`` free at both levels, and flat timing's open
items keyed to their endpoints. The tile was rebuilt from its route stage at a16fe65 in
``/var/cache/roseburg/buildB`` and its files are unchanged since. The top was laid out at 495ece2,
its ECO stage ran again at a7ed834, and its sign-off and the project's checks ran at f8ef808, all in
``/var/cache/roseburg/buildF``. The project's checks on the routed top before its ECO stage, which
is the layout that CI's flow reaches, ran in ``/var/cache/roseburg/buildC``.

Write queue
-----------

At 16 cells a tile, five events in which every track is refitted in every sweep and survives ran
1,084 cycles apart against 1,080. Each of the previous event's 128 survivor reads took the port
ahead of a candidate write and stopped the load for a cycle. A queue of 15 records now takes the
writes that meet a survivor read and writes them in the cycles that no survivor read takes
(``doc/plan.rst``, Event buffer and Throughput). Deferring the survivor reads instead was judged
and dropped: the previous event's last survivor would leave about N + S cycles after its drain
starts instead of about P + 9, about 108 cycles more latency, over the 1,100 of the requirements.

============================================ ============== =============
bench run (cycles)                           before         after
============================================ ============== =============
throughput at 16, full back to back          1,084, FAIL    1,068
throughput at 16, latency                    982            981
intervals at 16, pathological                1,082          1,067
workload at 16, interval and latency         803, 764       787, 763
workload at 6, interval and latency          411, 411       394, 426
============================================ ============== =============

The queue holds 8,336 more registers. The top synthesizes to 71,058 cells (37,823 before, against
sign-off's bar of 1.5 times 52,000) and 83,910 um2 with the tiles and SRAMs, and places 112,284
cells without taps after its ECO stage (73,362 before).

MBIST status under the core reset
---------------------------------

A core reset 0.5 to 39.5 ns ahead of a Capture-DR of MBIST_STATUS after a failing march read
"done, every macro passed": the synchronized done flag stayed high for two TCK edges after the
result cleared. The core reset now clears the done synchronizer as well. The bench run
``reset_status`` sweeps ``rst_n`` in 3 ns steps around the capture edge with the start level high
and low, and failed before the change with ``MBIST_STATUS 0000000000000000001 with rst_n 29.00 ns
before its capture ... expected the held 003fc00000000000103 or 0``. After it, every capture reads
the held result or all 0 (1 held and 17 zero at each level).

The bench has no delays, so a capture edge that falls within a few ps of the clear is not covered,
and the reading rests on the clear reaching the synchronizer before the clk edge that clears the
result. A run that starts when ``scan_mode`` falls with the start level high clears the result two
TCK edges before the flag falls. The TAP cannot capture in that time, since the instruction scan
from an MBIST_CTRL update to the next capture is longer, but no test shows it.

scan_en in capture
------------------

Every mode held ``scan_en`` by case analysis, so its path from the pin to the scan flops had no
check. Capture now leaves it free at both levels with its 40% budget, the tile's views carry its
checks, the route stage repairs its hold with it free and the top's ECO stage does so again on
sign-off's parasitics. On the tile, capture's hold from ``scan_en`` read -35.7 ps at SS and -25.6 ps
at FF on one scan flop of the latest leaf before, and passes after (the worst hold in capture +14.9
ps at FF), with 37 buffers on the tree and 57,974 cells (57,948 before). On the top, flat timing
reads capture's hold at +3.0 ps at FF.

Layouts
-------

=================================== =================== ===================================
stage                               tile (a16fe65)      top (495ece2, ECO a7ed834)
=================================== =================== ===================================
route, by the tables                +26.4 / +14.9 ps    -17.0 / +7.3 ps, 111,891 cells
ECO                                 none                +1.2 / +7.4 ps, 112,284 cells
router violations                   0                   0
=================================== =================== ===================================

The routed top misses setup on its candidate inputs: their port registers hang on the top's
shallow tree, the queue's registers moved the clock's mean arrival from which the budget counts,
and the inputs carry five hold buffers each for FF. The ECO stage's candidate step made 513 of the
515 inputs' hold buffers LVT or took them out, to a setup floor of 26 ps in its own reading. At
495ece2 the step followed an input's buffers only to the first gate, so the three control inputs,
which pass the port register's reset gate, were left as they were and flat timing read them -10.4
ps at SS (``u_cand_in.port_eop``). a7ed834 follows the path through that gate, and the step then
read ``cand_eop`` from +4.3 to +28.8 ps. The signal slew step found no driver to upsize on this
top.

The first GDS of the ECO stage was written from the routed DEF, since one make call built the ECO
database and the GDS and fixed the final layout when it started; sign-off's lvs group failed on it
(76,329 wires and 16,288 cells apart) and that run was stopped. The GDS was written again from the
ECO DEF in a make call of its own. The ECO stage read sign-off's parasitics of the routed top
(the three SPEF files of a run of its parasitics group, whose timing of every mode was stopped
once they were written).

Sign-off
--------

The tile of a16fe65 passed sign-off whole at 495ece2: ``SIGNOFF PASS tile: 26 passed``, setup
+28.9 ps, hold +15.4 ps, IR drop 0.52% at 32.1 mW (``runs/signoff/tile_495ece2.txt``). Its bench
group took 37 minutes, nearly all of it in the simulator's build of the top's bench, against about
15 before the write queue.

Sign-off's mutant group cannot build the top's bench. The netlist that it writes for mutation holds
the write queue's select mask as one line of 109,429 characters (``assign _000251_ = ~ {
_063460_[15], ...``), and its simulator stops with "Too many preprocessor tokens on a line
(>40000)". The RTL builds and passes the same bench in sign-off's bench group. The row
``top:mutants`` holds it open with a ``tool:`` reason, and ``make queue-mutants`` stands in: four
hand-made mutants of the queue, each of which the throughput run at 6 cells fails on the survivors
of ``full_back_to_back`` (beat 48 of the second event), while an edit that keeps the function
passes, so that ``make queue-mutants-broken`` fails as it must.

Sign-off's whole run of the top of a7ed834, started at f8ef808 with 11 jobs, had not ended after
3.5 hours, when the session that ran it closed; it was in its constraint audits. Every group that
had ended passed but two (``runs/signoff/top_a7ed834_partial.txt``): mutants, as above, and slack,
118 of 120 items::

    fail hold/shift/FF: -0.002379 ns (at least 0), rst_n to u_axi_slave.write_data_held$_SDFFE_PP0P_/D
    fail hold/capture/FF: -0.002379 ns (at least 0), rst_n to u_axi_slave.write_data_held$_SDFFE_PP0P_/D

In the test modes ``rst_n`` reaches the AXI slave's synchronous reset through the scan-mode bypass
with a least input delay of 0 from the clock's mean arrival. Flat timing read hold in shift and
capture at +6.9 ps at FF, and the ECO stage's reset step buffers only the reset synchroniser's
stages. The row ``top:slack:hold/*/FF`` holds it open. A hold buffer ahead of that register in the
ECO stage was not tried. A first whole run on the ECO stage of 495ece2 was stopped once its lvs
group had failed on the GDS written from the routed DEF.

The project's checks on the final top of a7ed834 at f8ef808: scan flush, final-netlist scan, the
four-state reset check, both MBIST runs and the chain order pass, flat timing passes, and the target
check ends OPEN on the rows of the candidate window, the AXI registers' skew and one clock pin.
On CI's routed top before its ECO stage the route check, flat timing and the target check end
OPEN on their rows (``/var/cache/roseburg/buildC``).

Reset hold in the test modes
----------------------------

In shift and capture ``rst_n`` reaches the AXI slave's synchronous resets through the scan-mode
bypass, from a least input delay of 0 after the clock's mean arrival. Sign-off's timing of the top
of a7ed834 read the hold of ``u_axi_slave.write_data_held`` from ``rst_n`` at -2.4 ps at FF (+12.1
ps at TT, +35.8 ps at SS); the next endpoint from ``rst_n`` kept +18.6 ps at FF, and setup from
``rst_n`` kept +465.9 ps or more at SS in every mode. The register hangs on the AXI clock gate's
branch, which sign-off read 63 ps after the reference register that the port budget counts from.
Flat timing had read that hold at +6.9 ps.

The reset step of the ECO stage (``flow/top/eco_reset_hold.tcl``) now also walks from ``rst_n``
through its input buffers to the first net with other loads, keeps the load pins there whose
fan-out reaches that register (one AND5 input of the AXI slave's reset logic), and puts two BUFx2
ahead of each. The ECO stage ran again from the routed top of 495ece2 at e1b8646, on the same
parasitics of sign-off, with four threads as before:

=================================== ===================================
top, ECO stage                      e1b8646
=================================== ===================================
setup / hold, the stage's reading   +1.2 / +7.4 ps
router violations                   0
cells                               112,286 (two more than at a7ed834)
flat timing, setup at SS            +11.2 ps (every mode)
flat timing, hold at FF             +3.2 ps in func, mbist and tap (the output ``cand_credit``),
                                    +7.4 ps in shift and capture
=================================== ===================================

The project's checks on it, at e1b8646 in ``/var/cache/roseburg/buildF``: the route check, flat
timing, the scan flush, final-netlist scan, the four-state reset check, both MBIST runs and the
chain order pass; the target check ends OPEN on the rows of the candidate window (-61.4 against
-59.1 ps at SS, 24 of 516 ends), the AXI registers' skew and one clock pin, with the last two at the
figures of a7ed834.

Sign-off of e1b8646
-------------------

Sign-off's whole run of the top of e1b8646 ran in ``/var/cache/roseburg/buildF`` with 12 jobs
(``make signoff-run-top``), from a worktree that held e1b8646's files with the slack row already
taken out of ``signoff/pending``, from 06:46 to 13:10. It ended
``SIGNOFF OPEN top (not signed off): 27 passed; open: mutants`` (``runs/signoff/top_e1b8646.txt``).

* slack: 120 of 120. Hold of ``rst_n`` into ``u_axi_slave.write_data_held`` at FF in shift and
  capture +20.8 ps (-2.4 ps on the top of a7ed834); the worst hold of the top +7.3 ps at FF and its
  worst setup +23.6 ps at SS.
* ir: VDD 1.37% (9.6 mV, at the spine's west edge) and VSS 1.28% (9.0 mV, in the spine) against
  1.6%, at 376.8 mW on the workload, the tiles counted at 32.12 mW each.
* mutants: the same error as at f8ef808, so the ``tool:`` row ``top:mutants`` stays.
* lock: not applicable, since the run's folder has no lock beside it; ``signoff lock`` in the
  repository at e1b8646 reads LOCK PASS.

The run took 6.4 hours. Its timing group ran the fifteen modes and corners one after another
(7 to 15 minutes each) and then audited the constraints of each mode at SS (about 28 minutes each),
one at a time; the drop analysis of each rail ran between those audits (VDD from 11:10 to 11:16,
VSS from 12:16 to 12:21). A hand-off run of the same top,
beside it, took most of two hours in the parasitics group for the same reason.

Targets of the final top
------------------------

The target check on the final top of e1b8646 missed three targets that the top of df9cb52 had met,
and each had had one attempt. The write queue's registers deepened the spine's tree, and the ECO
steps that had closed them fell short. Each was traced on that top with sign-off's parasitics, and
the ECO stage ran again from the routed top of 495ece2 at b7e554d, on the same parasitics and with
four threads as before.

Clock-pin slew. The clock step's copy of a slow net's driver takes the loads that are not slow, so
that the slow branch has the driver to itself. On ``clknet_1_0__f__023158_`` of the AXI branch it
left four leaf buffers on the driver, 34 to 103 um away, and the leaf 87 um away
(``clkbuf_leaf_13__023158_``, which clocks one register, ``u_axi_slave.reg_read_address[11]``)
read 60.6 ps at SS. A slow load farther than 80 um from its driver now gets a copy of its own: the
leaves 87 and 103 um away on that net, and one leaf 93 um away on ``clknet_7_0__f_clk``.

Candidate window. The candidate step trims the inputs' hold buffers to a setup floor in its own
reading, and a ps of floor gives about a ps of margin. The floor of 26 ps left the class's least
setup margin at 59.1 ps against port registers captured 61.4 ps early. The floor is now 32 ps, and
the step trims 515 inputs, two more than before.

AXI registers. The read data registers hang on the branch behind ``u_axi_clock_gate`` and are
captured at FF about 50 ps after the ``u_regs`` counters that feed them, while the class's least
hold margin is 37.3 ps (``u_regs.cfg_layer_err[129]`` into ``u_refit_arbiter.spine_data[321]``).
That margin is the path's own and does not move with the clocks. The branch's registers launched
into clk registers at most 7.7 ps late, so the branch had room to come 13 to 29 ps earlier at FF.
The tree stage hangs the gate on the clk tree through a buffer of its own
(``u_axi_clock_gate.u_cell_clock_buffer``), chosen on placement estimates. Its input now moves one
level up, to the input net of the driver that it stands beside (``clknet_6_6_0_clk`` to
``clknet_5_2_0_clk``, 12.1 ps earlier at FF in the step's reading), and the gate takes SLVT before
LVT (5.0 ps more). With the level move and an LVT gate, ``u_axi_slave.accepting``, fed by the
reset synchronizer, was still captured 38.3 ps late against 37.1 ps. Larger sizes of the gate's
clock buffer read from 0.2 ps faster to 5.6 ps slower at FF in the step, so the buffer stays
BUFx6f.

=================================== ========================= =========================
final top                           e1b8646                   b7e554d
=================================== ========================= =========================
ECO stage, setup / hold             +1.2 / +7.4 ps            +1.2 / +3.9 ps
router violations, cells            0, 112,286                0, 112,283
clock-pin slew, SS / TT / FF        60.6 / 56.5 / 55.7 ps     58.1 / 48.0 / 47.2 ps
candidate window, SS                -61.4 against -59.1 ps    -61.1 against -64.8 ps
AXI registers, SS                   +81.6 against +80.7 ps    +64.1 against +80.3 ps
AXI registers, TT                   +57.8 against +53.8 ps    +38.9 against +53.6 ps
AXI registers, FF                   +50.1 against +37.3 ps    +36.6 against +37.1 ps
target check                        OPEN, three targets       PASS
flat timing, setup at SS            +11.2 ps                  +17.4 ps
flat timing, hold at FF             +3.2 ps (func)            +7.4 ps (every mode)
=================================== ========================= =========================

The AXI class at FF keeps 0.5 ps, at ``u_axi_slave.accepting``; the branch's registers now launch
into clk registers at most 14.4 ps late there.

The project's checks on this top, at b7e554d in ``/var/cache/roseburg/buildF``: the route check,
the scan flush, final-netlist scan, the four-state reset check, both MBIST runs, the chain order,
flat timing and the target check pass.

Sign-off of b7e554d
-------------------

A whole run of the top takes over six hours, since its timing group times the fifteen modes and
corners and then audits each mode's constraints one after another. Sign-off of the top of b7e554d
therefore ran as runs with ``--only`` side by side, each in a folder of its own under
``/var/cache/roseburg/buildF/signoff``, from a worktree at b7e554d, while the tile ran whole beside
them (``runs/signoff/top_b7e554d.txt``, ``runs/signoff/tile_d749c66.txt``):

=================================================================== ====== =========================
groups (``--only``)                                                 folder verdict
=================================================================== ====== =========================
parasitics, corners, slack, clocks, electrical                      timing 5 passed
sdc, constrained, exceptions                                        audit  3 passed
lock, design, bench, coverage, mutants, rtl, crossings              rtl    6 passed, mutants open
size, structure, equiv, gatesim, frozen, placement, macros, grid,   layout 12 passed
routing, antenna, power, ir, drc, lvs, rebuilt
levels, goals, record, faults                                       levels levels passed, 2 errors
bench, size, goals, record                                          goals  3 passed, goals error
bench, placement, goals, record                                     goals2 4 passed
=================================================================== ====== =========================

Each run ends ``SIGNOFF PARTIAL``, or ``SIGNOFF FAIL`` where goals or record lacked figures. Goals
compare figures of the bench and placement groups, and record needs some figure, so both ended in
error in the levels run, which measured none, and goals again beside bench and size, which do not
measure the die area; the last run passed both. Together the runs hold every check of the top's
configuration: 29 passed, none failed, mutants open, and frozen, antenna, rebuilt and faults not
applicable. Mutants stays open on its ``tool:`` row with the same error in the simulator's build of
the mutated netlist. The timing and audit runs each timed every mode before the audits, and each
took 2.8 hours beside the others.

* slack: 120 of 120. Worst setup +24.2 ps at SS in func (``u_event_buffer.u_sram_0.address_q[0]``),
  worst hold +6.5 ps at FF in func (``u_cand_in.port_data[123]``), where the top of e1b8646 read
  +23.6 and +7.3 ps.
* ir: VDD 1.30% (9.1 mV) and VSS 1.20% (8.4 mV) against 1.6%, both at the spine's west edge, at
  119.9 mW of the top's own on the workload, 376.9 mW with the tiles at 32.12 mW each.
* drc, lvs, routing: pass, no router violation.
* lock: pass.

``runs/signoff.csv`` keeps the top's figures of the whole run of e1b8646, since none of these runs
recorded its figures.

The tile of a16fe65 passed sign-off whole again: ``SIGNOFF PASS tile: 27 passed``, setup +28.9 ps,
hold +15.4 ps, IR drop 0.52% at 32.1 mW, the same figures as at 495ece2, and its lock group now
passes too.
