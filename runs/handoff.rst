Hand-off views
==============

``make handoff`` wrote the views of both levels into ``build/handoff``, with the manifest
``build/handoff/manifest.txt``. The views recorded here are of the final layouts as they stood at
02:25: the top of 70abe11 after its ECO stage (``build/top/13_eco``) and the routed tile of 72f4a34
(``build/tile/10_route``). The manifest gives the commit at which each file's rule ran: e75983d to
cb42633 for the tile, whose layout has not changed today, and a14da99 to f164086 for the top. The
tile's constraints were written while the make rules were still uncommitted (the ledger sees no
untracked file), in the form that c60e092 then committed, so their commit does not name those rules.
For the top's files the ledger lists no local change to a file that their rules read, but for one
comment in ``handoff.mk``. The top's constraints were written at 02:13, from the same layout before it
was copied, and the rest of the top's views from the copy. Most of the time went into sign-off's parasitics group, which
extracts the layout and then times every mode at every corner to see that each loaded net carries
parasitics: 632 s for the tile and 3,483 s for the top, with four cores on a machine shared with
other sign-off runs. Every other step took under a minute.

=================== ============== ==============
file, in bytes      tile           top
=================== ============== ==============
GDS                 74,956,312     298,439,066
LEF                 146,977        422,414
netlist             11,529,774     81,791,796
Liberty SS          2,285,775      3,694,109
Liberty TT          2,268,248      3,694,384
Liberty FF          2,265,215      3,673,750
SPEF, each corner   93,076,482     181,040,335
SDC func            421,148        546,349
SDC mbist                          546,349
SDC tap                            546,282
SDC shift           422,041        525,998
SDC capture         422,041        525,998
=================== ============== ==============

The whole folder holds 357 MB for the tile and about 900 MB for the top, the three SPEF files of a
level being links to one file.

Two layouts in one run
----------------------

The first complete run read the layouts by their own paths. The top was rebuilt twice while its
parasitics were being extracted and timed (the power grid of 31d75d6 and the clock tree of 70abe11),
and make had already chosen what to remake, so that run wrote the GDS and the parasitics of one top
and the LEF, netlist, Liberty and constraints of the next. It was found from the dates of the
layout and of the parasitics. Each level's layout is now copied once, with its dates, and every view is made from the copy
(8ca1559). The manifest lists the copies with their checksums.

What the views hold
-------------------

The top's GDS that the flow makes (``build/top/dr_top.gds``) was read at each stage of the day. Its
top cell is ``dr_top``, and the count of each cell placed in it equals that of the components of the
``13_eco.def`` beside it (on the final top, 232 masters and 1,617,956 components). The eight tiles
are instances of a ``dr_tile`` cell with the tile's whole layout (747,427 instances, 108 by 108 um).
The eight ``fakeram_256x64`` are empty cells, since the kit has only the SRAM's abstract. The
hand-off writes its own GDS with the same script from its copy of the DEF, with its own tile GDS
merged in.

The tile's LEF, netlist and three Liberty views, written again from the routed tile one corner a
session, equal those in ``build/tile/views`` byte for byte, so the views handed off are those that
the top was built on and that sign-off read.

The top's Liberty views count no boundary path that starts or ends at an SRAM, at any corner, so
they do not rest on the SRAM's typical-only model. The model writer warned that it leaves out
exceptions with ``-through`` or ``-to``. The only such exceptions on ports are the functional setup
false paths of the scan outputs and the bound of ``rst_n`` on the AXI ready outputs, and the
integration notes say what the chip must keep. The abstract has 1,212 signal pins (516 on each of
the west and east edges on M4 and M6, 180 on the south edge on M7) and takes every M9 strap of the
mesh into the VDD and VSS pins. The insertion delay and the mean register arrival of ``clk`` are:

======================================== ========== ========== ==========
``clk`` at the registers, rising edge    SS         TT         FF
======================================== ========== ========== ==========
earliest (``min_clock_tree_path``)       189.8 ps   147.7 ps   125.2 ps
mean                                     297.0 ps   232.0 ps   197.6 ps
latest (``max_clock_tree_path``)         394.6 ps   303.6 ps   254.8 ps
mean of ``axi_clk``                      312.7 ps   241.7 ps   203.7 ps
======================================== ========== ========== ==========

The Liberty figures are at the smallest input slew, and the means are the views runs' own print.

Sign-off's extraction is written out once for each corner, and the three SPEF files of each level
are the same file, since one set of RC rules serves every corner. The tile's Liberty views come from the
tile flow's own extraction, not from sign-off's. An extraction of the routed tile in the layout tool
with the same rules, as the views script makes it, gives 44.8 pF over the tile's 60,418 nets against
sign-off's 40.6 pF, so the two are not interchangeable. The top's views are written on sign-off's.

As a test of the bundle, the delivered netlist (the tile's module ahead of the top's) was read with
the SS Liberty of the cells and the SRAM, the top's SPEF and the tile's SPEF on each ``u_tile_N``,
and timed flat with ``dr_top_func.sdc``: worst setup +11.2 ps and hold +23.8 ps at SS, no failing
end. 82 drivers had no parasitics, and each drives a net with no load: unused carry outputs of adder
cells, and a ``scan_mode`` buffer in each tile (``scan_mode_buffer869``). On the top of 31d75d6 the
same probe also found eight of the top's clock buffers driving nothing (``clkbuf_9_0__f_clk`` to
``clkbuf_9_7__f_clk``), and the top of 70abe11 no longer has them. The probe is not a sign-off
check, and its constraints reference the top's registers alone, where the checks beside sign-off
take the mean over every register of the flat design.

Found, and open
---------------

* The top's M5 supply straps outside the macros end at y = 308.903 um, 0.023 um past the die's
  north edge at 308.880 um, on every top of the day. They stand out of the outline in the GDS, and
  the LEF's blockages reach 308.903 um too. The tile's layout stays inside its outline.
* Each tile holds an unloaded ``scan_mode`` buffer (``scan_mode_buffer869``), above.
* The SRAM has no layout in the kit, so the top's GDS holds it as an empty cell, which the chip must
  fill.

Not run: DRC and LVS of the hand-off's own GDS, a comparison of the LEF abstracts with the GDS, and a
comparison of the top's Liberty views with flat timing beyond the probe above.

Views of the top of 3e61357
---------------------------

Once the top was rebuilt with the ECO stage's clock repair, ``make handoff`` ran again in the main
checkout (15:34 to 16:34, four cores). Only the top's rules ran: the layout copy and the GDS at
d0e70e9, sign-off's parasitics, the timing views, the netlist and the constraints at ac1a35f, with no
local change. The tile's files stayed from the run above, since the tile's layout did not change. The
manifest again lists 28 files. The top's GDS is streamed from a copy of the DEF that sign-off's whole
run of 3e61357 read (``runs/top_clock_eco.rst``). It differs from that run's GDS in 3,048 bytes. The first
30 of them (``cmp -l``) lie in the time stamps of the library and structure headers; the rest were not
traced.

Views of the top of df9cb52
---------------------------

``make handoff`` ran again at 7bc03d8 (build folder ``/var/cache/roseburg/buildR8``, four threads),
on the routed tile of e391cee and the top of df9cb52 after its ECO stage, which that folder's ECO
stage had rebuilt byte for byte at fd42b74. It wrote the same 28 files and the manifest in about an hour, most of
it in sign-off's parasitics group of each level, as before.

=================== ============== ==============
file, in bytes      tile           top
=================== ============== ==============
GDS                 76,449,570     295,405,246
LEF                 147,564        426,594
netlist             11,683,738     82,644,094
Liberty SS          2,285,107      3,564,803
Liberty TT          2,277,065      3,429,598
Liberty FF          2,267,715      3,426,731
SPEF, each corner   95,192,265     172,496,601
SDC func            410,504        533,553
SDC mbist                          533,553
SDC tap                            533,486
SDC shift           411,397        521,142
SDC capture         411,397        521,142
=================== ============== ==============

The clock of the top as a block, from its Liberty views (smallest input slew, rising edge) and the
views runs' own print of the mean:

======================================== ========== ========== ==========
``clk`` at the registers, rising edge    SS         TT         FF
======================================== ========== ========== ==========
earliest (``min_clock_tree_path``)       212.9 ps   167.1 ps   142.7 ps
mean                                     294.5 ps   229.3 ps   194.4 ps
latest (``max_clock_tree_path``)         387.2 ps   299.5 ps   251.9 ps
mean of ``axi_clk``                      311.1 ps   242.1 ps   205.5 ps
======================================== ========== ========== ==========

What the sections above say of the views' form (one session a corner, the tile's views equal to
those the top was built on, the boundary paths that leave out the SRAMs) was not checked again on
these files.


Views of the top of e1b8646
---------------------------

``make handoff`` ran again at e1b8646 (build folder ``/var/cache/roseburg/buildF``, four threads,
from 07:14 to 09:24), on the routed tile of a16fe65 and the top routed at 495ece2 after its ECO
stage of e1b8646. The manifest lists one local change for every file, ``signoff/pending``, which no
hand-off rule reads. It wrote the same 28 files; the tile's LEF, netlist and Liberty views equal
those that the top was built on, as the rule checks. Most of the time went into sign-off's
parasitics group of the top (about two hours, beside sign-off's whole run of the same top).

=================== ============== ==============
file, in bytes      tile           top
=================== ============== ==============
GDS                 75,628,852     331,081,524
LEF                 147,564        426,594
netlist             11,681,351     79,603,350
Liberty SS          2,289,523      3,702,057
Liberty TT          2,280,358      3,686,604
Liberty FF          2,267,858      3,672,133
SPEF, each corner   94,071,156     247,612,817
SDC func            410,504        558,110
SDC mbist                          558,110
SDC tap                            558,043
SDC shift           411,397        526,347
SDC capture         411,355        526,305
=================== ============== ==============

The tile's capture constraints now differ from its shift constraints, since capture leaves
``scan_en`` free.

The clock of the top as a block, from its Liberty views (smallest input slew, rising edge) and the
views runs' own print of the mean:

======================================== ========== ========== ==========
``clk`` at the registers, rising edge    SS         TT         FF
======================================== ========== ========== ==========
earliest (``min_clock_tree_path``)       235.3 ps   185.8 ps   159.8 ps
mean                                     296.6 ps   232.5 ps   198.4 ps
latest (``max_clock_tree_path``)         400.2 ps   312.2 ps   264.6 ps
mean of ``axi_clk``                      340.1 ps   265.9 ps   226.7 ps
======================================== ========== ========== ==========

The top's Liberty views give ``clk`` a ``minimum_period`` of 820.3 ps at SS (617.3 ps at TT, 513.1
ps at FF), above the 740.7 ps period, where sign-off's minimum-period check of the same top reads
712.3 ps (at ``u_tile_0/clk``, as the tile's own view gives) and its worst setup in func at SS
+23.6 ps. Which paths the view's figure comes from was not traced. The earlier views' figure was
not recorded, so whether it is new is not known. A chip team that reads the Liberty's minimum
period would take the block to be slower than it is; this stands as an open point of the hand-off.

The minimum period of the top's views
-------------------------------------

The views of the top of e1b8646 gave ``clk`` a ``minimum_period`` of 820.3 ps at SS, above the
period. Its path is ``u_event_buffer.read_pointer[2]`` into
``u_event_buffer.u_sram_6.write_data_q[35]``, which the views session read at -79.6 ps of setup
and sign-off at +33.5 ps. The clock side was the same in both, and the data took 734.7 ps against
621.8. The views session sourced the stages' settings of the layout tool, whose aim for the layout
counts crosstalk, a share on late data (1.04 on this top) and the stacking of gate inputs, none of
which sign-off counts; the flow's closing reports leave them out. The view misstated the block:
with the closing reports' settings the same session wrote 715.8 ps at SS, from
``u_refit_arbiter.granted_1[2]`` into ``u_event_buffer.u_sram_0.address_q[0]`` (+24.9 ps, sign-off
+25.2 ps), and no path of the block needs more than the 740.7 ps period. The other arcs moved with
it: on average about 63 ps less setup, 22 ps less hold and 35 ps less clock-to-output at SS, and
the sampled port paths then read within about 11 ps of sign-off, but for ``cand_credit`` and
``surv_data[0]``, 23 to 40 ps apart, whose cause was not traced.

``flow/top/views.tcl`` now sources the closing reports' settings after the parasitics are read.
``scripts/view_period.py`` reads the period of ``clk`` from the constraints that a level's views
were timed with and the ``minimum_period`` of ``clk`` from each view, and both view rules of
``handoff.mk`` run it before the views are linked into the hand-off. On the views of e1b8646 it
fails::

    view_period: .../handoff/top/dr_top_SS.lib at SS: minimum period of clk 820.3 ps is above its
    period of 740.7 ps (flow/top/views.sdc)

and it fails as well on a view with no ``minimum_period``, a missing file, a cut Liberty file and
constraints whose period it cannot resolve. It reads only the constraint lines that set the period
(numeric ``set``, ``source`` of a literal path and ``create_clock -period``), so a view written
with the stages' settings still passes at TT and FF.

The tile's views are written by ``flow/common/views.tcl`` with the stages' settings as well. Read
again with the closing reports' settings, its minimum period is 705.7 ps at SS against 712.3 ps in
its views (411.4 against 414.7 ps at FF), and its arcs read 15 to 52 ps faster on average. Its
views are therefore pessimistic, the top is built on them, and sign-off times the tiles at the top
with them; they stay as they are until the top is laid out again.

Views of the top of b7e554d
---------------------------

``make handoff`` ran again at b7e554d (build folder ``/var/cache/roseburg/buildF``, four threads,
from 16:21 to 17:35), on the routed tile of a16fe65 and the top routed at 495ece2 after its ECO
stage of b7e554d, beside sign-off's runs of the same top. The tile's views were written again, since
their rule now runs the period check, and equal those that the top was built on; the tile's GDS,
parasitics and constraints were kept from the run at e1b8646. The top's parasitics group took 72
minutes. The manifest lists 28 files, and the top's views list one local change, the README's
picture, which no hand-off rule reads.

=================== ============== ==============
file, in bytes      tile           top
=================== ============== ==============
GDS                 75,628,852     331,112,334
LEF                 147,564        426,594
netlist             11,681,351     79,602,683
Liberty SS          2,289,523      3,508,112
Liberty TT          2,280,358      3,457,720
Liberty FF          2,267,858      3,398,955
SPEF, each corner   94,071,156     247,609,702
SDC func            410,504        533,932
SDC mbist                          533,932
SDC tap                            533,865
SDC shift           411,397        526,347
SDC capture         411,355        526,305
=================== ============== ==============

The period check passed on both levels' views:

======================================== ========== ========== ==========
``minimum_period`` of ``clk``            SS         TT         FF
======================================== ========== ========== ==========
tile                                     712.3 ps   517.0 ps   414.7 ps
top                                      716.7 ps   530.5 ps   441.4 ps
======================================== ========== ========== ==========

The clock of the top as a block, from its Liberty views (smallest input slew, rising edge) and the
views runs' own print of the mean. The AXI branch now comes 20 ps earlier at SS than on the top of
e1b8646, since the ECO stage hangs its gate one level higher on the clk tree:

======================================== ========== ========== ==========
``clk`` at the registers, rising edge    SS         TT         FF
======================================== ========== ========== ==========
earliest (``min_clock_tree_path``)       236.0 ps   186.5 ps   160.5 ps
mean                                     297.3 ps   233.1 ps   199.0 ps
latest (``max_clock_tree_path``)         399.6 ps   311.6 ps   264.1 ps
mean of ``axi_clk``                      320.3 ps   253.0 ps   218.0 ps
======================================== ========== ========== ==========
