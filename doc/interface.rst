Roseburg-DR interface
=====================

This is what the block shows at its ports and registers, for the chip team and
for the testbench. Candidates arrive on the west edge and survivors leave on
the east edge, each on a 512-bit stream with credits. A 32-bit AXI4-Lite slave
on the south edge holds the cuts, the layer constants and the counters. A JTAG
TAP starts the memory test and reads its result. The record format and the
duplicate-removal rule are in :doc:`plan`.

Every signal is active high except ``rst_n`` and ``jtag_trst_n``. A cycle is a
``clk`` cycle unless an AXI or TCK cycle is named. "Edge" means a rising edge.


Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - name
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - core clock, 1.35 GHz, 100 MHz in scan shift and capture
   * - ``rst_n``
     - 1
     - in
     - async
     - core and AXI reset, asserts at once, released through a synchronizer
   * - ``cand_data``
     - 512
     - in
     - ``clk``
     - candidate record
   * - ``cand_valid``
     - 1
     - in
     - ``clk``
     - a candidate beat is on ``cand_data`` in this cycle
   * - ``cand_sop``
     - 1
     - in
     - ``clk``
     - first beat of an event, with ``cand_valid``
   * - ``cand_eop``
     - 1
     - in
     - ``clk``
     - last beat of an event, with ``cand_valid``
   * - ``cand_credit``
     - 1
     - out
     - ``clk``
     - one cycle high is one credit for the finder
   * - ``surv_data``
     - 512
     - out
     - ``clk``
     - survivor record
   * - ``surv_valid``
     - 1
     - out
     - ``clk``
     - a survivor beat is on ``surv_data`` in this cycle
   * - ``surv_sop``
     - 1
     - out
     - ``clk``
     - first beat of an event's output
   * - ``surv_eop``
     - 1
     - out
     - ``clk``
     - last beat of an event's output
   * - ``surv_credit``
     - 1
     - in
     - ``clk``
     - one cycle high is one credit from the receiver
   * - ``axi_aclken``
     - 1
     - in
     - ``clk``
     - high in the ``clk`` cycle that ends on an edge of the 675 MHz AXI clock
   * - ``axi_awaddr``
     - 12
     - in
     - ``axi_clk``
     - write byte address
   * - ``axi_awvalid``, ``axi_awready``
     - 1, 1
     - in, out
     - ``axi_clk``
     - write address handshake
   * - ``axi_wdata``
     - 32
     - in
     - ``axi_clk``
     - write data
   * - ``axi_wstrb``
     - 4
     - in
     - ``axi_clk``
     - byte strobes
   * - ``axi_wvalid``, ``axi_wready``
     - 1, 1
     - in, out
     - ``axi_clk``
     - write data handshake
   * - ``axi_bresp``
     - 2
     - out
     - ``axi_clk``
     - write response, OKAY (00) or SLVERR (10)
   * - ``axi_bvalid``, ``axi_bready``
     - 1, 1
     - out, in
     - ``axi_clk``
     - write response handshake
   * - ``axi_araddr``
     - 12
     - in
     - ``axi_clk``
     - read byte address
   * - ``axi_arvalid``, ``axi_arready``
     - 1, 1
     - in, out
     - ``axi_clk``
     - read address handshake
   * - ``axi_rdata``
     - 32
     - out
     - ``axi_clk``
     - read data
   * - ``axi_rresp``
     - 2
     - out
     - ``axi_clk``
     - read response, OKAY (00) or SLVERR (10)
   * - ``axi_rvalid``, ``axi_rready``
     - 1, 1
     - out, in
     - ``axi_clk``
     - read data handshake
   * - ``jtag_tck``
     - 1
     - in
     -
     - TAP clock, 50 MHz, asynchronous to ``clk``
   * - ``jtag_tms``, ``jtag_tdi``
     - 1, 1
     - in
     - ``tck``
     - sampled on the rising edge of ``jtag_tck``
   * - ``jtag_trst_n``
     - 1
     - in
     - async
     - TAP reset
   * - ``jtag_tdo``
     - 1
     - out
     - ``tck``
     - changes on the falling edge, low outside Shift-IR and Shift-DR
   * - ``scan_in``
     - 32
     - in
     - ``clk``
     - scan chain inputs
   * - ``scan_out``
     - 32
     - out
     - ``clk``
     - scan chain outputs, 0 in the RTL, connected by scan stitching
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift enable
   * - ``scan_mode``
     - 1
     - in
     - static
     - test mode, 0 in functional use

The AXI4-Lite port has no protection signals. The AXI ports are timed to
``axi_clk``, which is ``clk`` gated by ``axi_aclken`` inside the block.


Candidate stream
----------------

A beat is transferred in every cycle in which ``cand_valid`` is high.
``cand_sop`` and ``cand_eop`` are read only with ``cand_valid``. The finder may
send a beat only while it holds a credit, and each beat uses one. The block has
an input buffer of 8 beats (``INBUF_DEPTH``) and gives one credit for each beat
that leaves it. A beat sent without a credit is a protocol error and its
outcome is not defined.

``cand_credit`` is low from the second rising edge of ``clk`` after ``rst_n``
falls until the credits restart, and beats are ignored while the core reset is
asserted. The core reset is released at the second rising edge of ``clk`` after
``rst_n`` rises, and the input unit, which registers it once more, one edge
later. The unit then waits 16 cycles and sends 8 credits, one a cycle, so the
finder sees them at the 21st to 28th rising edges after ``rst_n`` rises. From
then on it sends one credit for each beat that leaves the input buffer, two
cycles after it leaves. A stored beat leaves when the chain takes it, unless a
survivor read holds the port while the write queue is full (see `Event buffer
port`_). A beat dropped as outside an event, or past the capacity,
still leaves the buffer and is credited. The finder's credit count must
therefore start from 0 at every ``rst_n``. The finder must not leave reset more
than 8 cycles before or after the block (see `Reset release`_).

While MBIST is requested, the block stops sending credits at the first point
where no event is open at the input. An event that is open keeps getting
credits until its ``cand_eop`` beat has been taken. The block holds every owed
credit, those of dropped beats included, while MBIST is requested and no event
is open, and sends them once an event opens or the request ends.

Beats are grouped into events as follows. A beat with ``cand_sop`` opens an
event, and a beat with ``cand_eop`` closes it. A beat with both is an event of
one candidate. A beat with ``cand_sop`` while an event is open closes the open
event as truncated and opens a new one. A beat without ``cand_sop`` while no
event is open is dropped and counted. The first ``CAPACITY`` beats of an event
(48 at 6 cells a tile) are stored, and later beats of the same event are
dropped and counted, and the event is flagged. An event whose ``CAPACITY``-th
beat has no ``cand_eop`` is flagged and processed at once. Its later beats, up
to and including a closing ``cand_eop`` beat, are dropped and counted.
``EVENTS_TRUNCATED`` counts the event once, three cycles after that
``CAPACITY``-th beat leaves the input buffer, and not again when it is closed.


Survivor stream
---------------

The block sends a beat only while it holds a credit, one credit a beat. Each
cycle with ``surv_credit`` high gives one credit, which the block can use two
cycles later. The block's count starts at 0 with the core reset, and
``surv_credit`` is ignored while the core reset is asserted. The count is 8
bits wide, so the receiver must never have more than 255 credits outstanding.
The receiver must be reset with ``rst_n``, and after its own release from reset
it must wait at least 16 cycles before it sends its first credits. While the
receiver gives no credits the block stops the chain once its output queue
fills, and stops taking candidates soon after.

The beats of one event are sent in descending track index, with ``surv_sop`` on
the first and ``surv_eop`` on the last. An event with no survivor sends one
beat with bit 510 set, bit 511 set if the event was flagged, every other bit 0,
and both ``surv_sop`` and ``surv_eop``. Beats of one event may be separated by
idle cycles, and events leave in the order they came in. The beat format is in
:doc:`plan`.


Reset release
-------------

The block and its neighbours on the two streams must leave reset within 8
cycles of each other. Each side that sends credits waits 16 cycles after its
own release before the first one. Credits can then never reach a side that is
still in reset. The receiver of the survivor stream must follow the same rule.


AXI4-Lite slave
---------------

The slave takes one write and one read at a time. The write address and the
write data are taken in either order. ``axi_awready`` is high while no write
address is held and no response is waiting, ``axi_wready`` likewise for the
data, and ``axi_arready`` while no read is held or waiting. All three drop at
once when ``rst_n`` falls, stay low while the core reset is asserted, and rise
at the first AXI edge after the core reset is released, so the first transfer
after a reset is taken at the second AXI edge after the release. Once both
address and data are held, the write is done in the next AXI cycle and
``axi_bvalid`` rises at the AXI edge that ends it, which is the edge at which
the register changes. A read is done in the AXI cycle after its address
handshake, and ``axi_rvalid`` rises with the data at the edge that ends that
cycle. The register is sampled just before that edge.

Address bits 1 and 0 must be 0. A read or write of an unaligned or unmapped
address gets SLVERR, and a read then returns 0. A write to a read-only register
gets OKAY and changes nothing.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - address
     - name
     - access
     - fields and reset value
   * - 0x000
     - ``ID``
     - RO
     - 0x44520100
   * - 0x004
     - ``PARAMS``
     - RO
     - [7:0] ``CELLS_PER_TILE``, [15:8] tiles (8), [23:16] ``CAPACITY``,
       [31:24] ``INBUF_DEPTH`` (8). At 6 cells a tile it reads 0x08300806.
   * - 0x008
     - ``CUTS``
     - RW
     - [2:0] ``min_hits``, reset 4, a written value is clamped to 4 to 6.
       [5:4] ``max_sweeps``, reset 3, a written 0 becomes 1. Other bits read
       0. The register changes only when ``axi_wstrb[0]`` is set.
   * - 0x00C
     - ``STATUS``
     - RO
     - [0] an event is open at the input, loading, sweeping or draining, or
       survivor beats are still to be sent. [1] MBIST owns the SRAM port,
       from its grant until the start level falls. [2] MBIST is requested,
       from the start level until it falls. Bits 31 to 3 read 0.
   * - 0x010 + 4k
     - ``LAYER_GEOM[k]``
     - RW
     - k from 0 to 5. [15:0] u_k, the layer radius referred to the middle of
       the tracker, signed with 14 fraction bits. [27:16] w_k, normally u_k
       squared, signed with 10 fraction bits. [31:28] read back as written
       and not used. Reset values for k = 0 to 5: 0x0400C000, 0x01EDD394,
       0x0077EA2A, 0x000403C4, 0x00CD1C9D, 0x04004000.
   * - 0x030 + 4k
     - ``LAYER_ERR[k]``
     - RW
     - k from 0 to 5. [15:0] phi variance and [31:16] z variance of the
       layer's hits, unsigned with 2 fraction bits, in coordinate units
       squared. Reset values 0x01000040 for layers 0 to 2 and 0x40000040 for
       layers 3 to 5.
   * - 0x080
     - ``EVENTS_IN``
     - counter
     - events opened by a ``cand_sop`` beat
   * - 0x084
     - ``CANDIDATES_IN``
     - counter
     - candidates stored in cells
   * - 0x088
     - ``CANDIDATES_DROPPED``
     - counter
     - beats past the capacity
   * - 0x08C
     - ``CANDIDATES_OUTSIDE``
     - counter
     - beats outside an event
   * - 0x090
     - ``EVENTS_TRUNCATED``
     - counter
     - flagged events, once each
   * - 0x094
     - ``EVENTS_OUT``
     - counter
     - events whose output has been sent, an empty-event beat included
   * - 0x098
     - ``SURVIVORS_OUT``
     - counter
     - survivor beats sent, empty-event beats not included
   * - 0x09C
     - ``REFITS_ONE``
     - counter
     - refits that removed one hit
   * - 0x0A0
     - ``REFITS_TWO``
     - counter
     - refits that removed two hits
   * - 0x0A4
     - ``SWEEPS``
     - counter
     - sweeps run, the load pass included

Bytes of ``LAYER_GEOM`` and ``LAYER_ERR`` are written by ``axi_wstrb``. Their
use in the refit is given in :doc:`refit`.

Counters are 32 bits wide, start at 0, count on ``clk`` and wrap. Reading never
changes them. Any write to a counter clears it, whatever the data and the
strobes.

Same-cycle outcomes
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests that meet
     - outcome
   * - a read and a write of one register at the same AXI edge
     - the read returns the value before the write
   * - a counter read at the edge of an increment
     - the read returns the value before the increment
   * - a write to a counter at the edge of an increment
     - the counter is 0 after the edge, and the increment is lost
   * - a read and a clearing write of one counter at the same AXI edge
     - the read returns the value before the clear
   * - a write to ``CUTS`` or ``LAYER_*`` during an event
     - the register reads back the new value at once, and the design uses it
       from the first event whose configuration snapshot follows the write
   * - a write to ``CUTS`` or ``LAYER_*`` at the edge of a snapshot
     - the snapshot takes the value before the write
   * - the two halves of one AXI cycle
     - a counter can advance at the ``clk`` edge between two AXI edges, and a
       read sees it

The snapshot is taken in the cycle in which an event starts, at least three
cycles before the credit of its first candidate (see :doc:`plan`). A testbench
that wants a write to apply to an event must finish the write before that
cycle.


Event buffer port
-----------------

The eight SRAMs share one port, one access a cycle. The requests that can meet
are served as follows.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests in one cycle
     - served
   * - survivor read and candidate write
     - the read. The write joins the write queue of 15 records, which writes
       its oldest record in each cycle that no survivor read takes. Only when
       the queue is full does the candidate wait in the input buffer, and no
       credit is sent for that slot.
   * - survivor read and refit read
     - the survivor read. The refit request waits and gets no ready.
   * - candidate write and refit read
     - the write. The refit reads of an event only begin after its last write
       and once the write queue is empty, so this meets only a refit of an
       earlier event, which never happens since an event's refits are done
       before its drain.
   * - refit reads from several tiles
     - one tile, round robin over the tiles that request
   * - MBIST and anything else
     - cannot happen. MBIST takes the port only when the chain, the event
       buffer with its write queue and the output are idle and the input buffer is empty with
       credits held back.


Refit request and record
------------------------

Each tile has its own request port to the top and receives records on a bus
that is shared by all tiles, with one valid for each tile. Every tile port
meets a register inside the tile.

A tile raises ``refit_req_valid`` with ``refit_req_track`` (the track index)
and ``refit_req_mask`` (the kept mask) and holds them until it has seen
``refit_req_ready``. The top registers the requests at the spine and arbitrates
round robin among the tiles that request, in a cycle that no survivor read or
candidate write takes. It asserts ``refit_req_ready`` to the winner for exactly
one cycle, the next one, in which its read holds the SRAM port. The record then
arrives on ``refit_rec_valid``, ``refit_rec_track`` and ``refit_rec_data`` of
that tile exactly 4 cycles after the ready, with ``refit_rec_config`` low. The
record bus has no ready and cannot be stalled.

The tile sees the ready through its input register, so its port still shows the
granted request in the cycle after the ready. From the second cycle after the
ready it shows the next request, if it has one. The top ignores a tile for the
3 cycles after each grant, so one tile is granted at most once every 4 cycles
and its records arrive at least 4 cycles apart, which is the engine interval.
Each cell asks at most once a sweep. The top counts each record read in
``REFITS_ONE`` or ``REFITS_TWO`` from the number of original hits that the mask
leaves out. A refit that leaves none out, because the track has won back every
hit it lost, is counted in neither.

The configuration beat uses the same bus with ``refit_rec_config`` high and
every tile's valid high in the same cycle. It is sent only when no refit is in
flight. Its data is:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits of ``refit_rec_data``
     - field
   * - 32k+31 to 32k
     - ``LAYER_GEOM[k]``, k from 0 to 5
   * - 192+32k+31 to 192+32k
     - ``LAYER_ERR[k]``, k from 0 to 5
   * - 386 to 384
     - ``min_hits``
   * - 389 to 388
     - ``max_sweeps``
   * - all others
     - 0

The beat leaves the chain control in the cycle in which the event starts and
reaches the tile ports 2 cycles later, and the tiles take it into their active
configuration. The first candidate of the event does not wait for it.


Tile ports
----------

The tile is drawn in its own orientation. In the bottom row it is turned by 180
degrees, so its west edge faces east there.

.. list-table::
   :header-rows: 1
   :widths: 24 10 8 10 48

   * - name
     - width
     - dir
     - edge
     - meaning
   * - ``clk``
     - 1
     - in
     - south
     - core clock
   * - ``rst_n``
     - 1
     - in
     - south
     - core reset from the top's synchronizer, used synchronously
   * - ``chain_in_valid``
     - 1
     - in
     - west
     - a token is on ``chain_in_token``
   * - ``chain_in_token``
     - ``TOKEN_W``
     - in
     - west
     - one token, taken into the tile's boundary register
   * - ``chain_out_valid``
     - 1
     - out
     - east
     - a token is on ``chain_out_token``
   * - ``chain_out_token``
     - ``TOKEN_W``
     - out
     - east
     - as ``chain_in_token``
   * - ``refit_req_valid``
     - 1
     - out
     - south
     - a refit request is waiting
   * - ``refit_req_track``
     - ``TRACK_W``
     - out
     - south
     - track index of the request
   * - ``refit_req_mask``
     - 6
     - out
     - south
     - kept mask of the request
   * - ``refit_req_ready``
     - 1
     - in
     - south
     - the request has won the SRAM port in this cycle
   * - ``refit_rec_valid``
     - 1
     - in
     - south
     - a record or configuration beat for this tile
   * - ``refit_rec_config``
     - 1
     - in
     - south
     - the beat is the configuration
   * - ``refit_rec_track``
     - ``TRACK_W``
     - in
     - south
     - track index of the record
   * - ``refit_rec_data``
     - 512
     - in
     - south
     - the record, or the configuration beat
   * - ``ctrl_advance``, ``ctrl_rotate``, ``ctrl_drain``, ``ctrl_commit``
     - 1 each
     - in
     - south
     - chain control pulses, see below
   * - ``status_busy``, ``status_changed``
     - 1, 1
     - out
     - south
     - registered status for the chain control
   * - ``scan_in``, ``scan_out``
     - 4, 4
     - in, out
     - south
     - the tile's four scan chains, ``scan_out`` 0 in the RTL
   * - ``scan_en``, ``scan_mode``
     - 1, 1
     - in
     - south
     - scan shift enable and test mode


Chain control of the tiles
--------------------------

The chain control at the top drives every tile with the same four pulses and
reads two status bits from each. Each tile registers them at its edge, and the
top delays its own ring registers by one cycle to match.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - signal
     - meaning
   * - ``ctrl_advance``
     - the ring moves one slot. It is low while the survivor output queue
       holds the ring.
   * - ``ctrl_rotate``
     - with ``ctrl_advance``, every cell with a live track puts it into its
       token and a rotation starts
   * - ``ctrl_drain``
     - with ``ctrl_advance``, every cell with a live track sends it as a drain
       token and becomes free
   * - ``ctrl_commit``
     - every cell takes over its pending residuals, and the sweep ends
   * - ``status_busy``
     - some cell of the tile has a final mask still to act on, a request
       waiting or a refit in flight
   * - ``status_changed``
     - some cell's kept mask differs from its fit mask in this sweep, or its
       track was dropped

The token is ``TOKEN_W`` = 161 + ``TRACK_W`` bits wide, 167 bits at 6 cells a
tile. Its fields are, with their bits at 6 cells a tile:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - bits
     - field
   * - 166 to 165
     - kind, 1 load, 2 rotation, 3 drain
   * - 164
     - last candidate of the event
   * - 163
     - turned, a rotating token that has passed the head, so its index is
       higher than those of the cells it meets from then on
   * - 162
     - event parity
   * - 161 to 156
     - track index, ``TRACK_W`` bits
   * - 155 to 150
     - original mask
   * - 149 to 144
     - kept mask
   * - 143 to 72
     - hit ids, layer k at 72+12k
   * - 71 to 0
     - residuals, layer k at 12k

A slot with ``chain_in_valid`` low carries no track. It can still carry a load
token with the last flag set, which ends the load pass of an event that was
closed by a start flag.


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset
selects IDCODE. The instruction register captures 0001. TDO changes on the
falling edge of TCK and is driven low outside Shift-IR and Shift-DR, because
the pin has no enable.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - code
     - instruction
     - length
     - data register
   * - 0x1
     - ``IDCODE``
     - 32
     - 0x1D501001 (version 1, part 0xD501, manufacturer 0 until assigned at
       chip level, bit 0 set)
   * - 0x4
     - ``MBIST_CTRL``
     - 1
     - the MBIST start level. Capture-DR loads the present level and
       Update-DR sets it, on the falling edge of TCK.
   * - 0x5
     - ``MBIST_STATUS``
     - 74
     - read only, captured at Capture-DR. [0] done, [1] any macro failed,
       [9:2] failed, one bit a macro, [73:10] first failing address, macro k
       at 10+8k+7 to 10+8k. Every bit reads 0 until done is seen.
   * - 0xF
     - ``BYPASS``
     - 1
     - captures 0
   * - other
     - ``BYPASS``
     - 1
     - captures 0

The start level drops with ``jtag_trst_n`` and in Test-Logic-Reset. The result
is only captured behind the done flag, synchronized into TCK, so it is static
whenever it is read. ``rst_n`` clears the result, so it also clears the
synchronized flag, at once and ahead of the ``clk`` edge at which the result
changes. A capture near the assertion of ``rst_n`` therefore reads either the
result held before it or all 0.

Apart from that flag, ``rst_n`` does not reset the TAP, so after power-up the
TAP must be reset by ``jtag_trst_n`` or by five TCK cycles with ``jtag_tms``
high before the block is used. An unknown start level would otherwise hold back
candidate credits.
``jtag_trst_n`` may be asserted at any time, but it must be released while
``jtag_tms`` is high. The TAP then stays in Test-Logic-Reset at the first TCK
edges after the release, whatever their timing, so the release needs no
recovery margin against TCK.

MBIST run
~~~~~~~~~

#. Load ``MBIST_CTRL`` with 1. The level reaches ``clk`` through a two-flop
   synchronizer, and ``STATUS[2]`` rises.
#. The block stops sending candidate credits at the first point where no
   event is open at the input. When the input buffer, chain, event buffer and
   output are idle, MBIST takes the SRAM port and ``STATUS[1]`` rises.
#. The march is March C- on all eight macros at once with all-zero and all-one
   words: w0, up r0w1, up r1w0, down r0w1, down r1w0, r0. It takes 2,560
   accesses, one a cycle, and a few cycles to compare the last reads, about
   1.9 us at 1.35 GHz.
#. Poll ``MBIST_STATUS`` until bit 0 is 1, then read the result.
#. Load ``MBIST_CTRL`` with 0. MBIST releases the port, ``STATUS[1]`` and
   ``STATUS[2]`` fall, and credits resume. The result stays readable until the
   next start.

``rst_n``, in a run or after one, clears the MBIST engine and its result, and
if the start level is still high a new run is requested after the release.
Dropping the start level, by ``MBIST_CTRL``, Test-Logic-Reset or
``jtag_trst_n``, stops a run at once and releases the port.


Test pins
---------

``scan_mode`` is held at 1 for the whole of a scan test and at 0 otherwise.
With it high, every clock gate is open, the core reset follows ``rst_n``
without the synchronizer, the SRAM read data is replaced by the registered
write data and the MBIST start is blocked. ``scan_en`` selects shift (1) or
capture (0). The 32 chains run from ``scan_in[i]`` to ``scan_out[i]`` on
``clk`` at 100 MHz, with inputs and outputs timed at 40% of the 10 ns period
outside the block. The TAP and the synchronizers are not on any chain. The
chain lengths and order are given with the scan netlist.
