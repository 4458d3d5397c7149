Scan test of the final layouts
==============================

``make scan-final`` (scripts of 891a720) writes the netlists of the top after its ECO stage
(``build/top/13_eco.def``) and of the routed tile (``build/tile/10_route.def``), puts the tile's
netlist in all eight tile instances, and runs the whole scan protocol on the result in a four-state
simulation: 537,033 leaf cells, every chain at once, ``scan_mode`` 1, a 10 ns clock.

``verify/scan_final.py`` first traces every chain backwards from ``scan_out[N]`` to ``scan_in[N]``
through buffers, inverters, lockup latches and scan flops, across the tile boundaries, and notes
each flop's polarity to ``scan_out`` and each element's clock root. The stimulus then has three
parts:

* a flush of 104 bits, ``0011`` repeated with a marker of seven ones and a zero, which passes
  through every flop, so that each flop is set and cleared, and which must come out of each chain
  after exactly the stitch report's number of cycles;
* a random load of 2,764 bits, which leaves every flop in a known state;
* one capture cycle with ``scan_en`` low, then 2,780 shift cycles that unload the captured state.

The expected capture comes from the netlist itself. The script evaluates every leaf cell's Liberty
function in three-valued logic, from the loaded state, the inputs that the bench holds and unknown
SRAM outputs, and takes each scan flop's next state. Every bit at every ``scan_out`` in every cycle
is compared with the prediction, 92,355 bits in all. The run also fails when a trace does not end
at its ``scan_in``, when a chain's length differs from the flow's stitch reports, when a scan flop is
on no chain or on two, or when a change of clock domain or block has no lockup latch.

Results
-------

The check's printout (``build/verify_C/scan/result.txt``), shortened::

    scan test of dr_top: 32 chains, 88413 scan flops, 537033 leaf cells, 5649 cycles, capture at cycle 2868
    netlists: /var/cache/roseburg/build/verify_C/top/netlist.v /var/cache/roseburg/build/verify_C/tile/netlist.v
    layouts: build/top/13_eco.def build/tile/10_route.def
    chain length report    tile      domains latches captured  known  result
        0   2762   2762       0          clk       2     2762   2762  pass
        1   2764   2764       0          clk       2     2764   2764  pass
        2   2762   2762       0          clk       2     2762   2762  pass
        3   2764   2764       0          clk       2     2764   2764  pass
        4   2762   2762       1          clk       2     2762   2762  pass
        5   2764   2764       1          clk       2     2764   2764  pass
        6   2762   2762       1          clk       2     2762   2762  pass
        7   2764   2764       1          clk       2     2764   2764  pass
        8   2762   2762       2          clk       2     2762   2762  pass
        9   2764   2764       2          clk       2     2764   2764  pass
       10   2762   2762       2          clk       2     2762   2762  pass
       11   2764   2764       2          clk       2     2764   2764  pass
       12   2762   2762       3          clk       2     2762   2762  pass
       13   2764   2764       3          clk       2     2764   2764  pass
       14   2762   2762       3          clk       2     2762   2762  pass
       15   2764   2764       3          clk       2     2764   2764  pass
       16   2762   2762       4          clk       2     2762   2762  pass
       17   2764   2764       4          clk       2     2764   2764  pass
       18   2762   2762       4          clk       2     2762   2762  pass
       19   2764   2764       4          clk       2     2764   2764  pass
       20   2762   2762       5  axi_clk+clk       3     2762   2762  pass
       21   2763   2763       5  axi_clk+clk       3     2763   2763  pass
       22   2762   2762       5  axi_clk+clk       3     2762   2762  pass
       23   2764   2764       5  axi_clk+clk       3     2764   2764  pass
       24   2762   2762       6          clk       2     2762   2762  pass
       25   2763   2763       6          clk       2     2763   2763  pass
       26   2762   2762       6          clk       2     2762   2762  pass
       27   2764   2764       6  axi_clk+clk       3     2764   2764  pass
       28   2762   2762       7          clk       2     2762   2762  pass
       29   2763   2763       7          clk       2     2763   2763  pass
       30   2762   2762       7          clk       2     2762   2762  pass
       31   2764   2764       7          clk       2     2764   2764  pass
    SCAN FINAL PASS

Every chain has its tile entry latch (``scan_lockup_N``) and its tile's exit latch
(``u_tile_K/scan_lockup_J``); chains 20 to 23 and 27 start with flops behind the AXI clock gate and
hold one more latch where they pass to ``clk`` flops, at flop 61, 155, 192, 66 and 17. Chains 21, 25
and 29 invert between ``scan_in`` and ``scan_out``. The 69 lockup latches and the lengths agree with
the chain order that ``make chain-order`` reads from the DEFs (2,762 to 2,764 flops, 88,482 elements).

============================ ===================================================
figure                       value
============================ ===================================================
chains, scan flops           32, 88,413, none off a chain or on two
chain lengths                2,762 to 2,764 (spread 0.07%)
lockup latches               69 (64 on ``clk``, 5 on ``axi_clk``)
cycles                       5,649, capture at cycle 2,868
bits compared at scan_out    92,355, no difference
captured values known        88,413 of 88,413
============================ ===================================================

Every one of the 88,413 scan flops had a known captured value. That is as expected, since scan
mode takes the SRAM read registers from their own write data, blocks the MBIST start and bypasses
the reset synchronizer. No bit differed. The simulation took about 14 minutes on four threads
beside other jobs.

The check's own test
--------------------

``make scan-final-broken`` connects the scan input of flop 200 of chain 9, in the top segment, to
the net ahead of its predecessor, so that one flop leaves the chain, and must fail. It does::

    broken link: u_cand_in.store[2][369]$_DFFE_PP_ takes its scan input from _07175_, so u_cand_in.store[2][361]$_DFFE_PP_ leaves chain 9
      chain 9: trace gives 2763 flops, the stitch report 2764
      chain 9: the flush pattern does not come out after 2764 cycles
      1 scan flops on no chain, such as ['dr_top/u_cand_in.store[2][361]$_DFFE_PP_']
    SCAN FINAL FAIL (3 findings)
    make: *** [verify/verify.mk:331: scan-final-broken] Error 1

The simulation of the broken netlist agrees with its own trace, so the failure comes from the
stitch report's length, from the flush seen at that length and from the flop left off every chain.
The broken run was made with the scripts of 9c7a27c, which changed only how the link is broken.

Chain order
-----------

``make chain-order`` (``scripts/chain_order.py``) traces the same chains from the DEFs alone, the
top's and the tile's, with the cells' pin directions from their LEF, and writes
``build/handoff/chain_order.txt``::

    chain order from build/top/13_eco.def with build/tile/10_route.def in every dr_tile
    chains 32, scan flops 88413, on chains 88413, lengths 2762 to 2764
    CHAIN ORDER PASS: 88482 elements -> build/handoff/chain_order.txt

``make chain-order-broken`` gives it a copy of the tile's DEF in which the middle flop of the tile's
chain 1 takes its scan input from the net ahead of its predecessor, so that the predecessor leaves
chains 1, 5, ..., 29 in all eight tiles. It fails and writes no file::

    broken link in chain 1: g_cell[4].u_cell.hit_ids[30]$_DFFE_PP_ takes its scan input from net _002530_, so g_cell[2].u_cell.hit_ids[54]$_DFFE_PP_ leaves the chain
      chain 1: 2763 flops, the stitch report 2764
      ...
      chain 29: 2762 flops, the stitch report 2763
      8 scan flops on no chain, such as ['u_tile_0/g_cell[2].u_cell.hit_ids[54]$_DFFE_PP_', ...]
    CHAIN ORDER FAIL (9 findings), build/verify_C/chain_order_broken/chain_order.txt not written
    make: *** [verify/verify.mk:354: chain-order-broken] Error 1

The chain order is checked against the stitch reports' lengths and for every scan flop, but its
order is not compared flop by flop with the netlist trace of the scan test.

What was not run
----------------

The capture runs at 10 ns without delays, so it shows the function of the scan paths and of one
capture, not their timing, which flat timing covers in the shift and capture modes. One pattern was
run, not a tester pattern set. The SRAM outputs are unknown in the prediction, and the bench holds
``jtag_trst_n`` low and ``rst_n`` high throughout, so the TAP and a capture in reset were not tried.
The tile's own four chains were not run alone here (``make scan-flush-tile`` does that).
