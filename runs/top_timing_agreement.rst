Top: the flow's timing against sign-off's
=========================================

The top's ECO stage ends with a timing report of its own on the routed and extracted top, and
sign-off's slack check times the same layout again. On the final top (f3e21ac with the ECO stage of
1c07bd7) the two disagreed by 48 ps. The stage's report read setup WNS -29.3 ps (TNS -6,647.5 ps)
at SS, while sign-off passed every mode and corner with setup +19.1 ps. Two timers that disagree by
that much on one database leave the flow's figures without meaning, so we timed that database again
both ways and took the difference apart.

Nearly all of it is the router's aim at sign-off. The router does not time by the tables alone: its
default aim (Tools, Files) adds a crosstalk term and a 4% share on late data, so that it
foretells a sign-off that counts crosstalk. Our sign-off times by the Liberty tables on its own
extraction, with no crosstalk. Without those terms the router reads +18.5 ps on its own
extraction and +19.9 ps on sign-off's, against sign-off's +19.1 ps.

What was compared
-----------------

Both sides timed the database kept from that run. Its DEF is byte for byte the one that sign-off
exported for its slack and electrical run (``signoff run signoff/top.toml --only slack,electrical``),
whose scripts and reports we read.

* The flow: the router as the flow runs it on a saved database (the settings and constraints of
  ``flow/common/open.tcl``, the TAP mode's SDC, the tool settings of the build, 4 threads), with its
  own extraction. We timed it at SS alone, and in the ECO stage's own order: SS and FF in one
  session, the constraints read again while the routed layout's parasitics are loaded, then the
  closing extraction and ``flow/common/report_timing.tcl``. The second reproduced the stage's report
  exactly (-29.3 ps, TNS -6,647.5 ps, hold +2.1 ps).
* Sign-off: one session for each mode and corner in openroad, with the kit's SS Liberty (its
  sequential libraries in copies that drop the clock gates' ``when`` conditions), the tile's SS view,
  the layout exported from the DEF, its own extraction (one file, read for every corner), the
  committed SDC read from the project's root after the parasitics, every clock propagated and
  on-chip variation. A session of ours with the same inputs matched its report on every end that
  we compared, within 0.1 ps (+19.1 ps).

The parasitics kept beside the old database are sign-off's extraction of the layout before the ECO
(77,222 nets, against 77,395 in the final top), not of the final top. We used the extraction from
sign-off's slack run of the final top.

Where the 48 ps went
--------------------

Each row changes one thing against the row above it (setup at SS in the TAP mode). The second
column is the worst end, the third is ``cand_valid`` into ``u_cand_in.port_valid``, the end of
sign-off's worst path, and the fourth is the end of the stage's worst path, ``u_cand_in.head_data[146]``.

====================================================== ========= ============ ============ ===========
reading                                                WNS       port_valid   head_data    TNS
====================================================== ========= ============ ============ ===========
ECO stage's report (SS and FF, own extraction, aim)    -29.3     -25.8        -29.3        -6,647.5
SS alone, constraints read on the saved database       -29.3     -25.3        -29.3        -6,392.8
aim without its 4% share on late data                  -17.1     -17.1        -1.9         -2,357.4
aim without its crosstalk term either                  +18.5     +18.5        +187.8       0
tables alone (no stacked-input term, no port growth)   +18.5     +18.5        +194.5       0
sign-off's extraction in place of the router's         +19.9     +19.9        +199.5       0
constraints read after the parasitics                  +19.6     +19.6        +199.5       0
sign-off's timer on sign-off's inputs                  +19.1     +19.1        +199.9       0
====================================================== ========= ============ ============ ===========

The terms interact, so the order matters. On sign-off's extraction the whole aim costs 46.9 ps at
the worst end, of which the share takes 8.2 ps first and the crosstalk term 38.7 ps after it. The
stacked-input term moved no end by more than 2 ps while the crosstalk term was on, and port growth
moved none.

The stage's worst path shows the crosstalk term plainly. The flow read the scan flop
``u_cand_in.port_data[146]`` at 263.3 ps from clock to QN, at 112.8 ps of output slew on 6.6 fF.
On the same extraction and at the same slew the tables give 142.0 ps (138.5 ps on sign-off's
extraction). The three buffers behind it read 70 to 84 ps each against 50 to 58 ps, and the path
reads 228 ps longer in all.
Sign-off gives that end +199.9 ps, with its worst path from ``u_cand_in.stored[1]``.

=============================== ============================== ============================== ===============
item                            flow's report                  sign-off                       setup effect
=============================== ============================== ============================== ===============
crosstalk term                  on, late edges slowed by       none                           +35.6 ps WNS
                                switching neighbours
share on late data              1.04 (the SRAM's Liberty has   1                              +12.2 ps WNS
                                other slew marks)
stacked inputs, port growth     on                             off                            0 at WNS,
                                                                                              6.7 ps at
                                                                                              head_data
parasitics                      router's extraction            openroad's extraction of the   +1.4 ps; hold at
                                                               exported DEF                   FF 2.1 ps less
reference register of the port  chosen as the constraints are  chosen with the extracted      -0.3 ps (+0.5,
budgets                         read, over SS and FF, with     wires in, one corner, by       -0.3, -0.5 by
                                the parasitics then loaded     sign-off's own helper          step)
derates                         0.95 and 1.05 on cells and     same                           0
                                nets, 0.90 and 1.10 on the
                                SRAM
clock uncertainty               22 ps setup, 8 ps hold         same                           0
CRPR                            none on port paths, 24.4 ps    same                           0
                                on ``head_data[146]``
latency, virtual clocks         propagated clocks, no virtual  same                           0
                                clock; port delays from a
                                ``-reference_pin``
corner libraries                kit's SS Liberty, tile's SS    same, clock gates' ``when``    0 (kit's files:
                                view                           dropped                        same slacks)
SDC                             TAP mode                       TAP mode (func and MBIST       0
                                                               read the same at SS)
=============================== ============================== ============================== ===============

The router's extraction gives the signal wires 13% more capacitance than sign-off's at the median
(7% in total) and 1.6% less resistance. The via resistances are the same in both, and every
extraction version of the router gave the same slacks. That difference costs the port inputs about
1.4 ps of setup and gives them about 2 ps of hold at FF. The reference register is the register
nearest the mean clock arrival, from which the port budgets count. Which register that is depends
on the parasitics and corners loaded when the SDC is read, and moved the input ends by up to 2 ps.

The change
----------

Only the report changes. The ECO stage now sources the build's report settings after the database
is saved and before its closing report, and the build gives the router's table-only aim there
(``tools/pnr_report_settings.tcl``, through ``FLOW_REPORT_HOOK``). The repairs keep their aim, so
the layout is the same. On the old database, in the stage's own order, the report reads:

=================================== ============== ============== ==============
end (worst 20 of the old report)    before         after          sign-off
=================================== ============== ============== ==============
u_cand_in.head_data[146]            -29.3          +194.5         +199.9
u_cand_in.port_valid                -25.8          +17.9          +19.1
u_cand_in.port_data[219]            -22.1          +20.2          +22.0
u_cand_in.port_data[291]            -20.8          +25.3          +28.0
u_cand_in.port_data[259]            -20.4          +23.1          +25.3
u_cand_in.head_data[427]            -19.1          +139.3         +140.5
u_cand_in.port_data[319]            -17.8          +21.6          +23.1
u_cand_in.port_data[168]            -17.8          +24.5          +26.0
u_cand_in.port_data[136]            -17.5          +22.8          +23.7
u_cand_in.head_data[297]            -17.4          +134.2         +144.4
u_cand_in.port_data[187]            -17.0          +21.3          +22.9
u_cand_in.port_data[280]            -16.8          +19.9          +21.6
u_cand_in.port_data[128]            -16.7          +20.2          +21.2
u_cand_in.port_data[142]            -16.7          +23.1          +23.9
u_cand_in.port_data[255]            -16.5          +25.3          +27.7
u_cand_in.port_data[474]            -16.5          +23.4          +24.8
u_cand_in.port_data[454]            -16.4          +20.4          +21.9
u_cand_in.port_data[169]            -16.3          +22.8          +24.0
u_cand_in.port_data[207]            -16.3          +24.1          +25.9
u_cand_in.port_data[140]            -16.3          +24.2          +25.2
setup WNS / TNS                     -29.3 / -6,647 +17.9 / 0      +19.1 / 0
hold WNS (SS and FF)                +2.1           +9.6           +8.5 at FF
=================================== ============== ============== ==============

The worst 20 ends of the new report are all candidate inputs, and each reads 1.0 to 2.4 ps under
sign-off. Every port end above reads 0.8 to 2.7 ps under it. The two inner ends that read 5 and
10 ps under it have over 130 ps in hand, and the gap there is the extraction. Hold on sign-off's
worst 20 ends at FF reads 0.1 to 1.6 ps over sign-off, so the report's hold is slightly kind. The
stage's 3 ps hold margin covers that. Timed at SS alone, as a script on the saved database runs,
the report reads +18.5 ps.

Not changed, not checked
------------------------

* The repairs still aim at a sign-off with crosstalk. On this top that made every repair chase
  about 47 ps of setup that sign-off does not see, and pad the candidate inputs' hold on readings 4
  to 7 ps below sign-off's. The aim is a tool setting that changes what the flow builds. It is left
  as it is until a rebuild with the table-only aim has been tried and signed off.
* The other stages' reports (placement, clock tree, routing) still read with the aim. The routed
  top's -21.9 ps is such a reading. The hook belongs at the top of ``report_timing.tcl``, but that
  file is a prerequisite of every layout stage at both levels, and a change there makes make
  redo both layouts from placement.
* The reasons given in "Top: routing on the frozen tile" and in the pending row ``top-route-setup``
  (the port registers' clock across corners, and hold buffers) do not explain the flow's miss. It is
  the aim's crosstalk term. "Checks beside sign-off on the final layouts" also says that sign-off
  read the candidate inputs at -21.9 ps, which it did not (+19.1 ps).
* Why the router's extraction reads more wire capacitance than sign-off's was not traced.
* Only setup at SS and hold at FF in the TAP mode were compared end by end. The other modes and
  corners rest on sign-off's own figures.
* The tile's timing views are written by the router under the same aim. Both readings of the top
  take the same views, so this does not enter the 48 ps, but whether the views carry the crosstalk
  term was not checked.

The sessions, their scripts and their outputs are in ``build/timing_E`` (not committed). The flow's
readings are the sessions ``flowSS``, ``partsSS`` and ``partsSSx``, the stage's order is
``demo_stagebefore_multi`` and ``demo_afterstage_multi``, and our session with sign-off's inputs is
``staSO`` (``staSO_FF`` for hold).
