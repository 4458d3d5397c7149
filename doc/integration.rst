Roseburg-DR integration notes
=============================

Roseburg-DR is a hard block of 516.294 by 311.850 um that sits between the
track finder and the survivor receiver of the trigger ASIC. It takes
candidates on its west edge and sends survivors on its east edge, and its
control, test, clock and reset pins are on the south edge. These notes list
what the chip must provide around the block and the views it gets of it. The
ports and protocols themselves are in :doc:`interface`.

Figures below name the run that made them. Those that rest on the SRAM's
Liberty model, which is typical only (``fakeram_256x64``), are marked as
estimates.


Pins and port budgets
---------------------

The candidate and survivor pins are on M4 and M6 of the west and east edges,
and the south pins on M7. The block uses every metal layer, signals on M1 to M7
and power on M8 and M9, so chip signals must not be routed over it.

Each budget below is the share of the cycle that the chip may use outside the
block: for an input from the clock edge to the pin, and for an output from the
pin to the setup of the chip's register. The block's constraints take the edge
at the mean clock arrival at the block's registers, which is the edge at the
``clk`` pin plus the insertion delay given under Clock. Every minimum is 0, so
the block meets hold as long as nothing outside launches or captures before
that edge. Inputs are driven through ``BUFx2_ASAP7_75t_R`` and every
output drives 8 fF in the block's constraints.

.. list-table::
   :header-rows: 1
   :widths: 38 16 22 24

   * - pins
     - modes
     - budget outside
     - counted from
   * - ``cand_data[511:0]``, ``cand_valid``, ``cand_sop``, ``cand_eop`` in,
       ``cand_credit`` out
     - func, mbist, tap
     - 482 ps (65%)
     - ``clk`` at the registers
   * - ``surv_credit`` in, ``surv_data[511:0]``, ``surv_valid``,
       ``surv_sop``, ``surv_eop`` out
     - func, mbist, tap
     - 296 ps (40%)
     - ``clk`` at the registers
   * - ``axi_*`` but ``axi_aclken``
     - func, mbist, tap
     - 740.7 ps (50% of the AXI period)
     - ``axi_clk`` at the registers
   * - ``axi_aclken``
     - func, mbist, tap
     - 370.35 ps (50%)
     - ``clk`` at the registers
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n`` in
     - every mode
     - 10 ns (50%)
     - rising edge of ``jtag_tck``
   * - ``jtag_tdo`` out
     - every mode
     - 10 ns (50%)
     - falling edge of ``jtag_tck``
   * - ``scan_in[31:0]``, ``scan_en``, ``scan_mode`` in, ``scan_out[31:0]``
       out
     - shift, capture
     - 4 ns (40% of 10 ns)
     - ``clk`` at the registers
   * - ``cand_*``, ``surv_*``, ``rst_n``
     - shift, capture
     - 4 ns (40%)
     - ``clk`` at the registers
   * - ``axi_*``
     - shift, capture
     - 5 ns (50%)
     - ``clk`` at the registers

``rst_n`` is asynchronous in the functional modes and is described under
Reset. In the functional modes the scan pins keep their hold check, but their
setup is not checked, because the chip holds ``scan_en`` and ``scan_mode``
low there. The TRST removal is not checked either (see Reset).

The candidate budget leaves no room for a retiming flop between the finder and
the block, so the finder's output flops must be placed near the west edge and
clocked from the same tree as the block's ``clk`` pin, balanced to the block's
register arrival. The survivor receiver sets the drain rate with its credits.
A receiver that holds 8 beats cannot return credits fast enough for a beat
every cycle, so long drains are paced by it and the latency grows (by 16
cycles for an event of 128 survivors in the testbench). A receiver of 16 beats
keeps up. The figures are in :doc:`plan`, section Throughput.


Clock
-----

The block has one clock root, the ``clk`` pin at the centre of the south edge.
Its tree runs north into the spine and along it to the tiles, the SRAMs and the
port registers at both ends. The chip clock must reach that pin at 1.35 GHz
(740.7 ps) in functional use and at 100 MHz in scan shift and capture. The
block's constraints keep 22 ps of setup and 8 ps of hold uncertainty on every
clock and derate cell and wire delays by 5% (10% on the SRAM's arcs), so the
chip's own jitter and skew to the pin come on top.

The insertion delay from the ``clk`` pin to the block's registers is given by
the top's Liberty views (``min_clock_tree_path`` and ``max_clock_tree_path``
of ``clk``, here at the smallest input slew). The mean arrival, from which the
port budgets count, was read on the same layout and parasitics when the views
were written (runs record "Hand-off views", section "Views of the top of
b7e554d"):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - rising edge at the registers
     - SS
     - TT
     - FF
   * - earliest register
     - 236.0 ps
     - 186.5 ps
     - 160.5 ps
   * - mean, ``clk``
     - 297.3 ps
     - 233.1 ps
     - 199.0 ps
   * - latest register
     - 399.6 ps
     - 311.6 ps
     - 264.1 ps
   * - mean, ``axi_clk``
     - 320.3 ps
     - 253.0 ps
     - 218.0 ps

The same Liberty views give ``clk`` a ``minimum_period`` of 716.7 ps at SS
(530.5 ps at TT, 441.4 ps at FF), within the 740.7 ps period. The views are
timed as sign-off times the block, by the tables alone on sign-off's
parasitics. The tile's own views, on which the top was built and signed off,
are slower than that reading (712.3 ps of minimum period at SS, against 705.7
ps), so boundary paths through a tile read pessimistic by up to a few tens of
ps.

``axi_aclken`` comes from the chip's clock controller, is timed to ``clk``, and
must be high in every second ``clk`` cycle, exactly the cycle that ends on a
rising edge of the 675 MHz AXI clock. The AXI master must run on that 675 MHz
clock, whose rising edges are those ``clk`` edges. The block gates its own
``axi_clk`` from ``clk`` with it. With the wrong phase, every AXI transfer is
taken one core cycle off the master's clock and fails timing.

``jtag_tck`` is asynchronous to ``clk`` at 50 MHz.


Reset
-----

``rst_n`` resets the core and the AXI logic. It must be low for at least 16
``clk`` cycles with ``clk`` running. It asserts at once, through the clear of a
two-flop synchronizer, and is released through that synchronizer. The block's
constraints bound its path from the pin to the synchronizer's clear to one
``clk`` period (740.7 ps) and to the AXI ready outputs to two, and check no
hold or removal on it, so the chip may release it at any time against ``clk``.
In scan mode the synchronizer is bypassed and ``rst_n`` is a synchronous input
with the 4 ns budget of the other core pins.

``jtag_trst_n`` resets the TAP alone, must be low for at least one TCK period
(20 ns) and must be released while ``jtag_tms`` is high. Its delay is bounded
to one TCK period, half of it outside, and its removal is not checked. :doc:`plan`
says what each reset alone does.

``rst_n`` does not reset the TAP. At power-up the TAP must be reset by
``jtag_trst_n``, or by five TCK cycles with ``jtag_tms`` high. Until then its
MBIST start level is unknown, and a start level that comes up high makes the
block hold back candidate credits.

The block's count of survivor credits starts from 0 at every reset, so the
survivor receiver must be reset with the same ``rst_n``, and the finder's count
of candidate credits must start from 0 at every ``rst_n`` too. The block, the
finder and the survivor receiver must leave reset within 8 ``clk`` cycles of
each other. The rule comes from the reset path of the RTL:

* the core reset is released at the second ``clk`` edge after ``rst_n`` rises,
  and every unit registers it once more, so the stream units leave reset at
  the third edge (one edge later when the synchronizer's first stage goes
  metastable),
* the candidate input then waits 16 cycles before it sends its 8 credits, so
  the finder sees them at the 21st to 28th edges after ``rst_n`` rises, and
* the survivor output ignores ``surv_credit`` until the third edge.

Each side that sends credits waits 16 cycles after its own release before the
first one. With 8 cycles of skew at most, the first credit in either direction
therefore reaches a side that has been out of reset for at least 8 cycles,
which also covers the cycle that a synchronizer can add. The block's
constraints do not time ``rst_n`` against the neighbours' resets, so the chip
must meet the rule with its own reset tree. If the finder and the receiver
release their resets through two-flop synchronizers as the block does, one
``rst_n`` released to all three keeps them within one or two cycles.


Power
-----

The block takes its supply from a bump array at 50 um pitch over the whole die,
10 columns by 6 rows centred on it, with VDD and VSS alternating (30 of each).
Column c is at x = 33.147 + 50c um and row r at y = 30.925 + 50r um from the
block's lower left corner. A bump is VDD where c + r is even and VSS where it
is odd:

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - y (um)
     - 33.1
     - 83.1
     - 133.1
     - 183.1
     - 233.1
     - 283.1
     - 333.1
     - 383.1
     - 433.1
     - 483.1
   * - 280.925
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 230.925
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 180.925
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 130.925
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
   * - 80.925
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
   * - 30.925
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS
     - VDD
     - VSS

Each bump's 16 um pad lands on the M9 mesh straps of its own rail that lie
under it. The abstract LEF gives every M9 strap as a VDD or VSS pin, so the pin
shapes under a bump show where it connects. The map follows from the die and
the bump pitch in the top's power grid stage, and sign-off's drop analysis
feeds the grid at the same places.

The static IR drop inside the block must stay within 2.4% per rail at the
workload's power (0.8% in the tiles and 1.6% in the top grid), which is 3% at
1.25 times that power. The drop in the chip's own bumps and package is outside
that budget.

The power and the top grid's drop are those of sign-off's run of the final top
of b7e554d (runs record "Top: write queue, MBIST status under the core reset,
scan_en in capture", section "Sign-off of b7e554d"), at TT on the
workload at 740.7 ps, with activity from the testbench's workload run at 6 cells
a tile. That run has no cell delays, so
glitch power is left out. The tiles count with the 32.12 mW of the tile's own
sign-off run (the tile of a16fe65). The drop is static, with ideal supplies at
points along every strap under each bump. The figures at 1.25 times the power
are scaled, since the static drop follows the current, and were not run. Every
figure here rests on the SRAMs being taken at 3 mW each, as the specification
assumes, and is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - workload
     - 1.25 times the workload
     - limit at the workload
   * - power of the block
     - 376.9 mW
     - 471.1 mW
     -
   * - of which the eight tiles
     - 257.0 mW (8 x 32.12)
     - 321.2 mW
     -
   * - of which the eight SRAMs
     - 24 mW (assumed)
     - 30 mW
     -
   * - drop in the top grid, VDD
     - 1.30% (9.1 mV, at the spine's west edge)
     - 1.62%
     - 1.6%
   * - drop in the top grid, VSS
     - 1.20% (8.4 mV, at the spine's west edge)
     - 1.49%
     - 1.6%
   * - drop in the tile
     - 0.52% (VDD 0.51%, VSS 0.52%)
     - 0.65%
     - 0.8%


Test
----

The block has five timing modes, each with its own SDC in the hand-off: func
(normal operation), mbist (March C- at speed, MBIST owning the SRAMs), tap
(TAP at 50 MHz with the core running), shift and capture. The chip enters them
as follows.

Functional use, and the mbist and tap modes, hold ``scan_mode`` and
``scan_en`` at 0. A scan test holds ``scan_mode`` at 1 for the whole test. The
clock gates are then open, the core reset follows ``rst_n`` without the
synchronizer, the SRAM outputs are bypassed and the MBIST start is blocked.
``clk`` runs at 100 MHz, ``scan_en`` at 1 shifts the 32 chains from
``scan_in[i]`` to ``scan_out[i]`` (shift mode) and ``scan_en`` at 0 lets the
flops load their functional inputs (capture mode). Each chain passes through one
tile, with lockup latches where it enters and leaves it, and the TAP and the
synchronizers are on no chain. The pin values of each mode, the shift and
capture protocol, and the chain order and lengths are in :doc:`test_pins`
(sections Values in each mode, Scan shift and capture, and Chains).

The TAP is an IEEE 1149.1 TAP with a 4-bit instruction register. Its IDCODE is
0x1D501001 with manufacturer field 0, which the chip team assigns. TDO is
driven low outside the shift states rather than tri-stated, so a chip-level TAP
chain must select it with its own multiplexer.

The SRAMs are tested by March C- at speed through the TAP, with ``scan_mode``
at 0:

#. Shift instruction 0x4 (``MBIST_CTRL``) and load 1.
#. The block holds back candidate credits once no event is open, waits until
   it is idle and runs the march, about 1.9 us at 1.35 GHz.
#. Shift instruction 0x5 (``MBIST_STATUS``) and read 74 bits until bit 0
   (done) is 1. Bit 1 is any failure, bits 9 to 2 the failing macros and
   bits 73 to 10 the first failing address of each macro.
#. Shift instruction 0x4 and load 0. The block frees the SRAM port and
   candidate credits resume.

The finder can keep sending during the test. Its credits stop and resume as
above, so no candidate is lost.


Hand-off views
--------------

``make handoff`` builds the views of the tile and of the top as a block for the
chip into ``build/handoff/tile`` and ``build/handoff/top``, from the final
layouts that the Makefile names (the top after its ECO stage and the routed
tile). Each layout is copied once, so that every view of a level is of the same
layout even when the flow rewrites it meanwhile. Nothing of it is committed.
``build/handoff/manifest.txt`` lists every file, the copied layouts included,
with its size and checksum, the commit at which its rule ran, and the make
target and log of that run. The run and the sizes of its files are in the runs
record "Hand-off views".

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content and use
   * - ``dr_top.gds``
     - The layout of the block with the eight tiles merged in, for the chip's
       GDS merge, DRC and LVS. The kit gives the SRAM as an abstract only, so
       ``fakeram_256x64`` is an empty cell, placed eight times, whose layout
       the chip must supply. ``dr_tile.gds`` is the tile alone.
   * - ``dr_top.lef``
     - Abstract for the chip's floorplan and routing: the outline, 1,212
       signal pins, every metal and Vt layer blocked over the whole outline,
       and VDD and VSS pins on the M9 straps where the bumps land.
       ``dr_tile.lef`` is the tile's, as the top used it.
   * - ``dr_top_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model of the block in functional mode at SS (0.63 V, 100 C), TT
       (0.70 V, 25 C) and FF (0.77 V, 0 C), for the chip's timing with the
       block as one cell: port checks, clock-to-output arcs, the insertion
       delay and pin loads. The tile has the same three.
   * - ``dr_top.v``
     - The final scan-stitched netlist of the block, the module ``dr_tile``
       ahead of ``dr_top``, which places it eight times, for the chip's
       netlist, LVS and gate-level simulation. The SRAM is a black box, and
       the fill and tap cells are in it too. ``dr_tile.v`` is the tile
       alone.
   * - ``dr_top_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics of the top's own nets, for timing the block in the chip
       from its netlist. The tile's ``dr_tile_*.spef`` go on each
       ``u_tile_N`` (``read_spef -path``).
   * - ``dr_top_func.sdc``, ``_mbist``, ``_tap``, ``_shift``, ``_capture``
     - The block's constraints of each mode, for timing it from its netlist
       and parasitics. The tile has func, shift and capture.

The test-pin description, with the chain order and lengths, is
:doc:`test_pins`, which ``make handoff`` does not build.

The Liberty views are written one corner a session, as a model written with
several corners loaded takes the slow corner's clock-to-output at the fast
one. They come from the functional constraints without port drivers, since
the model would count the clock port's driver into every arc, with the
tile's and the SRAM's Liberty of the corner loaded. The top's are written on
the parasitics below, the tile's on the tile flow's own extraction, which reads
about 10% more net capacitance than sign-off's (runs record "Hand-off
views"). The functional mode holds scan off, so the models have no
shift arcs, and ``scan_in`` has hold arcs only. A Liberty model carries no
exceptions, so the chip's constraints must leave the setup of ``scan_out``
unchecked in functional use, as the block's SDC does. No arc of the top's
model starts or ends at an SRAM (the view runs count none at each corner), so
the models do not rest on the SRAM's timing. Paths inside the block that do,
and the slack that sign-off reports for them, are estimates, because the
SRAM's typical view serves all three corners with 10% derates. The tile's
views are written again from the final tile and must equal, byte for byte, the
views that the top was built on and that sign-off read, or the hand-off stops.

The SPEF files are sign-off's parasitics of the final layouts, as the ECO stage
uses them: one extraction with the platform's RC rules, written out for each
corner, so the three files of a level are the same. The SDC files are written
by the timing tool from the project's mode constraints, with every sourced
file and helper resolved. Each port budget is then counted from a named
register's clock pin (``-reference_pin``), the one nearest the mean clock
arrival, which a timing tool must support to read them.
