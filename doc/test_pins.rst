Roseburg-DR test pins
=====================

Roseburg-DR is tested through two sets of pins. The 32 scan chains run through
the top and the eight tiles and are shifted and captured at 100 MHz on the core
clock root. The eight event buffer SRAMs are tested by a March C- engine at the
functional clock (740.7 ps), which is started and read through a JTAG TAP at
50 MHz. This note gives the test engineer what is needed to write patterns for
both: the pins, their values and budgets in each mode, the scan protocol, the
chains, and the TAP registers with a worked example. The block's ports and
registers as a whole are in :doc:`interface`.


Pins
----

The budgets come from the block's constraints for each mode. Scan and core pins
are timed from the mean clock arrival at the block's registers, the JTAG pins
from that of ``jtag_tck``. "Outside" is the share of the period that the chip and
the tester may use.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - pin
     - dir
     - budget
   * - ``scan_in[31:0]``
     - in
     - 40% of the ``clk`` period outside: 4.0 ns of 10 ns in shift and
       capture, hold 0. In func, mbist and tap only hold is checked (0 ns),
       since the chains do not shift there.
   * - ``scan_out[31:0]``
     - out
     - 40% of the ``clk`` period outside: 4.0 ns of 10 ns in shift and
       capture, hold 0. Not checked for setup in func, mbist and tap.
   * - ``scan_en``
     - in
     - 40% of the ``clk`` period, like ``scan_in``: 4.0 ns of 10 ns, hold 0.
       Capture leaves it free and times its edges for setup and hold. The
       other modes hold it constant (1 in shift, 0 in func, mbist and tap).
   * - ``scan_mode``
     - in
     - static. Every mode holds it constant.
   * - ``jtag_tck``
     - in
     - TAP clock, 20 ns (50 MHz), asynchronous to ``clk``
   * - ``jtag_tms``, ``jtag_tdi``
     - in
     - 10 ns (half of TCK) outside before the rising edge of TCK, hold 0
   * - ``jtag_trst_n``
     - in
     - asynchronous. Its delay inside is bounded to 20 ns, half of which is
       outside. Removal is not checked, so it must be released while
       ``jtag_tms`` is high.
   * - ``jtag_tdo``
     - out
     - launched on the falling edge of TCK and valid inside 10 ns, so by the
       next rising edge, where the tester takes it; hold 0

In the constraints every input is driven by a ``BUFx2`` and every output
carries 8 fF.


Values in each mode
-------------------

The five modes are those of the timing constraints. In func, mbist and tap the
core clock runs at 740.7 ps, in shift and capture at 10 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 21 21

   * - pin
     - func
     - mbist
     - tap
     - shift
     - capture
   * - ``scan_mode``
     - 0
     - 0
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 0
     - 0
     - 1
     - 0 for the capture cycle
   * - ``scan_in[31:0]``
     - any, ignored
     - any, ignored
     - any, ignored
     - load data
     - any, ignored
   * - ``scan_out[31:0]``
     - moves with the chains' last flops, to be ignored
     - as func
     - as func
     - unload data
     - last flop of each chain
   * - ``jtag_tck``
     - 50 MHz or stopped
     - 50 MHz
     - 50 MHz
     - stopped low
     - stopped low
   * - ``jtag_tms``, ``jtag_tdi``
     - any, start level 0
     - TAP sequence
     - TAP sequence
     - TMS high, TDI low
     - TMS high, TDI low
   * - ``jtag_trst_n``
     - low or high
     - high
     - high
     - low
     - low
   * - ``jtag_tdo``
     - 0
     - data in Shift-IR and Shift-DR, else 0
     - as mbist
     - 0
     - 0

In func the MBIST start level must be 0, since a level left high holds back
candidate credits. The TAP is reset after power-up, by ``jtag_trst_n`` or by five
TCK cycles with TMS high, and the level stays 0 until ``MBIST_CTRL`` is written. The mbist mode is the
march itself, started and polled over the TAP, and tap is TAP access with the
core running. In shift and capture the TAP state does not matter to the scan
test, because the TAP is on no chain and scan mode blocks the MBIST start. The
scan test on the final netlist held ``jtag_trst_n`` low with TCK stopped, and
that is the tested setting.

``rst_n`` is not a test pin, but in scan mode the core reset follows it
directly, without the synchronizer. It must be high while the chains shift and
high at the capture edge for the capture to see the loaded state. A low
``rst_n`` at the capture edge captures the reset values instead.


Scan shift and capture
----------------------

``scan_mode`` high forces the block into its test configuration, and it stays
high for the whole scan test:

* The only clock gate, ``u_axi_clock_gate``, which makes ``axi_clk`` from
  ``clk`` and ``axi_aclken``, is held open. ``axi_clk`` is then ``clk`` itself,
  and the AXI slave and the configuration registers shift and capture on every
  ``clk`` edge like the rest. ``axi_aclken`` has no effect.
* The core reset is taken from ``rst_n`` directly.
* The read registers of the SRAMs take their own registered write data, since
  the macros' outputs cannot be set by scan. The macros themselves are tested by
  MBIST only.
* The MBIST start is blocked, because its synchronizer is not on a chain.

The chains shift and capture on the rising edge of ``clk`` at 100 MHz. The flops
behind the AXI clock gate take their clock through another branch of the tree,
so a chain that changes between ``clk`` and ``axi_clk`` flops has a lockup latch
at that point. Each chain also has a lockup latch where it enters its tile, and ends in
the tile's own exit latch. The lockup latches are open while ``clk`` is low.

One shift cycle of 10 ns, with the rising edge of ``clk`` at 0 ns:

============ ===============================================================
time         event
============ ===============================================================
0 ns         rising edge of ``clk``, every chain shifts by one flop
0 to 4.0 ns  ``scan_in`` (and ``scan_en`` where it changes) may change
5.0 ns       falling edge, the exit latches open and ``scan_out`` moves
6.0 to 10 ns ``scan_out`` is valid and is strobed
10 ns        next rising edge, ``scan_in`` is taken
============ ===============================================================

Because every chain ends in a latch that opens on the falling edge,
``scan_out`` does not change right after the rising edge but after the falling
one. A strobe late in the cycle (within the last 40%) sees the bit of the
rising edge just before it.

A pattern is one load, one capture and one unload, the unload overlapped with
the next pattern's load:

#. With ``scan_en`` high, shift 2,764 cycles, the length of the longest chain.
   The shorter chains (2,762 and 2,763 flops) take their first one or two bits
   as padding, which falls out at ``scan_out``.
#. Within 4 ns after the last shift edge, set ``scan_en`` low. The next rising
   edge of ``clk`` is the capture.
#. Within 4 ns after the capture edge, set ``scan_en`` high again, and shift
   2,764 cycles to unload while the next pattern loads. The bit strobed before
   the first unload edge is the captured value of the chain's last flop.

A pattern takes 2,765 cycles, 27.65 us at 100 MHz. The capture is at 10 ns,
not at speed, so it tests the function of the logic and not its timing. The
value seen at ``scan_out`` can be the complement of the bit shifted in, because
the scan flop has an inverted output. Three chains (21, 25 and 29) invert
between ``scan_in`` and ``scan_out``. The chain order file gives the order
but not the polarity of each flop, which pattern generation takes from the
netlist.


Chains
------

Every top chain starts with a segment of top flops, enters one chain of one tile
through a lockup latch at the top, and leaves through the tile's exit latch. The
table below was generated by ``python3 verify/scan_final.py table`` from the
scan test of the final layouts (``make scan-final`` with the scripts of
891a720, run record *Scan test of the final layouts*). The flop count is split into the top segment and the tile
chain. A clock change is given with the position of the first flop after it,
counted from ``scan_in`` from 0, lockup latches not counted. Latch names are
those of the top netlist, with the tile's instance before a latch of the tile.

===== ================================= =================== ================ ===================== ========================================================
chain pins                              flops (top + tile)  tile             clock changes         lockup latches
===== ================================= =================== ================ ===================== ========================================================
0     ``scan_in[0]``, ``scan_out[0]``   2,762 (396 + 2,366) u_tile_0 chain 0 none                  scan_lockup_0, u_tile_0/scan_lockup_0
1     ``scan_in[1]``, ``scan_out[1]``   2,764 (397 + 2,367) u_tile_0 chain 1 none                  scan_lockup_1, u_tile_0/scan_lockup_1
2     ``scan_in[2]``, ``scan_out[2]``   2,762 (396 + 2,366) u_tile_0 chain 2 none                  scan_lockup_2, u_tile_0/scan_lockup_2
3     ``scan_in[3]``, ``scan_out[3]``   2,764 (397 + 2,367) u_tile_0 chain 3 none                  scan_lockup_3, u_tile_0/scan_lockup_3
4     ``scan_in[4]``, ``scan_out[4]``   2,762 (396 + 2,366) u_tile_1 chain 0 none                  scan_lockup_4, u_tile_1/scan_lockup_0
5     ``scan_in[5]``, ``scan_out[5]``   2,764 (397 + 2,367) u_tile_1 chain 1 none                  scan_lockup_5, u_tile_1/scan_lockup_1
6     ``scan_in[6]``, ``scan_out[6]``   2,762 (396 + 2,366) u_tile_1 chain 2 none                  scan_lockup_6, u_tile_1/scan_lockup_2
7     ``scan_in[7]``, ``scan_out[7]``   2,764 (397 + 2,367) u_tile_1 chain 3 none                  scan_lockup_7, u_tile_1/scan_lockup_3
8     ``scan_in[8]``, ``scan_out[8]``   2,762 (396 + 2,366) u_tile_2 chain 0 none                  scan_lockup_8, u_tile_2/scan_lockup_0
9     ``scan_in[9]``, ``scan_out[9]``   2,764 (397 + 2,367) u_tile_2 chain 1 none                  scan_lockup_9, u_tile_2/scan_lockup_1
10    ``scan_in[10]``, ``scan_out[10]`` 2,762 (396 + 2,366) u_tile_2 chain 2 none                  scan_lockup_10, u_tile_2/scan_lockup_2
11    ``scan_in[11]``, ``scan_out[11]`` 2,764 (397 + 2,367) u_tile_2 chain 3 none                  scan_lockup_11, u_tile_2/scan_lockup_3
12    ``scan_in[12]``, ``scan_out[12]`` 2,762 (396 + 2,366) u_tile_3 chain 0 none                  scan_lockup_12, u_tile_3/scan_lockup_0
13    ``scan_in[13]``, ``scan_out[13]`` 2,764 (397 + 2,367) u_tile_3 chain 1 none                  scan_lockup_13, u_tile_3/scan_lockup_1
14    ``scan_in[14]``, ``scan_out[14]`` 2,762 (396 + 2,366) u_tile_3 chain 2 none                  scan_lockup_14, u_tile_3/scan_lockup_2
15    ``scan_in[15]``, ``scan_out[15]`` 2,764 (397 + 2,367) u_tile_3 chain 3 none                  scan_lockup_15, u_tile_3/scan_lockup_3
16    ``scan_in[16]``, ``scan_out[16]`` 2,762 (396 + 2,366) u_tile_4 chain 0 none                  scan_lockup_16, u_tile_4/scan_lockup_0
17    ``scan_in[17]``, ``scan_out[17]`` 2,764 (397 + 2,367) u_tile_4 chain 1 none                  scan_lockup_17, u_tile_4/scan_lockup_1
18    ``scan_in[18]``, ``scan_out[18]`` 2,762 (396 + 2,366) u_tile_4 chain 2 none                  scan_lockup_18, u_tile_4/scan_lockup_2
19    ``scan_in[19]``, ``scan_out[19]`` 2,764 (397 + 2,367) u_tile_4 chain 3 none                  scan_lockup_19, u_tile_4/scan_lockup_3
20    ``scan_in[20]``, ``scan_out[20]`` 2,762 (396 + 2,366) u_tile_5 chain 0 axi_clk to clk at 61  scan_lockup_20_1, scan_lockup_20, u_tile_5/scan_lockup_0
21    ``scan_in[21]``, ``scan_out[21]`` 2,763 (396 + 2,367) u_tile_5 chain 1 axi_clk to clk at 155 scan_lockup_21_1, scan_lockup_21, u_tile_5/scan_lockup_1
22    ``scan_in[22]``, ``scan_out[22]`` 2,762 (396 + 2,366) u_tile_5 chain 2 axi_clk to clk at 192 scan_lockup_22_1, scan_lockup_22, u_tile_5/scan_lockup_2
23    ``scan_in[23]``, ``scan_out[23]`` 2,764 (397 + 2,367) u_tile_5 chain 3 axi_clk to clk at 66  scan_lockup_23_1, scan_lockup_23, u_tile_5/scan_lockup_3
24    ``scan_in[24]``, ``scan_out[24]`` 2,762 (396 + 2,366) u_tile_6 chain 0 none                  scan_lockup_24, u_tile_6/scan_lockup_0
25    ``scan_in[25]``, ``scan_out[25]`` 2,763 (396 + 2,367) u_tile_6 chain 1 none                  scan_lockup_25, u_tile_6/scan_lockup_1
26    ``scan_in[26]``, ``scan_out[26]`` 2,762 (396 + 2,366) u_tile_6 chain 2 none                  scan_lockup_26, u_tile_6/scan_lockup_2
27    ``scan_in[27]``, ``scan_out[27]`` 2,764 (397 + 2,367) u_tile_6 chain 3 axi_clk to clk at 17  scan_lockup_27_1, scan_lockup_27, u_tile_6/scan_lockup_3
28    ``scan_in[28]``, ``scan_out[28]`` 2,762 (396 + 2,366) u_tile_7 chain 0 none                  scan_lockup_28, u_tile_7/scan_lockup_0
29    ``scan_in[29]``, ``scan_out[29]`` 2,763 (396 + 2,367) u_tile_7 chain 1 none                  scan_lockup_29, u_tile_7/scan_lockup_1
30    ``scan_in[30]``, ``scan_out[30]`` 2,762 (396 + 2,366) u_tile_7 chain 2 none                  scan_lockup_30, u_tile_7/scan_lockup_2
31    ``scan_in[31]``, ``scan_out[31]`` 2,764 (397 + 2,367) u_tile_7 chain 3 none                  scan_lockup_31, u_tile_7/scan_lockup_3
===== ================================= =================== ================ ===================== ========================================================

In all, 88,413 scan flops and 69 lockup latches are on the chains, 2,762 to
2,764 flops a chain. The 491 flops behind the AXI clock gate sit at the start of
chains 20 to 23 and 27.

The order of every chain is written by ``make chain-order`` from the final DEF
of the top and of the tile to ``build/handoff/chain_order.txt``, one line for
each flop and latch::

    # chain position instance kind clock edge
    20 60 u_regs.cfg_layer_geom[62]$_DFFE_PP_ flop axi_clk rise
    20 61 scan_lockup_20_1 latch axi_clk low
    20 62 u_regs.counter_byte[2][3][6]$_DFFE_PP_ flop clk rise

Positions count from ``scan_in`` from 0 and include the latches. A tile's
instances are named with the tile instance first (``u_tile_5/...``). The clock
is ``clk`` at its pin or ``axi_clk`` behind the gate, and the edge is ``rise``
for a flop and ``low`` for a latch that is open while the clock is low. The
script fails, and writes no file, when a chain does not reach its ``scan_in``,
when its length differs from the flow's stitch report, or when a scan flop is on
no chain or on two.


TAP
---

The TAP follows IEEE 1149.1 with a 4-bit instruction register, which captures
0001 in Capture-IR. Test-Logic-Reset selects IDCODE. TMS and TDI are taken on the
rising edge of TCK, TDO changes on the falling edge and is driven low outside
Shift-IR and Shift-DR. Every register shifts least significant bit first. There
is no BSR, no SAMPLE, PRELOAD or EXTEST, and the codes below are all that the
decoder knows.

======= ================= ====== ================================================
code    instruction       length data register
======= ================= ====== ================================================
0x1     ``IDCODE``        32     0x1D501001, captured in Capture-DR
0x4     ``MBIST_CTRL``    1      MBIST start level
0x5     ``MBIST_STATUS``  74     MBIST result, read only
other   ``BYPASS``        1      captures 0
======= ================= ====== ================================================

The IDCODE is 0x1D501001: version 0x1 in bits 31 to 28, part number 0xD501 in
bits 27 to 12, manufacturer 0x000 in bits 11 to 1 (to be assigned at chip
level), and bit 0 set.

``MBIST_CTRL`` bit 0 is the start level. Capture-DR loads its present value, and
Update-DR sets it on the falling edge of TCK. The level goes through a two-flop
synchronizer into ``clk``. Writing 1 requests the SRAM port, and the march runs
once the block is idle. Writing 0 stops a run, releases the port and lets
candidate credits resume. ``jtag_trst_n`` and Test-Logic-Reset also drop it.

``MBIST_STATUS`` is captured in Capture-DR. Its result bits are taken only once
the done flag has been synchronized into TCK, and until then every bit reads 0.
The result stays until the next start.

=============== ================================================================
bits            meaning
=============== ================================================================
0               done
1               any macro failed
2 + k           macro k failed (k = 0 to 7, bits 2 to 9)
10+8k to 17+8k  first failing address of macro k, least significant bit at
                10+8k (bits 10 to 73); 0 where the macro passed
=============== ================================================================

Macro k is ``u_event_buffer.u_sram_k``. The march is w0, up r0w1, up r1w0,
down r0w1, down r1w0, r0 on all eight macros at once, with all-zero and
all-one words: 2,560 accesses, one a cycle, about 1.9 us at 1.35 GHz. The first
failing address of a macro is the address of its first read that failed, in
the march's order.


Worked example
--------------

The sequence below starts MBIST and reads its result, from Test-Logic-Reset.
Each row is a run of TCK cycles with TMS and TDI as given, changed on the
falling edge before each rising edge. TDI bits are listed in shift order,
least significant first.

==== ================================ ============ =========================== ====
step action                           TMS          TDI                         TCK
==== ================================ ============ =========================== ====
1    reset: ``jtag_trst_n`` low for   1            0                           -
     20 ns or more with TMS high,
     then high
2    to Run-Test/Idle                 0            0                           1
3    to Shift-IR                      1 1 0 0      0 0 0 0                     4
4    instruction 0x4 (MBIST_CTRL),    0 0 0 1      0 0 1 0                     4
     TDO shows 1 0 0 0
5    Update-IR, Run-Test/Idle         1 0          0 0                         2
6    to Shift-DR                      1 0 0        0 0 0                       3
7    start level 1                    1            1                           1
8    Update-DR (level rises),         1 0          0 0                         2
     Run-Test/Idle
9    to Shift-IR                      1 1 0 0      0 0 0 0                     4
10   instruction 0x5 (MBIST_STATUS)   0 0 0 1      1 0 1 0                     4
11   Update-IR, Run-Test/Idle         1 0          0 0                         2
12   to Shift-DR                      1 0 0        0 0 0                       3
13   74 status bits out on TDO        0 (73 times) 0 (74 times)                74
     (bit 0 first)                    then 1
14   Update-DR, Run-Test/Idle         1 0          0 0                         2
15   repeat 12 to 14 until TDO's
     first bit (done) is 1
16   stop: steps 9 to 11 with 0x4     as 3 to 8    as 3 to 8, start level 0    16
     (0 0 1 0), then 6 to 8 with 0
==== ================================ ============ =========================== ====

Steps 2 to 11 take 27 TCK cycles (540 ns) and each status read 79 (1.58 us).
The march itself takes about 1.9 us once the port is granted, and a status
read shows the result only when its Capture-DR comes after done. In the
simulation of the final top with the layout's delays at SS and bit 63 of
macro 6 stuck at 1 at address 0xFF, step 8 ended at 1,130 ns of simulated time,
and the third read, ending at 6,070 ns, was the first to see done. It returned
this status (bit 73 first)::

    0x003FC00000000000103

Bits 0 and 1 are set (done, a macro failed), bit 8 is set (macro 6), and bits
58 to 65, macro 6's address field, hold 0xFF. Every other macro's fail bit and
address field is 0. The record *MBIST on the final layouts* gives the other
runs.


What was run
------------

The scan protocol above, with every chain loaded, captured once from the
loaded state and unloaded, was simulated on the final top netlist with the
eight tiles' final netlists in place, and every bit at ``scan_out`` was
compared (run record *Scan test of the final layouts*). The TAP sequence was
simulated on the final top netlist with the tiles held idle, at 740.7 ps and
50 MHz, without delays and with the layout's delays at SS and FF, with every
macro good and with a stuck bit in macro 1, 3 or 6 (run record *MBIST on the
final layouts*). Neither run is a tester pattern set: ATPG patterns, their
coverage and an at-speed capture have not been made.
