MBIST on the final layouts
==========================

``make mbist-final`` (scripts of 891a720) runs March C- on the eight SRAMs of the final top netlist,
written from ``build/top/13_eco.def``, with the clock at 740.7 ps. The bench
(``verify/mbist_final_tb.sv``) resets the block, reads IDCODE, sets the MBIST start level through
the TAP at 50 MHz, polls ``MBIST_STATUS`` until done and checks every macro's fail bit and first
failing address, with the tiles held idle by stand-ins. Each fault is one stuck bit in the SRAM
model, and the bench expects exactly that macro to fail at exactly that address and every other
macro to pass with address 0.

Each of the four runs (every macro good, and a stuck bit in macro 1, 3 or 6) went three ways:
without delays on the cell models written from the Liberty, and with the layout's delays at SS and
at FF. The simulator annotates SDF, so the delay runs are real gate-level runs with the clock tree,
the wires and the cells' setup and hold checks.

Delays
------

The top was extracted from its DEF with the script that flat timing uses (77,395 nets), and a
timer session in the ``mbist`` mode wrote the SDF at each corner, with the tile as its timing view
and the SRAM with its own view. The sessions read::

    SS  SDF SLACK max 18.13   SDF SLACK min 24.40
    FF  SDF SLACK max 118.98  SDF SLACK min 9.74

The run at SS takes the late value of each delay and check, the run at FF the early one
(``verify/sdf_select.py``). The cells simulate with the kit's own Verilog models, which have
specify paths and timing checks; they exist for RVT only, so ``verify/timed_models.py`` gives the
LVT and SLVT cells the same models under their names. The SRAM's behavioural model is timed at its
pins from the SDF.

A first run kept the tiles' entries. The idle stand-ins then took the tile view's setup and hold
checks at their pins without the tile's clock tree behind them, which gave at least 100 failed
checks at ``u_tile_0``, ``1``, ``2`` and ``5`` and left 1,496 entries unapplied. The tiles' cells
are now left out of the run's SDF, and every remaining entry is applied.

Results
-------

======= ============================= ========== ========== ==========
run     fault                         no delays  SS, SDF    FF, SDF
======= ============================= ========== ========== ==========
good    none                          pass       pass       pass
m1      macro 1, 0x00, bit 0 at 0     1 at 0x00  1 at 0x00  1 at 0x00
m3      macro 3, 0x47, bit 17 at 0    3 at 0x47  3 at 0x47  3 at 0x47
m6      macro 6, 0xFF, bit 63 at 1    6 at 0xFF  6 at 0xFF  6 at 0xFF
======= ============================= ========== ========== ==========

In each fault run the named macro alone failed, at the fault's address, the other seven passed with
address 0, and the any-fail bit was set; in each good run every macro passed. All twelve runs ended
with ``MBIST FINAL PASS``, and in the six runs with delays no timing check failed and every SDF
entry was applied. IDCODE read 0x1D501001 in every run. Each run took one to two minutes.

The three faults lie at the lowest, a middle and the highest address, in bits 0, 17 and 63, stuck at
0 and at 1, so both reads of the march and both ends of the address range are used.

The status of the run with macro 6 stuck at 1 in bit 63 of address 0xFF, at SS with delays, was
``003fc00000000000103`` after three status reads (6,070 ns): done, any failed, macro 6 failed
(bit 8), and 0xFF in bits 58 to 65.

The checks' own tests
---------------------

``make mbist-final-broken`` injects macro 3's stuck bit at SS with delays while the bench expects
every macro to pass, and must fail. It does::

    MBIST run with macro 3 stuck at 0 in bit 17 of address 0x47
    MBIST run expecting every macro to pass
        3  fail    0x47
    ERROR: macro 3 reported 1, expected pass
    ERROR: any-fail bit 1
    MBIST FINAL FAIL: 2 errors
    make: *** [verify/verify.mk:426: mbist-final-broken] Error 1

``make mbist-final-fast`` runs the good case at SS with the clock at 400 ps, which the layout cannot
meet, to see that the delays act. It fails::

    MBIST clock period 400.0 ps
    MBIST status after 40 reads at 64510.0 ns: xxxxxxxxxxxxxxxxxxx
    ERROR: MBIST not done after 40 status reads
    timing checks failed: 264; delay entries not applied: 0
      fast: 264 timing checks failed, the first setup in mbist_final_tb.dut.u_east_turn.out_flags[1]$_SDFFE_PP1P_
    make: *** [verify/verify.mk:436: mbist-final-fast] Error 1

At 740.7 ps the same run passes with no failed check. The delays and checks are therefore in force,
and the paths that the march and the TAP use meet them at both corners in this simulation. Timing at
speed over every path stays with sign-off's ``mbist`` mode.

What was not run
----------------

The tiles are stand-ins, so their logic, their clock trees and the ring between them are not in
these runs; MBIST uses none of them. The SRAM is the bench's behavioural model with the fakeram
view's typical timing, so the macro's own timing is only that of its view. A stuck bit is the only
fault model tried. The TAP sequence runs at 50 MHz only.

The project's older target ``make mbist-netlist`` and its bench are left as they are. Note that its
clock runs at 740 ps rather than 740.7 ps, because its time precision of 1 ps rounds the half
period; the bench here uses 10 fs.
