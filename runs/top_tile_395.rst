Top: laid out on the 395-row tile
==================================

The tile of 395 rows (runs records "Tile: core of 395 rows for the utilization target" and "Tile:
clock targets on the core of 395 rows") meets every target of the tile's check and passed sign-off
whole, but waited for a top laid out on its outline. This record follows that top from its floorplan
to sign-off, with the candidate port step of the ECO stage (runs record "Top: clock of the candidate
port registers") and a new step for the AXI clock gate. The runs are in the build folder
``/var/cache/roseburg/buildA15`` of the release branch; the project's checks on the routed top before
its ECO stage, which is as far as CI's flow goes, ran in ``/var/cache/roseburg/buildR12``. The ECO
stage of df9cb52 and its sign-off ran in ``/var/cache/roseburg/buildS8``, on a copy of those layouts.

What changed
------------

=========================================== ==========================================================
item                                        change
=========================================== ==========================================================
tile (e391cee, unchanged here)              core of 395 rows by 1,975 sites, 108.81 um square, 11,840
                                            um2; lockup latches beside the flops that feed them;
                                            chains ordered by clock leaf after the tree; the route
                                            stage keeps 25 ps of setup and 13 ps of hold in hand
turned row's offset (ded48a9)               the least whole number of sites and rows that brings a
                                            turned tile's pins back onto the top's M4 and M5 tracks:
                                            with a tile of 108.81 um, which is not a whole number of
                                            the 0.048 um track pitch, the half step of before (0.216
                                            and 1.08 um) would leave the pins 0.042 um off the tracks;
                                            the floorplan check allows the offset that the same rule
                                            gives
strip under the bottom row (8c1c713)        at least 1.08 um (2.43 um on this tile), the spine taking
                                            the die's height less that strip
tile strap pair (ded48a9)                   about the tile's middle at 54.405 um
sign-off's bump list (ded48a9)              copied again from the grid stage
AXI clock gate (c28b204)                    the ECO stage's new step ``flow/top/eco_axi_clock.tcl``
candidate hold buffers (ec8d937, df9cb52)   the ECO stage's new step ``flow/top/eco_cand_hold.tcl``:
                                            the hold buffers of candidate inputs short of 26 ps of
                                            setup at SS made LVT while their port registers keep
                                            5 ps of hold
=========================================== ==========================================================

The die is 516.294 by 311.850 um, 161,006 um2 against the outline's 162,000 um2, at 1.656:1; the
channels are 10.422, 9.990 and 9.990 um, the spine 91.800 um.

First floorplan: no strip under the bottom row
----------------------------------------------

At ded48a9 the bottom row stood 0.270 um up from the die's edge, the least row offset that the
tracks allow. The route stage then read -23.4 ps (TNS -1,153.7 ps) by the tables on the candidate
inputs, and the ECO stage -67.8 ps (TNS -124.5 ps) on two AXI inputs: ``axi_awaddr[4]`` reached
``u_axi_slave.reg_write_address[4]`` through nine buffers and 337 um of wire on one net, from the
channel west of ``u_tile_6`` round the tile through the spine. The south pins lie under the bottom
tiles, and with 0.27 um under them the router had no east-west track there. On the 108.0 um tile the
offset had been 1.08 um, four rows, which carried those wires. The floorplan now keeps at least that
much, which on this tile is 2.43 um (nine rows, the next offset that meets the tracks), and takes it
from the spine, so that the die keeps its height: the spine is 91.800 um, as on the 108.0 um tile.

============ ========================= ======================= ====================================
stage        ded48a9 (strip 0.27 um)   8c1c713 (strip 2.43 um) main's top of 3e61357 (108.0 um tile)
============ ========================= ======================= ====================================
clock tree   -104.1 ps, TNS -3,536 ps  -71.6 ps, TNS -230 ps   -96.9 ps
route        -23.4 / +7.3 ps           +12.4 / +6.5 ps         +19.7 / +8.8 ps
ECO          -67.8 / +5.0 ps           +18.1 / +3.4 ps         +21.2 / +7.1 ps
cells        62,700                    73,358                  75,068
============ ========================= ======================= ====================================

Setup and hold are the stages' own closing reports at SS and FF, by the tables; the route and ECO
stages of 8c1c713 end with no router violation.

Target check on the first full top
----------------------------------

On the ECO stage of 8c1c713 the target check passed 50 of 52 items. Two missed, both windows of
a class of registers that exchange data:

* Candidate ports at SS: the earliest capture at -51.2 ps (``u_cand_in.port_data[162]`` to
  ``[178]``) against -50.0 ps, the least setup margin of the class at zero skew
  (``port_data[250]``). The ECO stage's candidate step had made 13 of the 14 leaves later (12 to
  LVT, one to RVT), each to within 14 ps of the clk mean at SS; the check counts from the tile
  register that launches the inputs in the flat timing (``u_tile_7``), which lies later than that
  mean.
* AXI registers at FF: the latest capture at +36.6 ps (``u_regs.counter_byte[8][3][7]`` into
  ``u_axi_slave.axi_rdata[31]``) against +35.7 ps, the least hold margin of the class at zero skew
  (the hold loop of ``reg_write_address[0]``). 37 read-data paths lie over +33 ps: the branch behind
  the AXI clock gate reaches them about 50 ps after the u_regs leaves at FF, and on the top of
  3e61357 the same window read +30.4 against +35.3 ps.

The AXI gate is the one RVT cell on its branch. A trial on the same database with sign-off's
parasitics gave these arrivals at the read data registers at FF:

================== ======================== ======================================
gate               branch at FF             effect
================== ======================== ======================================
ICGx1, RVT         229.4 ps                 as built
ICGx1, LVT         225.4 ps                 4.0 ps earlier
ICGx1, SLVT        223.4 ps                 6.0 ps earlier
ICGx2, RVT         229.1 ps                 0.4 ps earlier
================== ======================== ======================================

With the gate in LVT the AXI inputs keep at least 11.6 ps of hold at FF and 64.2 ps of setup at
SS, the AXI outputs 59.4 ps and 49.9 ps. The ECO stage now takes the gate to the next faster
flavour of its size where that gains at least 2 ps at FF (``flow/top/eco_axi_clock.tcl``); on
this top it chose LVT (225.8 to 221.8 ps at ``axi_rdata[0]``). The ECO stage's figures did not
move (+18.1/+3.4 ps).

The candidate window was left as it is. Moving the earliest leaves the 1.2 ps it needs would take
six of them from LVT to RVT, each about 8 ps later at SS and 3.5 ps later at FF, where the candidate
inputs keep 3.4 ps of hold in the flow's reading; the row stays open with this figure.

The reset synchroniser
----------------------

The flat timing of the same top then failed hold in the shift and capture modes on one end: the
removal check of ``u_reset_sync.first_stage`` from ``rst_n``, -8.7 ps at SS and -4.1 ps at FF. In
the test modes ``rst_n`` is a core input that the tester may change at the clock's mean arrival
(least input delay 0); the synchroniser's clock comes about 28 ps after that mean and its removal
time is 47 ps, while the pin lies a few microns from the register on this floorplan. The functional
constraints, which the stages time, leave the check false. The ECO stage now puts two BUFx2 ahead of
that pin alone (``flow/top/eco_reset_hold.tcl``, 263b165); the first stage then reads +52.3 ps at
SS and +26.0 ps at FF, and the worst end of the class is the second stage, +3.5 ps at SS and +2.2 ps
at FF. The ECO stage ends at +18.0 ps and +3.4 ps with 73,360 cells and no router violation.

The whole sign-off runs of the top at 8c1c713 and c28b204 were stopped when these two findings
came in.

Drop at the SRAM strips
-----------------------

The whole run of 263b165 (``-j 8 --record``) passed every group up to its drop analysis, which
failed: 1.78% on VDD (12.4 mV) and 1.86% on VSS at ``u_event_buffer.u_sram_2.u_macro_clock_buffer``,
in the strip between the SRAMs under the second tile column, against 1.6%. On the top of 3e61357
the same analysis read 1.34% and 1.29%, worst in ``u_tile_6``, and 8.5 mV at the SRAM clock buffers.
The run was stopped there; its log up to that point was kept outside the repository. The strip's
short rows have M1 and M2 rails that are fed only where an M5 strap (a VDD and a VSS strap every
5.4 um from x = 0.3 um) crosses them. The strip was 10.8 um with a halo of 1.08 um on each side, so
its rows span 8.6 um. On the 108.0 um tile the rows of three pairs held two VDD straps and those of
the first pair one; on the 108.81 um tile, whose pairs stand 0.405 to 2.997 um further east, the rows
of every pair held one (under the second column the rows span 195.7 to 204.3 um and the strap stands
at 200.1 um, 3.2 um from the buffer). Clustered by place, the worst points of that run were:

============================================ ========= ========= =========================================
point                                        VDD       VSS       where
============================================ ========= ========= =========================================
``u_sram_2`` clock buffer                    1.78%     1.86%     3.2 um from the strap on its row
``u_sram_6`` clock buffer                    1.53%     1.43%     3.4 um from it
``u_sram_4`` clock buffer                              1.30%     2.7 um from it
``clkbuf_8_17__f_clk``                       1.42%               the spine
``u_tile_6``, ``u_tile_2``, ``u_tile_1``     1.33%     1.26%     inside the tiles, as on 3e61357
============================================ ========= ========= =========================================

Two fixes were tried:

* A strip of 13.08 um, two strap pitches with the halos and a strap's width, so that its rows hold at
  least two straps of each net wherever the pair stands (0f5f524). It moved the SRAMs 1.14 um apart,
  and the placement, tree and routing that followed came out worse: the route stage read +5.8 ps,
  the ECO stage left the candidate inputs at -3.8 ps of hold at FF, and with the candidate step held
  to 5 ps of hold (593c30a, which then moved no leaf) the project's checks read flat timing at
  -9.2 ps in func at SS (17 ends), -6.8 ps of hold in shift at SS, and the candidate (-71.6 against
  -55.0 ps at SS, +33.6 against +32.6 ps at FF) and AXI (+71.2 against +62.4 ps at TT) windows
  missed. Its whole sign-off run was stopped after 35 minutes, and both changes were reverted
  (f553656, d6804e4).
* The layout of 263b165 kept, and each SRAM clock buffer moved onto the free sites of its own row
  nearest to the VDD strap nearest to it, in the ECO stage (``flow/top/eco_sram_clock.tcl``,
  d5db060). The buffer of ``u_sram_2`` now stands 0.2 um from its strap, that of ``u_sram_6``
  0.8 um; the others 0.0 to 2.2 um, as far as the free sites allowed. The ECO stage reads +16.7 ps
  and +4.0 ps with 73,360 cells and no router violation.

Sign-off and the project's checks
---------------------------------

The steps of ``make signoff`` ran one by one in ``buildA15``, each as its own make target with the
log and exit code that ``make signoff-summary`` reads: the tile's whole run (``signoff run
signoff/tile.toml -j 4 --record``, at 70f3df3 on the tile of e391cee, whose inputs did not change
after), the tile's scan flush and target check, the top's whole run (``-j 8 --record``, at 263b165),
and the top's checks in the order of ``SIGNOFF_TOP_CHECKS``.

Results on the final layouts (tile of e391cee, top of d5db060):

========================== ====================================================================
step                       result
========================== ====================================================================
sign-off, tile             SIGNOFF PASS, 27 checks passed (``runs/signoff/tile_d5db060.txt``):
                           setup +36.4 ps, hold +15.2 ps, IR drop 0.51% on VDD and 0.52% on
                           VSS at 32.0 mW, die 11,840 um2; the record's 19 figures were written
                           again and equal those of e391cee
scan flush, tile           PASS
target check, tile         PASS, every item: utilization 68.7% (74.7% routed), clock-pin slew
                           56.0 ps at SS, register skew -25.5 against -36.5 ps at SS, scan
                           neighbours +12.0 against +15.4 ps at FF
sign-off, top              FAIL, stopped after 25 groups (section "Sign-off of d5db060" below)
scan flush, top            PASS, 32 chains
final-netlist scan test    PASS
four-state reset check     PASS
MBIST on the netlist       PASS
MBIST on the final layout  PASS, with the layout's SDF at SS and FF
chain-order file           PASS, 88,481 elements
flat timing                PASS: func +5.4 ps at SS, hold +19.0 ps at SS and +6.5 ps at FF;
                           shift and capture hold +3.7 ps at SS and +2.9 ps at FF
target check, top          OPEN on one item of 52: candidate port skew at SS, -50.5 against
                           -50.0 ps on 18 of 516 ends (TT and FF pass); AXI registers at FF
                           +32.5 against +35.7 ps; clock-pin slew 56.0, 46.9 and 44.5 ps at SS,
                           TT and FF; SLVT 14.8% of 536,944 cells
========================== ====================================================================

On the routed top before its ECO stage (``buildR12``, the route of 8c1c713, which is that of
263b165 and d5db060), as CI reads it: clock-pin slew 58.7 ps at SS with no pin over 60 ps, the
candidate port skew -58.4 against -58.2 ps at SS (one end), the AXI registers +36.5 against
+35.7 ps at FF (three ends) and flat timing -9.7 ps and -4.0 ps of hold in shift and capture, on
the removal check of ``u_reset_sync.first_stage``; the last three stand in ``signoff/pending`` for
CI, and the ECO stage mends the last two. CI from a clean clone of a990dcc with an empty HOME ended
with 29 passed and 0 failed in 30.0 minutes.

Sign-off of d5db060
-------------------

Sign-off's whole run of the top of d5db060 (``-j 10 --record``, ``buildA15/signoff/top``) passed
lock, size, design, structure, bench, coverage, equiv, rtl, gatesim, placement, lvs, mutants,
crossings, drc, grid, power, macros, parasitics, corners and ir, and failed two groups:

* electrical: slew at SS on 28 pins in every mode, 362.5 ps against 320 ps, on the output net of
  one INVx1 (``_48232_``) with 27 loads (OA222 select inputs). The whole run of 263b165 read the
  same 362 ps. The ECO stage's design repair had let it stand on its own reading of the same
  parasitics.
* slack, 109 of 120 items: the removal check of ``rst_n`` at ``u_reset_sync.second_stage`` in
  shift and capture, -7.6 ps at SS, -8.5 ps at TT and -8.7 ps at FF (the run of 263b165 read the
  same, -7.5 to -8.2 ps), where the flat timing reads +3.7 and +2.9 ps; and the hold of
  ``cand_data[5]`` into ``u_cand_in.port_data[5]`` at FF, -0.4 ps (2 of 31,562 ends), where the
  ECO stage's own report read +4.0 ps.

The drop analysis passed with 1.33% on VDD and 1.26% on VSS, worst in ``u_tile_2`` and
``u_tile_1``. The run was stopped after these groups, since the top had to change again; its log
up to there was kept outside the repository.

The ECO steps for those misses (58d9350)
----------------------------------------

Three changes to the ECO stage, on the same routed top (the route of 8c1c713):

* Slew: the one net over the limit is ``_23210_``, the INVx1's output behind the MBIST select
  register, into the SRAM input muxes. The stages hold the test controls (``scan_mode``,
  ``scan_en`` and that register's output) by case analysis, which leaves the net constant and
  without a slew in their timing (0 ps), while sign-off limits every net's slew. A new step
  (``flow/top/eco_signal_slew.tcl``) frees the three controls, reads every signal net's driver at
  SS against 270 ps, upsizes the driver until it reads under, and reads the mode's constraints
  again: INVx1 to INVx2, 362.0 to 197.3 ps. A first version that read the nets with the controls
  held found none.
* Removal: both synchroniser stages now take two BUFx2 ahead of their ``RESETN``. Flat timing then
  reads +19.0 ps of hold at SS and +6.5 ps at FF in shift and capture.
* Candidate hold: the candidate step keeps a leaf's move only while each of its port registers keeps
  8 ps of hold at FF in the step's own reading, since sign-off read the inputs 4.4 ps under the
  stage's closing report. On this top no leaf keeps that much, so none moves, and the candidate
  inputs' setup at SS falls back: flat timing reads -7.3 ps in func, mbist and tap at SS on 15
  candidate inputs (``port_data[14]`` and its neighbours), and the target check -57.4 against
  -49.9 ps on 464 of 516 ends. The moves of d5db060 held flat setup at +5.4 ps and cost sign-off's
  hold 0.4 ps at one input: the port registers' leaves trade SS setup of the candidate inputs
  against their FF hold, and the two timers part by 4 to 5 ps on that hold.

The ECO stage reads +3.2 ps and +6.5 ps with 73,362 cells and no router violation. The project's
checks on this top: scan flush, final-netlist scan, four-state reset, both MBIST runs and the
chain-order file pass; flat timing fails setup at SS as above (its summary prints OPEN, because the
open item ``flat-timing`` that CI's routed top needs matches any flat miss; that is a weakness of
the check's open-item key, listed here); the target check is OPEN on the candidate port skew alone.

Sign-off's whole run of 58d9350 (``-j 11 --record``, ``buildA15/signoff/top``) had passed lock,
size, design, structure, bench, coverage, equiv, rtl, gatesim, placement, lvs, mutants, drc, grid,
power, crossings, macros, parasitics, electrical (31 of 31), slack (120 of 120) and corners after
71 minutes; the session ended it there, before the drop analysis and the groups after it, so its
verdict is not known. It was not run again, since the top changed (below). Sign-off's slack times the top with
the tiles' Liberty views, where flat timing reads the tiles' netlists and parasitics, and the two
part on the candidate inputs: sign-off passes them, flat timing misses them by 7.3 ps.

Where the timers part on the candidate inputs
---------------------------------------------

The candidate inputs' budget counts from the clock's mean arrival at the registers (``at_mean_arrival``
in the SDC), and each timer takes that mean over the registers it sees. Read on the final top of
58d9350 (probe scripts outside the repository, same layout and parasitics for the last two):

====================================== =================== ============== ==============
reading                                reference register  SS (ps)        FF (ps)
====================================== =================== ============== ==============
flat timing (tiles' netlists)          a tile's register   338.9          195.0
sign-off (tiles' Liberty views)        a top register      327.3          186.1
the ECO stage, as sign-off reads       a top register      335.0          187.4
====================================== =================== ============== ==============

The port registers' leaf came at 281.6 ps at SS and 216.5 ps at FF in flat timing, and 286.0 and
221.0 ps in sign-off. So the same input read, at SS, -7.3 ps flat, +2.1 ps in the ECO stage and
+10.0 ps at sign-off (``cand_data[14]``), and its hold at FF +30.5 ps flat; ``cand_data[5]``, the
least hold, read +19.4 ps flat, +7.3 ps in the ECO stage and +6.0 ps at sign-off. Each input ran
through three or four hold buffers of the repair, mostly BUFx2 in RVT: about 29 ps at SS and 12 ps at
FF each. A hold buffer made LVT gave about 7.5 ps of setup at SS for 2 ps of hold at FF, a better
trade than a later leaf (7 ps at SS for 3.3 ps at FF, from the candidate step's log), and than
taking a buffer out (28 ps for 11 ps).

Faster hold buffers on the candidate inputs (ec8d937, df9cb52)
---------------------------------------------------------------

A new ECO step, ``flow/top/eco_cand_hold.tcl``, runs after the candidate step. It reads as sign-off
does (without the terms that the repairs add for switching neighbours). For each candidate input
whose port register keeps less than a floor of setup at SS, it makes the hold buffers on the input's
path LVT, one at a time, then takes them out, one at a time, while the port register keeps 5 ps of
hold at SS and FF. A move that leaves less hold is undone.

==================== ============ ========== ============ ============ ====================
floor (commit)       inputs moved flat SS    flat FF hold ECO         candidate window (SS)
==================== ============ ========== ============ ============ ====================
none (58d9350)       0            -7.3 ps    +6.5 ps      +3.2/+6.5   -57.4 against -49.9
20 ps (ec8d937)      42           +3.6 ps    +6.5 ps      +13.3/+6.5  -57.5 against -56.5
26 ps (df9cb52)      136          +9.4 ps    +6.5 ps      +19.1/+6.5  -57.5 against -61.0
==================== ============ ========== ============ ============ ====================

With the floor of 20 ps, flat timing read the moved inputs 16 ps under the step's reading, not 9.4
ps: when the step reads them, the hold buffers that the stage's own repair has just added have no
parasitics yet. The target check then set the class's least setup margin at zero skew on three
inputs that the step had left (``port_data[397]``, ``[257]`` and ``[250]``, +6.9 to +8.0 ps flat,
56.5 to 57.7 ps of margin), 1.0 ps short of the earliest capture. Each ps of floor gives such an
input about a ps of margin, so the floor went to 26 ps. Every move at either floor was a buffer
made LVT; none was taken out. At 26 ps the step made 169 buffers LVT on 136 inputs, and the least
hold of a moved input in its reading was 7.9 ps. The flat FF hold of +6.5 ps is a scan path into
``u_refit_arbiter``, not a candidate input. The ECO of ec8d937 ran at 8 threads and that of
df9cb52 at 4, the build's default; cells stay 73,362 (RVT 37,269, LVT 30,362, SLVT 5,715 at
df9cb52).

On the top of df9cb52 every project check passes: flat timing in every mode (+9.4 ps at SS in func,
mbist and tap, +6.5 ps of hold at FF), the target check with every class inside its window (the
candidate ports -57.5 against -61.0 ps at SS), scan flush, the final-netlist scan, the four-state
reset check, both MBIST runs and the chain order.

Sign-off of df9cb52
-------------------

Sign-off's whole run of the top of df9cb52 (``make signoff-run-top``, ``-j 11 --record``) ended
``SIGNOFF PASS top: 29 passed`` after 2 hours 22 minutes: slack 120 of 120 with setup +26.5 ps and
hold +5.9 ps, electrical 31 of 31, IR drop 1.33% on VDD and 1.26% on VSS at 354.6 mW, clocks,
constrained, exceptions, sdc, routing, drc, lvs, equiv, rtl, gatesim, bench, mutants and the levels
check all passing (``runs/signoff/top_df9cb52.txt``). Its figures replaced the top's rows of
``runs/signoff.csv``. The five audits of the timing groups, one a mode at SS, took 62 of those
minutes.

``make signoff-summary`` then read both levels, with the tile's whole run and checks of the same
tile layout (e391cee, run on the 25th) and the top's checks above:

::

    SIGNOFF tile: PASS (sign-off PASS, scan-flush-tile PASS, check-targets-tile PASS)
    SIGNOFF top: PASS (sign-off PASS, scan-flush-top PASS, scan-final PASS, xcheck PASS, mbist-netlist PASS,
                       mbist-final PASS, chain-order PASS, flat-timing PASS, check-targets-top PASS)

These steps ran one by one in the build folder ``/var/cache/roseburg/buildS8`` (a copy of the layouts
of ``buildA15`` with the ECO stage run again), not as one command. A ``make signoff THREADS=4
SIGNOFF_JOBS=11`` from a clean clone at f4ffd71 rebuilt the tile's routed DEF, the top's routed DEF
and the top's ECO DEF byte for byte equal to these, and its tile run ended ``SIGNOFF PASS tile: 27
passed``. Its top run ended ``SIGNOFF PASS top: 29 passed`` with the same figures (setup +26.5 ps,
hold +5.9 ps, 354.6 mW), and every project check of both levels passed, so the single command
ended with ``SIGNOFF tile: PASS`` and ``SIGNOFF top: PASS`` (``runs/signoff/summary_clean_f4ffd71.txt``,
``runs/signoff/top_clean_f4ffd71.txt``). It took 253 minutes: the layouts of both levels, the
ECO stage's sign-off parasitics, the two whole runs at 11 jobs and the checks, on a machine that ran
other sign-off, CI and hand-off runs beside it.

The whole run of ec8d937 (floor 20) was stopped after 50 minutes, with every group passed up to
power, once the floor of 26 had closed the candidate window; its layout stays in ``buildA15``.
