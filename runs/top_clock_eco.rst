Top: slew of the routed clock tree, the candidate ports' branch and the route stage's report
============================================================================================

Three items of ``signoff/pending`` were tried on a copy of the final top of 70abe11 (route stage
as built, ECO stage run again): the SS clock-pin slew (``top-clock-pin-slew-*-ss``), the candidate
port skew at SS (``top-skew-candidate-ports-ss``) and the route stage's own report
(``top-route-setup``). The first and the third are mended by the change below. The second is not.
The change is on the branch ``next/top-clock-eco`` (1f15f45, from 8e4f452), and the branch experiment below on ``next/top-port-branch`` (c74cb78), for the next release. The runs are in ``/var/cache/roseburg/buildB`` (one folder for each
attempt, ``verify_*`` for the project's checks) and sign-off's in ``/var/cache/roseburg/soB_*``.

Cause of the slew
-----------------

The eight pins over 60 ps at SS are six inputs of upper tree buffers and the outputs of two SRAM
clock buffers. The routed nets behind them, read on 13_eco with the project's extraction (which gave
the target check's figures to 0.1 ps):

=========================================== ========= ============================= ================ =========================
net                                         driver    wire                          loads            slowest load at SS
=========================================== ========= ============================= ================ =========================
``clknet_3_0__f_clk``                       BUFx12f,  197 um: M4 62, M6 83, M7 45   5 with u_tile_1, 65.4 ps, 110 um west
                                            38.2 ps                                 32.4 fF          (``clkbuf_4_0_0_clk/A``)
``clknet_7_10__f_clk``                      BUFx16f,  183 um: M6 66, M7 105         16, 47.1 fF      63.8 ps, 85 um south
                                            43.8 ps                                                  (``clkbuf_leaf_133_clk/A``)
``u_event_buffer.u_sram_0.u_macro_clock``   BUFx6f    28.5 um                       the SRAM, 25 fF  60.9 ps at the driver
=========================================== ========= ============================= ================ =========================

The pending row blames routed wires that run longer than the builder's estimate. They do not. On
the clock tree stage's own estimate (``set_wire_rc -clock -layer M5``) the same pin reads 121.6 ps,
since the router laid these nets mostly on M6 and M7, which have about two thirds of the resistance
of M5. The stage script, run again with the slews read after each of its steps
(``buildB/probe/cts_probe.tcl``), shows where they come from:

* The builder holds ``-max_slew 45`` at the registers only. Straight out of it, the inputs of its own
  upper buffers read up to 67.5 ps at SS (``clkbuf_leaf_133_clk/A``).
* Hanging ``u_tile_1/clk`` on ``clknet_3_0__f_clk`` added 62 um of wire to that net and took
  ``clkbuf_4_0_0_clk/A`` from 62.7 to 118.0 ps on the estimate.
* The SRAM clock buffers (``macro_clock_buffer``, BUFx6f) are slow at their own output.

Both upper nets are limited by their wire. With their extracted wires held as they are, a BUFx24
driver would take them only to 60.0 ps.

The change
----------

The ECO stage now sources a script of the level's own (``flow/top/eco_clock.tcl``, given by
``FLOW_ECO_CLOCK``) before its timing repair. It reads every clock net at SS on sign-off's
parasitics against 55 ps, which leaves 5 ps for the difference between the two extractions:

* a tree buffer whose own output is over the bound is upsized one size at a time (the seven SRAM
  buffers went from BUFx6f to BUFx8);
* on a net whose wire is to blame, a copy of the driver beside it, on the same input, takes the loads
  that are not slow. The slow branch then has the driver to itself, and no branch gains a stage
  (three nets).

The nets that lost their wires are routed again with the stage's other changes, held to the clock
layers M4 to M7. The input nets of the changed drivers keep their wires.

The route stage of the top now runs ``flow/top/route.tcl``, which sources the common stage and then
reads its closing report again by the tables, as the ECO stage does. Run on the clock tree of 70abe11,
it wrote a database identical to the release's ``12_route.odb``, and its summary reads::

    setup WNS 19.7 ps, TNS 0.0 ps, hold WNS 8.8 ps
    cells 74937 (no taps): RVT 35928, LVT 34142, SLVT 4851 (6.5%, at most 28%)

In ``flow/top/cts.tcl`` the rail-end move indexes the rows by their lower edge with each fed span
computed once, ``dbu`` is set once, and ``insert_buffer``'s result is named with ``get_full_name``
alone. The stage then wrote an ``11_cts.odb`` identical to the release's (``exp_fix``).

Results
-------

Against the final top of 70abe11, with the route stage as it was and the ECO stage run again with
the change (attempt 1e; ECO stage in ``attempt1e``, checks in ``verify_B5``, sign-off in ``soB_5``):

=================================================== =================== ===================
item                                                70abe11             with the change
=================================================== =================== ===================
sign-off setup / hold (slack group)                 +16.7 / +3.0 ps     +14.7 / +2.8 ps
sign-off clocks check                               pass                pass, 49 of 49
flat timing, func SS setup                          +4.7 ps             +2.4 ps
flat timing, FF hold                                +8.8 ps             +8.8 ps
clock-pin slew at SS, worst (pins over 60 ps)       65.4 ps (8)         57.5 ps (0)
clock-pin slew at SS, the top's own pins            65.4 ps             55.3 ps
clock-pin slew at TT and FF                         59.5, 57.8 ps       52.0, 51.4 ps
candidate port skew at SS against its window        -53.5 / -51.0 ps    -55.9 / -51.0 ps
route stage's report, setup (TNS)                   -50.9 (-3,191) ps   +19.7 (0) ps
ECO stage's report, setup / hold                    +20.2 / +5.4 ps     +21.2 / +7.1 ps
cells, taps left out                                75,026              75,068
router violations                                   0                   0
=================================================== =================== ===================

The 57.5 ps at SS is the tile's own ``scan_lockup_0/CLK``, as it was before. Sign-off's setup is
on the candidate input ``u_cand_in.port_data[162]`` as before, and its hold is the removal check of
``u_reset_sync.first_stage`` in shift and capture at FF, also as before. The target check now
ends ``TARGETS OPEN`` on the candidate ports alone. The candidate inputs lost about 2 ps in every
reading (sign-off's setup, flat timing and their skew): moving the loads off ``clknet_3_0__f_clk``
made their branch earlier at SS, by 7 ps in a trial on 13_eco before the ECO's own repairs
(``buildB/probe/trial_split2.tcl``).

Attempts that failed
--------------------

========= ============================================ ======================================================
attempt   what the ECO stage did                       outcome (run folders)
========= ============================================ ======================================================
1a        a repeater of the driver's size, a third of  slews mended, but the candidate ports' branch came 8 ps
          the way from the slow loads to the driver    later, hold repair on the router's aim added 147
                                                       buffers (24 before), led by the candidate inputs, and
                                                       flat func SS read -6.2 ps. A rerouted input net went
                                                       down to M2 and M3: 71.4 ps at ``clkbuf_6_2_0_clk/A``
                                                       (67.6 ps at TT). ``attempt1a``, ``verify_B1``, ``soB_1``
                                                       stopped
1b        the slow loads on a copy of the driver, a    the copy's input, at the end of ``clknet_2_0_0_clk``
          third of the way towards them                (202 um long, then 243), read 73.8 ps at SS and 69.3 ps
                                                       at TT. ``attempt1b``, ``verify_B2``, ``soB_2`` stopped
1c        as 1d, with the input nets held to M6 and M7 passed with 1.5 ps in hand (58.5 ps): one input net
          as well                                      was routed anew and 10 um longer. ``attempt1c``,
                                                       ``verify_B3``, ``soB_3`` stopped
1d        as 1e, with the rerouted nets held to M6 and passed, the top's own pins at most 53.6 ps, flat func
          M7                                           SS +0.7 ps, sign-off's slack +14.1 / +1.7 ps. Its
                                                       clocks check ended in an error when the disk filled.
                                                       ``attempt1d``, ``verify_B4``, ``soB_4``
========= ============================================ ======================================================

Wires of double width and spacing on the two upper nets were tried on 13_eco first. They gained
5 ps on one net and lost 1.3 ps on the other, since the width halves the resistance but adds
capacitance.

The candidate ports' branch
---------------------------

The branch was meant to follow the corner as the rest of the tree does. On the tree of 70abe11 it
already does: the candidate port registers sit 18.4 ps after the mean of ``clk`` at SS and 17.1 ps
after it at FF on the tree stage's estimate, and 8.4 and 7.5 ps after it routed. Their early capture
at SS in the target check must then come mostly from the 5% derates on the part of their clock path
that they do not share with the reference register of the port budgets, about 300 ps long. That was
reasoned from these figures and not traced path by path.

A branch of their own was built before the main tree (a BUFx12f root at the registers' centre,
clusters of up to 16 within 12 um) and moved onto the tree where its registers reach the mean
(``next/top-port-branch``). Judged at global routing with ``buildB/probe/route_gr.tcl``:

======================================== ============= ====================== =================
reading                                  70abe11       branch with            branch without
                                                       ``cand_credit``        ``cand_credit``
======================================== ============= ====================== =================
candidate registers against the mean,    +18.4, +17.1  -22.1, -11.3           -3.0, +3.2
SS and FF, tree stage (ps)
tree stage setup WNS / TNS (ps)          -96.9 /       -82.8 / -1,590         -103.9 /
                                         -8,743                               -24,124
buffers added on the candidate inputs    1,726         1,024                  1,782
at global routing
candidate inputs' setup by the tables    +16.8         +32.4                  +2.5
at global routing (ps)
route stage by the tables (ps)           +19.7         +28.1                  +8.4
flat func SS setup / FF hold (ps)        +4.7 / +8.8   +15.6 / +8.7           +3.9 / +7.0
candidate port skew                      SS open       SS pass, TT and FF     pass
                                                       fail (``cand_credit``)
clock-pin slew                           SS open       pass (59.5 ps)         fail, 82.0 ps at
                                                                              ``port_clock_root/A``
======================================== ============= ====================== =================

(``exp2r`` and ``exp3``. Both ran the new route stage, and their ECO stages ran the new script,
``exp2r`` in the version of 1d and ``exp3`` in the final one.) What helped in the first build was
that its branch landed 22 ps early at SS and 11 ps early at FF, so hold at FF asked for 700 fewer
buffers. Where the branch landed decided it rather than its structure: the second build, with ``cand_credit`` left
on the tree so that its output stays in its window, landed at the mean and gained nothing, and the
input of its root, hung on a tree net within a reach of 120 um, read 82 ps. The item stays open, and
the branch is not part of the change. Clocking the candidate inputs early on purpose, within
sign-off's port skew limit, is the lever that these runs point to.

The change in the flow
----------------------

The change landed on main as 3e61357. ``make top-gds`` rebuilt the tree and route stages from the new
scripts, and both databases came out byte-identical to those of 70abe11. Sign-off's parasitics of
the routed top were then extracted again (``--only parasitics``), and the ECO stage, with the clock
repair, wrote the same figures as attempt 1e: setup +21.2 ps, hold +7.1 ps, 75,068 cells. It split
``clknet_3_0__f_clk`` (3 of 5 loads to the copy) and ``clknet_7_10__f_clk`` (12 of 16).

Sign-off ran whole on this top (``signoff run signoff/top.toml -j 8 --record``, 2 hours 31 minutes),
after the tile's own whole run of the same tile (27 passed, 43 minutes at four cores). The project's
checks of ``make signoff`` ran one after another on the same layouts. The excerpts are in
``runs/signoff/top_3e61357.txt``, ``runs/signoff/tile_3e61357.txt`` and
``runs/signoff/summary_3e61357.txt``.

=================================================== =================== ===================
item                                                70abe11 (release)   3e61357
=================================================== =================== ===================
sign-off verdict                                    PASS, 30 checks     PASS, 29 checks
                                                    (record compared)   (record written)
sign-off setup / hold                               +16.7 / +3.0 ps     +14.7 / +2.8 ps
sign-off clocks, port registers at SS (limit 37.0)  pass                49 of 49, 13.0 ps
IR drop, VDD / VSS (limit 1.6%)                     1.34% / 1.29%       1.34% / 1.29%
power                                               351.9 mW            352.0 mW
flat timing, func SS setup / FF hold                +4.7 / +8.8 ps      +2.4 / +8.8 ps
clock-pin slew at SS, worst (pins over 60 ps)       65.4 ps (8)         57.5 ps (0)
clock-pin slew at TT / FF                           59.5 / 57.8 ps      52.0 / 51.4 ps
candidate port skew at SS against its window        -53.5 / -51.0 ps    -55.9 / -51.0 ps
target check                                        OPEN, 6 items       OPEN, 1 item
=================================================== =================== ===================

The new clock cells stand where the repair placed them, and sign-off's drop is the same to the
hundredth of a percent, so they were not moved off rail ends.

CI does not reach the ECO stage, since that needs sign-off's parasitics of the routed top. Its target
step reads the routed top before the repair, at 65.3 ps on eight pins at SS, and failed at b0ab111
once the slew row had been taken out of ``signoff/pending``. The row came back for that layout
(3dcb14a), and CI then passed, 29 of 29 in 27.1 minutes. Running the repair in the route stage on
the router's own extraction would close the item there as well.

The candidate ports' setup window is 9 ps wider on the routed top than after the ECO stage (CI's
target step read -53.6 ps of skew against a margin of -60.0 ps on 12_route, which passes). The ECO
stage's hold repair pads the candidate inputs, and that padding, rather than the tree, takes the
window below the skew. This was read from the two reports and not traced path by path.

Not done, not checked
---------------------

* The branch's copy was signed off with ``--only clocks,slack`` (``soB_5``); the whole run came with
  the change on main (above).
* The hold repair of the ECO stage still aims at crosstalk. Any shift of the candidate ports' clock
  changes how many hold buffers it puts on those inputs.
* Sign-off's parasitics do not annotate every net in the ECO stage: every ECO log, 70abe11's too,
  stops at 1,000 warnings of pins and nodes that the SPEF names and the database lacks. The new
  script does not see a slow load on such a net (``exp3``).
* The branch builds were not signed off, and the branch with ``cand_credit`` was not run again.
* With the change on main, ``top-route-setup`` left ``signoff/pending``, ``top-clock-pin-slew-*-ss``
  now names only the routed top before the ECO stage, and ``top-skew-candidate-ports-ss`` reads
  -55.9 ps.
* ``make signoff`` was not run as one command from a clean clone for 3e61357. Its steps ran one by
  one in the main checkout, on layouts that ``make`` had rebuilt there. No release run was made.
* The scan chains of the target check were taken from the scan flush of 70abe11; the change adds and
  resizes clock buffers only.
