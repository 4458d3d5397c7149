Scan flush of the tile and the placed top
=========================================

The scan flush (``make scan-flush-tile``, ``make scan-flush-top``, scripts of commit 4cfaf6f) writes
the netlist of a level from its final DEF, traces every chain backwards from ``scan_out[N]`` to
``scan_in[N]`` through buffers, inverters, lockup latches and the scan flops, and then shifts a
pattern through all chains at once in shift mode (``scan_mode`` 1, ``scan_en`` 1, 10 ns clock) in
a four-state simulation of the netlist. The cell models are written at run time from the kit's
Liberty, with the clock gates' model written by the script. Each chain must show the pattern at
its output after exactly the number of flops that the flow's stitch report gives, with the
polarity that the trace finds, and every scan flop must be on exactly one chain. The pattern is
``0011`` repeated, shifted by one bit from chain to chain, with a marker of seven ones and a zero
and a random tail.

Results
-------

The tile was read from ``build/tile/9_route.def`` (routed, RTL 4489ae2). The top was read from
``build/top/10_scan_repair.def``, which is placed but has no clock tree or routing yet, with the
routed tile's netlist in each of the eight tile instances.

===== ====== ========= =============== ================= ========= =======
level chains scan flops chain lengths   inverting chains  cycles    result
===== ====== ========= =============== ================= ========= =======
tile  4      8,607     2,151 to 2,152  1 (chain 0)        2,256     pass
top   32     81,541    2,547 to 2,549  21                 2,653     pass
===== ====== ========= =============== ================= ========= =======

Every top chain passes two lockup latches, one before its tile and the tile's own exit latch.
A chain inverts where it holds an odd number of flops, because the scan flop has only an inverted
output; no inverter or buffer added by repair changes that on these databases. The simulation took
2 s at the tile and about 5 minutes in all at the top, most of it in reading the netlists.

The check's own test
--------------------

``make scan-flush-tile-broken`` connects the scan input of the middle flop of chain 2 to the net
ahead of its predecessor, so that one flop leaves the chain, and must fail. It does::

    chain 2: trace gives 2151 flops, the stitch report 2152
    chain 2: simulation shows the pattern after 2151 cycles inverted, expected after 2152 cycles inverted
    1 scan flops on no chain, such as ['dr_tile/g_cell[4].u_cell.out_hit_ids[69]$_DFFE_PP_']
    SCAN FLUSH FAIL (3 findings)

What was not run
----------------

The top has not been routed, so its flush ran on the placed netlist and must be run again on the
routed one. Capture was not simulated, since the flush checks only the shift path. No row was added
to ``runs.csv``, whose columns are those of a layout run.
