Bench cases, the scan setup exception and the mutant score
===========================================================

The top's bench caught 24 of 30 drawn mutants, under the bar of 26. Two commits raise it to 27 of
30. The first (a5bd925) adds the generated case ``refits_by_tile``, in whose event k only the
tracks of tile k take hits of each other, so that tile k alone refits in the load pass and receives
its records back to back. It also reworks the pairs of ``layer_constants`` so that both tracks of a
pair take hits of each other and every tile refits in the load pass with each layer removed first.
All three case folders were written again by the generator and match the committed files, and the
model's own tests pass (18 of 18). The second (0e5a065) makes the main bench stand for the scan setup
exception of the top's constraints, as described below. The pending row ``top:mutants`` was removed
in f1089d3.

The survivors that had no test (top 0 and 27, control 90 and 101 at the top, 17 at the tile) are out
of reach of any bench as far as we can tell: each changes a register whose other value cannot reach
an output of the top once a reset has acted. For top 27 an induction over one step of the top now
proves it (``make mutant-proofs``, section Proofs). The proofs tried on 0, 90 and 101 did not
succeed and none was tried on 17, so these four stay survivors with those reasons. Top 1 needs 16.7
million counts, which only the counters' unit bench reaches. The bench is unchanged, and so are
sign-off's scores (27 of 30 at the top, 29 of 30 at the tile) and CI's run time.

Bench
-----

All twelve runs pass at both levels in sign-off's ``design`` and ``bench`` groups, and all 24 runs
of ``bench-6`` and ``bench-18`` pass in the four-state simulator. Simulation time is the sum of the
twelve runs' wall times as sign-off reports it (``rtl_simulation_s``). Both figures were taken while
mutant runs were loading the machine, and they vary by a few seconds from run to run.

======== ======= ============= ==============
commit   level   runs          simulation (s)
======== ======= ============= ==============
a5bd925  top     12 pass       37.2
a5bd925  tile    12 pass       32.8
0e5a065  top     12 pass       36.9
0e5a065  tile    12 pass       28.9
======== ======= ============= ==============

The margin to the 40 s limit is small. At 0e5a065 the top's ``reset_phase`` and ``tap`` runs take
12.7 s and 8.4 s of it.

Scan setup exception
--------------------

The top's port constraints take setup from ``scan_in`` and into each tile's chain entry off the
functional modes (func, mbist, tap). The bench now holds the assertion
``a_scan_off_in_functional_runs`` (tb/dr_tb.sv, line 127 at 0e5a065), which requires ``scan_en``
and ``scan_mode`` to be low at every clock edge of every run. The only exception is the tap run's
check that ``scan_mode`` holds back an MBIST start, which raises ``scan_mode`` on purpose inside
``scan_window``. ``scan_in`` takes new data on every edge of every run from a generator of its own
(xorshift), so the bench's other random draws and all of its figures are unchanged, and the run
fails if a bit of ``scan_in`` never rose and fell. Because every survivor beat and counter is still
compared with the model bit for bit, the chains' input has no effect outside scan.

The bad input is the plusarg ``+scan_en_pulse=N``, which raises ``scan_en`` for the single cycle N
and which no run of sign-off or CI sets. On the workload run with ``+scan_en_pulse=2000`` the
assertion fired once, at cycle 2000 (1481 ns), in both simulators on the bench of 0e5a065.
Sign-off's simulator stops at the first failure, and gives the line of the assertion's action::

   [1481000] %Error: dr_tb.sv:130: Assertion failed in dr_tb.a_scan_off_in_functional_runs:
   scan_en 1, scan_mode 0 in a functional run, where setup from scan_in is not timed

With the stop turned off, and in the four-state simulator, the run went on to compare its 379
survivor beats and its counters without a difference, and ended with ``BENCH FAIL``. ``bench-6`` and
``bench-18`` now also fail on any ``ERROR`` line of the simulator, because the four-state simulator
prints a failed assertion and goes on. Before this change a failed run left a verdict file behind,
and make did not run it again.

Mutants
-------

The draw depends on the RTL alone, which is the same at every commit below.

======== ======= ============ =============== ==========================================
commit   level   all          control         survivors
======== ======= ============ =============== ==========================================
72f4a34  top     24 of 30     18 of 20        0, 1, 24, 26, 27, 28; control 90, 101
a5bd925  top     27 of 30     18 of 20        0, 1, 27; control 90, 101
0e5a065  top     27 of 30     18 of 20        0, 1, 27; control 90, 101
0e5a065  tile    29 of 30     20 of 20        17
2b3e654  top     27 of 30     18 of 20        0, 1, 27; control 90, 101
2b3e654  tile    29 of 30     20 of 20        17
3e61357  top     27 of 30     18 of 20        0, 1, 27; control 90, 101
3e61357  tile    29 of 30     20 of 20        17
b908dd9  top     27 of 30     18 of 20        0, 1, 27; control 90, 101
b908dd9  tile    29 of 30     20 of 20        17
======== ======= ============ =============== ==========================================

The rows of 2b3e654 come from sign-off's mutants group alone, ``signoff run signoff/top.toml --only
mutants`` into ``/var/cache/roseburg/so_mut_top`` (1,224 s) and the same with ``signoff/tile.toml``
into ``/var/cache/roseburg/so_mut_tile`` (308 s). Both passed. Of the top's 27, one (a hang) is
counted as caught. At the tile, mutants 19, 25 and 91 were proved equivalent and replaced. Each run
has a row in ``runs.csv`` with the stage ``mutants``, whose figure columns stay empty because they
are those of a layout run. The rows of 3e61357 are the same group run again on two cores, into
``/var/cache/roseburg/buildM/so_mut_top`` (1,953 s) and ``/var/cache/roseburg/buildM/so_mut_tile``
(393 s), with the same draw, verdicts and survivors. The commits after it add the proofs and this
record and leave the RTL, the bench and the configurations as they were. The rows of b908dd9, on
the branch with the proofs, are the group once more into ``so_mut_top_final`` (1,901 s) and
``so_mut_tile_final`` (397 s) of the same folder, again with the same verdicts.

The new cases catch 24 (an address bit of the engine's ``code_original`` memory), 26 (a bit of
``f0_phi_length``) and 28 (a bit of ``f0_w`` in the recoding of w), all in the ``cases`` run. The
survivors that remain:

* 0, ``u_tile_4.u_kalman.f1_two`` inverted (dr_kalman_engine.sv:892). In the mutated netlist the
  inverted output also feeds the register's own hold path, so the register toggles on each of the
  three hold cycles of a frame. The only reads (the determinant and ``f2_two``) come at
  ``step_c[3]``, four cycles after the load, when it again holds the right value. In a
  private build, inverting the register's input in tile 4 fails the ``cases`` run at once. We take
  this mutant to be equivalent in operation, but no proof was run.
* 1, the carry of ``CANDIDATES_OUTSIDE`` into its top byte reads ``byte_full[2][2]`` of
  ``CANDIDATES_DROPPED`` (dr_regs.sv:185). It shows only when one of the two counters has its third
  byte at 0xFF, about 16.7 million counts, which no short run reaches. A unit bench of the counters
  catches it (below).
* 27, kind bit 1 stuck at 1 in the rotate decode of ``u_tile_3.g_cell[2]`` (dr_chain_cell.sv:94).
  It differs only for a valid token of kind 0. Every kind register resets to DRAIN and loads only
  LOAD, ROTATE or DRAIN, so such a token exists only before the first reset, where the bench
  judges nothing. Proved equivalent from every reset state (section Proofs).
* Top control 90 and 101 and tile 17, below. None of them can change an output of the top once a
  reset has acted, so no case or check of the bench can catch them, and they stay listed with
  that reason.

Survivors 90, 101 and 17
~~~~~~~~~~~~~~~~~~~~~~~~

We read each of the three in sign-off's mutated netlist (``mutants/mutated.v`` of the runs above)
and went through the logic that its changed register reaches. Two private runs back the reasoning.
A copy of the bench that may read inside the design (the sign-off bench may not) counted, in its
twelve runs at 2b3e654, the cycles in which each mutant's register takes another value than in the
design. The twelve runs were then repeated on sign-off's own mutant builds, with every output port
written down in every cycle, valid or not, and compared with the same build run without a mutant.
The runs with random resets, stalls and skew (``reset_min``, ``backpressure``, ``reset_core`` and
``skew``) were also compared with four more seeds each, 16 more runs for each mutant. The comparison
does find mutant 93 of the top in the ``cases`` run and mutant 15 of the tile in the ``intervals``
run, both of which the bench catches. Both runs are in ``/var/cache/roseburg/build/bench_B/probe``.

**90 (control)**, ``u_tile_1.u_kalman.f0_pc`` loaded in every cycle instead of at ``step_f[3]``
(dr_kalman_engine.sv:304). The frame reads ``f0_pc`` at ``step_g[0]`` for the operands of phase 1,
and there the mutant holds the value that it loaded at the same edge as the design. The reads at
``step_g[1]`` and ``step_g[2]`` feed units 4 and 5 only (``g_covariance[4]``, ``g_covariance[5]``
and the addend ``f0_pc[2][0]``). Their products come out in phases 3 and 0, and their one reader,
``phi_gain_sum[2]``, is used in phases 1 and 2 alone (``phi_gain`` at ``step_a[1]`` and
``step_a[2]``, the gain operands at ``step_g[1]`` and ``step_g[2]``). The earlier reading of this
record, that the mutant shows when the engine's source changes after a record enters, was wrong:
the copy of the bench counted 144 cycles in which the mutant's ``f0_pc`` differs at a read, 28 of
them in frames with a refit, all in runs that the mutant passes. Only a reset in the middle of a
frame lets the other value through, into ``out_residuals`` while ``out_valid`` is low, which the
cells never take. With the mutant every output of all 28 runs of the top is the same as without
it. ``tests/mutants/engine_pair.sh`` runs the engine and a copy with this change side by side on
random inputs (records in any cycle, random configuration beats and resets):

============= =========== ============ ============ ====================== ==================
records       resets      cycles       refits out   differences while idle other differences
                                                    after a reset
============= =========== ============ ============ ====================== ==================
40 %          1 in 20,000 5,000,000    1,142,151    12                     0
90 %          1 in 2,000  5,000,000    1,235,856    459                    0
15 %          1 in 200    5,000,000    569,224      4,231                  0
100 %         1 in 50,000 5,000,000    1,249,469    32                     0
============= =========== ============ ============ ====================== ==================

Its bad input is a copy whose ``f0_pc`` loads one cycle late, at ``step_f[0]``, and it fails with
5,676 differences in 200,000 cycles. Two proofs of the pair were tried, both from zeros with a reset
in the first cycle and resets free after it (``/var/cache/roseburg/build/bench_B/formal``, 11,159
flops before the merge of equal registers and about 8,460 after). The first compared every output
in every cycle, which cannot hold, since a reset in the middle of a frame leaves other residuals on
an idle output. The second compares ``out_valid`` in every cycle and the track and residuals while
it is high. Property directed reachability was still undecided after 18 minutes, and a bounded
check found no difference in the first 25 cycles but did not finish the 26th in that time. Both were
stopped. A third try, with no reset after the first cycle, gave the induction an invariant by hand:
every register pair equal, except ``f0_pc`` outside phase 0 and the operand and product registers of
units 4 and 5 outside the phases that read them, with the phase ring one-hot. Its induction step
was left undecided as well (``formal/inv``), so none of the three is a proof.

**101 (control)**, the reset of the ``advance`` register of ``u_tile_2.g_cell[2]`` lost
(dr_chain_cell.sv:44). The tile's and the chain control's reset registers fall at the same edge,
and the chain control still updates ``ctrl_advance`` at that edge. At the cell's first reset edge
the mutant's ``advance`` therefore takes a ``ctrl_advance`` that is high whenever the ring was
moving, and at the next edge the cell makes one more data step while its control registers are held
in reset. Its stored track and its token payload take those of cell 1. The stored track counts only
once the cell captures a candidate, which loads it again, and the payload moves on with valid low
and kind and last at their reset values, so the head drops it and no survivor entry is written. At
the first advance after the release every register of the cell is equal to the design's again.
The earlier reading, that ``ctrl_advance`` is low by the second edge, was wrong. The copy of the
bench counted 46 reset edges with ``ctrl_advance`` high in the twelve runs (13 in ``cases``, 14 in
``reset_phase``). With the mutant every output of all 28 runs is the same as without it.

**17 at the tile**, ``out_turned`` of cell 3 set in every cycle without an advance, in every tile
(dr_chain_cell.sv:206, the register's hold value stuck at 1). The earlier entry had it the wrong
way round. A set flag on a rotating token that has not yet turned would let every later cell win a
tie of equal residuals against it. But the ring stops only while the survivor queue holds four
entries or more (``ring_hold``), and the chain control starts a rotation only while ``ring_hold``
is low. The entries of the previous event, whose drain marker is the last, are all in the queue
before the load pass of the next event ends (one advance later for an event of a single candidate,
which never has a live track to rotate). So no entry arrives between a rotate pulse and the end of
that rotation, and the ring never stops while a rotating token is on it. Load and drain tokens do
not read the flag, and a reset clears every valid flag. The copy of the bench counted 6,494 cycles
in which cell 3 of tile 0 was out of reset without an advance (5,543 of them in ``backpressure``),
none of them with a valid rotating token on any cell's output of any tile. With the mutant every
output of all 28 runs is the same as without it.

All three are therefore equivalent in operation as far as this reasoning and these runs go. None of
them was proved, and sign-off still counts them as survivors. The scores stay at 27 of 30 (control
18 of 20) at the top and 29 of 30 (control 20 of 20) at the tile, above the bars of 26 and 14.

Survivor 1 and the counter unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In sign-off's mutated netlist the mutant inverts bit 0 of the constant index of the read
``byte_full[3]`` that feeds ``byte_carry[3][3]``, so the top byte of ``CANDIDATES_OUTSIDE`` moves on
``byte_full[2][2]`` of ``CANDIDATES_DROPPED``. No run of the top's bench counts that far, so we test
the counters in a unit bench of ``dr_regs`` instead (``tests/units/dr_regs_counters_tb.sv``).

The bench drives the ten increment inputs directly. Counter i counts in 64 - i of every 64 cycles,
so in 20,500,480 cycles every counter passes 0x0100_0000 (``SWEEPS``, the slowest, ends at
0x010C_D2C0). Wherever one counter passes it, every other counter is at least 2^18 counts away and
not in the 2^16 counts in which its own third byte is 0xFF, so a carry read from the wrong counter
meets another value. Every 1024 cycles and at the end, all ten counters are read through the
register read port and compared with a count kept in the bench. The bench runs with the other unit
benches in ``tests/units/run.sh`` (CI's ``units`` step), and ``make unit-counters`` runs it alone.
Its bad input is ``make unit-counters-broken``, which runs it on a copy of ``dr_regs.sv`` in the
build folder with the mutant's change at line 185, and must fail. ``tests/units/fail_check.sh`` has
the same case. Neither is a step of CI.

At 42c44c9, with two threads (logs in ``/var/cache/roseburg/build/units_C``):

=================== ================= ============ ========== ===========
run                 result            cycles       simulation with build
=================== ================= ============ ========== ===========
RTL                 BENCH PASS        20,500,480   11.4 s     16.4 s
mutant 1            BENCH FAIL        17,259,520   10.3 s     15.5 s
=================== ================= ============ ========== ===========

The failing run stops at the first checkpoint that differs, whose first wrong value is::

   ERROR: CANDIDATES_OUTSIDE on the way at cycle 17259520: read 01fb03b0, expected 00fb03b0

It shows before the counter's own crossing. ``CANDIDATES_DROPPED`` counts faster and has its third
byte at 0xFF from about cycle 17,250,800, and when ``CANDIDATES_OUTSIDE`` then passes 0x00FA_FFFF
its top byte moves with the two below. The whole ``tests/units/run.sh`` took 49 s with lint, and
the four-state simulator gave the same pass and the same first wrong value (1.2 s each, in
``fourstate`` and ``fourstate_broken`` of the same folder).

``make unit-counters-sweep`` (``tests/units/counter_carry_sweep.sh``) tries the same on every carry.
It builds one copy of ``dr_regs.sv`` whose carry into byte p of counter c reads ``byte_full[s][b]``,
all four chosen by plusargs, and runs the bench once for each: every other counter at the right
byte (270) and every other byte of the counter's own (60). The copy with none chosen passes, and all
330 fail (8 min 59 s on two threads):

===== ============== ========= ==============================
byte  read from      mutants   first failing checkpoint
===== ============== ========= ==============================
1     other counter  90        cycle 1,024 to 10,240
1     own byte       20        cycle 1,024
2     other counter  90        cycle 65,536 to 75,776
2     own byte       20        cycle 1,024 to 76,800
3     other counter  90        cycle 16,777,216 to 19,174,400
3     own byte       20        cycle 66,560 to 76,800
===== ============== ========= ==============================

Sign-off's mutant group runs the top's bench alone, so its score is unchanged (27 of 30) and it
still lists 1 as a survivor. Not covered here: a carry index flipped past the last counter (sign-off
flips bits of a four-bit index, so 10 to 15 can be drawn), the wrap past 0xFFFF_FFFF, which
``dr_axi_regs_tb.sv`` tests from preloaded values only, and the clear, which this bench never writes.

Proofs
------

A proof compares the design with the mutant from a reset state: every register with a reset holds
its reset value, and every other register holds any value, the same in both. The bench judges
nothing before the reset either.

``scripts/mutants/mutant_proof.py`` reads the top with Yosys, flattened and with its memories as
registers. The Kalman engines, the register file, the AXI slave, the TAP, MBIST, the reset
synchronizer, the AXI clock gate and the SRAM macros are cut out. Their outputs become inputs that
the design and the mutant share, and their inputs are compared like outputs, so the cut can only
widen what is proved. Every register left is on ``clk``, which the script checks. Each register is
then made an input and its next value an output, so that one clock step of the design and one of
the mutant form a single combinational circuit. ABC's SAT solver shows that from every state in
which both copies hold the same values and an invariant holds, the next states are again equal, the
outputs are equal, and the invariant holds again. Every reset state meets both conditions, so by
induction the mutant never leaves the design's state after a reset. The RTL's x values (the
unassigned arms that Yosys leaves and the read past the input store's seventh entry) are 0 in both.

For 27 the invariant is that no valid token of kind 0 stands in any of the ring's 60 token
registers (head, tail, west turn, east turn, and each tile's edge register and six cells). Every
valid flag resets to 0, and every kind register loads LOAD, ROTATE, DRAIN or the kind of the token
ahead of it. ``make mutant-proofs`` runs the proof and its bad input, sign-off's top mutant 22
(bit 0 of the east turn's flags inverted past its reset), which the bench catches, and writes
``scripts/mutants/results.txt`` (here at b6b4bc3, with sign-off's top run on two other cores):

========== ================================ ========================== ======= ======
run        mutant                           one step                   verdict time
========== ================================ ========================== ======= ======
top27      survivor 27                      state equal, kinds kept    PASS    85 s
top22      22, the bad input                state differs              FAIL    82 s
========== ================================ ========================== ======= ======

As a probe, the proof of 27 was run once without the slot of ``u_tile_3.g_cell[1]``, whose token the
mutated decode reads. Both parts then fail, so the invariant carries the proof. The proofs are not a
step of CI. Sign-off's own proof of a mutant starts from zeros and stops after about a minute, and
its group still counts 27 as a survivor.

The proofs tried on the other survivors did not succeed:

* Top 0 and 90, in the engine. The equivalence checker compared the tile's RTL with a copy carrying
  the change, from a reset of three cycles with the reset free after it and scan held off. It ended
  inconclusive with no relation found between the registers, for 0 after 1,008 s, and for 0 and 90
  after 996 s and 1,066 s with the values of registers that have no reset chosen after the reset
  instead of at power-up. On the engine alone, whose outputs it compares in every cycle, it found a
  difference on ``out_residuals`` for 0 in frame 70, which fits the readings above, but the trace
  was not read. Both mutants change engine registers in phases where they are not read, and after a
  reset in the middle of a frame they change the data of a frame whose valid flag is low. A proof
  needs a relation that follows the valid flags through the engine's five frames, and none was
  written.
* Top 101. ``mutant_proof.py top101`` relates the two states instead of equating them. Every
  register is equal, except a token register's payload while the token is neither valid nor a
  marker, a cell's stored track while the cell is free (not occupied, no final mask, refit request
  or wait), the survivor tap's payload while it does not push, and the mutated ``advance`` while
  tile 2 is in reset. It also takes the core reset to stay low for two edges once it falls, which
  the synchronizer's second stage gives, so that ``ctrl_advance`` is low at the tiles' last reset
  edge. One step keeps every output equal, but the relation failed in every cell of every tile.
  With the design's own facts added that a final mask, a refit request and a wait for a landing
  belong to an occupied cell, every part of the relation holds over one step except two of those
  facts, the request and the wait. They hold in operation because the chain control drains only
  after the tiles' busy status has been quiet, and no mask becomes final once the PASS timer has
  run out. Proving that needs an invariant over where the tokens stand on the ring, which we did
  not write. ``make mutant-proof-top101`` repeats this attempt and fails (about 25 minutes).
* Tile 17. Its equivalence rests on the survivor queue never holding the ring during a rotation,
  which needs an invariant over where the drain tokens are, the queue's count and the chain
  control's timer. No proof was tried.
* Top 1 is not equivalent. The counters cannot be written, only cleared, and the top's bench runs
  about 8,000 cycles a second (``reset_phase``, 112,000 cycles in 13.9 s in sign-off's run at
  3e61357), so 16.7 million counts would take about 35 minutes against 40 s for all twelve runs.
  The counters' unit bench stays its test.

Coverage
--------

The coverage group, run as CI runs it, at 0e5a065:

===== =================== ==================
level lines               branches
===== =================== ==================
top   99.8 % (1719/1723)  99.7 % (652/654)
tile  100 % (885/885)     100 % (285/285)
===== =================== ==================

At the top the lines not reached are dr_chain_control.sv:309-310 and dr_mbist.sv:139-140, and the
branches not reached are the two case items there.

Not checked
-----------

The gate-level runs (gatesim), where ``scan_in`` really reaches the scan flops' inputs, were not run
here.

The proof of 27 covers the states after a reset, not the cycles before it, and it takes the RTL's x
values as 0 in both copies. The blocks that it cuts out are not checked by it, since their outputs
are free. The relation tried on 101 also rests on the reset synchronizer's two edges, which no run
here checked.
