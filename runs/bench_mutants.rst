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

The draw depends on the RTL alone, which is the same at all three commits.

======== ======= ============ =============== ==========================================
commit   level   all          control         survivors
======== ======= ============ =============== ==========================================
72f4a34  top     24 of 30     18 of 20        0, 1, 24, 26, 27, 28; control 90, 101
a5bd925  top     27 of 30     18 of 20        0, 1, 27; control 90, 101
0e5a065  top     27 of 30     18 of 20        0, 1, 27; control 90, 101
0e5a065  tile    29 of 30     20 of 20        17
======== ======= ============ =============== ==========================================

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
  byte at 0xFF, about 16.7 million counts, which no short run reaches.
* 27, kind bit 1 stuck at 1 in the rotate decode of ``u_tile_3.g_cell[2]`` (dr_chain_cell.sv:94).
  It differs only for a valid token of kind 0. Every kind register resets to DRAIN and loads only
  LOAD, ROTATE or DRAIN, so such a token exists only before the first reset, where the bench
  judges nothing.
* 90 (control), ``u_tile_1.u_kalman.f0_pc`` loaded in every cycle instead of at ``step_f[3]``
  (dr_kalman_engine.sv:304). ``f0_pc`` is read again at ``step_g[1]`` and ``step_g[2]``, so the
  mutant shows only when the engine's source changes in the two cycles after a record enters at
  once. For a record that enters at once the source is the column bus, which tile 1 shares with
  tile 6. We tried a case in which only tiles k and 7-k refit in event k. Its four events, played
  in place of ``refits_by_tile`` on the mutant's own bench, did not catch it, so the case was not
  committed. This survivor is open.
* 101 (control), the reset of the ``advance`` register of ``u_tile_2.g_cell[2]``
  (dr_chain_cell.sv:44). Without it the register takes ``ctrl_advance`` at the first edge of a
  reset, while the cell's other registers are still held in reset. The reset synchronizer keeps the
  reset low for at least two edges, and by the second edge ``ctrl_advance`` is low. We found no
  output that sees it, but this was not proved.
* 17 at the tile, ``out_turned`` cleared whenever cell 3 advances (dr_chain_cell.sv:206). The turned
  flag only matters in a tie of equal residuals that the index settles after the turn. No case yet
  holds such a tie on a token that has passed cell 3 of a tile. This survivor is open.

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
here. ``tests/bench.mk`` is not included by the Makefile, so its targets must be called as
``make -f Makefile -f tests/bench.mk bench-6 bench-18``.
