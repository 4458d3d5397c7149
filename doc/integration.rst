Roseburg-DR integration notes
=============================

Roseburg-DR is a hard block of about 512 by 308 um (estimate, see :doc:`plan`)
that sits between the track finder and the survivor receiver of the trigger
ASIC. It takes candidates on its west edge and sends survivors on its east
edge, and its control, test, clock and reset pins are on the south edge. These
notes list what the chip must provide around it. The ports and protocols
themselves are in :doc:`interface`.


Pins
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - edge
     - pins
     - external budget
   * - west
     - ``cand_data[511:0]``, ``cand_valid``, ``cand_sop``, ``cand_eop``,
       ``cand_credit``
     - 482 ps (65%) in and out, from the clock at the port registers
   * - east
     - ``surv_data[511:0]``, ``surv_valid``, ``surv_sop``, ``surv_eop``,
       ``surv_credit``
     - 296 ps in and out
   * - south
     - ``axi_*``, ``axi_aclken``
     - 50% of the AXI period, ``axi_aclken`` 50% of ``clk``
   * - south
     - ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``,
       ``jtag_tdo``
     - 50% of the TCK period
   * - south
     - ``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``, ``scan_mode``
     - 40% of the 10 ns shift period
   * - south, centre
     - ``clk``, ``rst_n``
     -

The candidate budget leaves no room for a retiming flop between the finder and
the block, so the finder's output flops must be placed near the west edge and
clocked from the same tree as the block's ``clk`` pin. The block uses every
metal layer: signals on M1 to M7 and power on M8 and M9. Chip signals must not
be routed over it.

The survivor receiver sets the drain rate with its credits. A receiver that
holds 8 beats cannot return credits fast enough for a beat every cycle, so long
drains are paced by it and the latency grows (by 16 cycles for an event of 128
survivors in the testbench). A receiver of 16 beats keeps up. The figures are
in :doc:`plan`, section Throughput.


Clock
-----

The block has one clock root, the ``clk`` pin at the centre of the south edge.
Its tree runs north into the spine and along it to the tiles, the SRAMs and the
port registers at both ends. The chip clock must reach that pin at 1.35 GHz in
functional use and at 100 MHz in scan shift and capture. The insertion delay
from the pin to the port registers is given in the delivered Liberty view.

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
``clk`` cycles with ``clk`` running. It asserts at once and is released through
a synchronizer inside the block. ``jtag_trst_n`` resets the TAP alone, must be
low for at least one TCK period (20 ns) and must be released while ``jtag_tms``
is high. :doc:`plan` says what each reset alone does.

``rst_n`` does not reset the TAP. At power-up the TAP must be reset by
``jtag_trst_n``, or by five TCK cycles with ``jtag_tms`` high. Until then its
MBIST start level is unknown, and a start level that comes up high makes the
block hold back candidate credits.

The block's count of survivor credits starts from 0 at every reset, so the
survivor receiver must be reset with the same ``rst_n``. The finder's count of
candidate credits must start from 0 at every ``rst_n`` too. The block, the
finder and the survivor receiver must leave reset within 8 ``clk`` cycles of
each other. Every credit sender, the block included, waits 16 cycles after its
own release before it sends the first credit, so no credit reaches a neighbour
that is still in reset. The block sends 8 candidate credits then.


Test
----

``scan_mode`` must be held at 0 in functional use and at 1 for the whole of a
scan test. The 32 scan chains run from ``scan_in[i]`` to ``scan_out[i]``, are
shifted at 100 MHz on ``clk`` with ``scan_en`` high, and have lengths within 2%
of each other. Each chain passes through one tile and has lockup latches where
it enters and leaves the tile. The TAP is not scanned, and with ``scan_mode``
high the MBIST start is blocked and the SRAM outputs are bypassed. The chain
order and lengths come with the scan netlist and the test-pin description.

The TAP is an IEEE 1149.1 TAP with a 4-bit instruction register. Its IDCODE is
0x1D501001 with manufacturer field 0, which the chip team assigns. TDO is
driven low outside the shift states rather than tri-stated, so a chip-level TAP
chain must select it with its own multiplexer.

The SRAMs are tested by March C- at speed through the TAP:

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


Power
-----

The block takes its supply from a bump array at 50 um pitch over the whole die,
10 columns by 6 rows centred on it, with VDD and VSS alternating (30 of each).
Each bump lands on a strap of its own rail in the block's M8 and M9 mesh. The
static IR drop inside the block is kept within 2.4% per rail at the workload's
power (0.8% in the tiles and 1.6% in the top grid), which is 3% at 1.25 times
that power. The drop in the chip's own bumps and package is outside that
budget. Each SRAM is taken at 3 mW. The block's power at the workload is given
with the delivered views.


Deliverables
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - content
   * - GDS
     - the block with its tiles and SRAMs merged
   * - LEF
     - abstract with pins, blockages on M1 to M7 and the M8 and M9 power
       mesh
   * - Liberty
     - timing at the slow, typical and fast corners, estimates where they
       rest on the typical-only SRAM model
   * - netlist
     - the scan-stitched Verilog netlist of the block and the tile
   * - SPEF
     - parasitics of the top and of the tile
   * - SDC
     - one set for each mode: func, mbist, tap, shift and capture
   * - test
     - the test-pin description with the chain order and lengths, and the
       scan shift and MBIST simulation results on the final netlist
