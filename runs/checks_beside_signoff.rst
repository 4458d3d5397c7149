Checks beside sign-off on the final layouts
===========================================

``make verify`` ran on the final layouts: the routed tile of 72f4a34 (``build/tile/10_route.def``)
and the top of f3e21ac after its ECO stage (``build/top/13_eco.def``). It ran first with the ECO
stage of 444bfec, and again on the final top, whose ECO also repairs the scan enable's slew. The
figures below are from the second run; the first differed by at most 4 ps (shift setup at SS, 211.2
against 215.0 ps).
Every check but the top's targets passed at once. The top's clock skew, read flat over the top's and
the tiles' registers, missed the flow's own 30 ps setting, and those four items now stand in
``signoff/pending``. The target check then reads OPEN.

Flat timing
-----------

The top was timed with the eight tiles flat, both levels routed and extracted, one session per mode
and corner. Every mode meets setup and hold. This is the first flat run that passes in the
functional modes. The last one failed on each tile's chain entry by -114.2 ps, because the scan
setup exception named the tiles' ``scan_in`` pins only as end points (fixed in 72f4a34). Hold in
shift mode through the tiles' scan pins has over 5 ns in hand at FF.

======= ====== ============ ============ =========
mode    corner setup WNS    hold WNS     failing
======= ====== ============ ============ =========
func    SS     +15.6 ps     +24.4 ps     0
func    FF     +109.2 ps    +10.2 ps     0
mbist   SS/FF  as func      as func      0
tap     SS/FF  as func      as func      0
shift   SS     +215.0 ps    +20.3 ps     0
shift   FF     +569.9 ps    +10.2 ps     0
capture SS/FF  as shift     as shift     0
======= ====== ============ ============ =========

Note that flat timing's worst functional path is inside the tiles (``u_slope.product[15]`` of the
engine, +15.6 ps), and that it finds no failing candidate input, where the flow and sign-off, with
the tiles as macros, read the candidate inputs at -21.9 ps. The port budgets count from the mean clock
arrival at the registers, and read flat that mean takes in every tile register, so the input
delays start from another reference. That is the likely cause, but it has not been traced path by
path. Sign-off's figure is the one that counts, and the miss stays open (``runs/top_route.rst``).

Scan, reset and MBIST on the netlists
-------------------------------------

* Scan flush, tile: 4 chains of 2,366 to 2,367 flops, each traced, shifted and compared. PASS.
* Scan flush, top: 32 chains of 2,762 to 2,764 flops (88,413 scan flops, none off a chain or on
  two), 2,868 shift cycles. PASS.
* Four-state reset check on the routed netlists: no control output is unknown after reset. PASS.
* MBIST through the TAP on the routed top netlist (tiles held idle by stand-ins): IDCODE
  0x1d501001, all eight macros pass. With macro 5 stuck at 1 in bit 41 of address 0x9c, macro 5
  alone fails, at first failing address 0x9c. PASS.

Targets
-------

================================ =============================== ===================== ========
item                             measured                        target                result
================================ =============================== ===================== ========
tile utilization                 75.3%                           68% +- 8              pass
tile channels at the top         9.936 to 10.368 um              at most 12 um         pass
SLVT share                       tile 13.7%, top 6.7%, all 12.7% at most 28%           pass
scan chain lengths, top          2,762 to 2,764 (0.07%)          within 2%             pass
lockup latches                   top 69 of 69, tile 4 of 4       at every crossing     pass
tile clk skew                    37.7 ps SS, 25.0 ps FF          30 ps (flow setting)  open
top clk skew, flat               122.4 ps SS, 84.1 ps FF         30 ps (flow setting)  open
top axi_clk skew                 60.1 ps SS, 38.0 ps FF          30 ps (flow setting)  open
clk insertion                    tile 144.7 to 182.3 ps SS, top 237.6 to 360.0 ps SS   reported
================================ =============================== ===================== ========

The flat skew of ``clk`` adds the tiles' own trees to the top's. The top hangs each tile's clock
pin where its registers come near the mean, but the spread inside each tile (37.7 ps) and between the
tiles' hanging points adds up. Sign-off's clock checks, which count each level's own registers, pass
at the tile. The SDC sets no clock-path transition limit, so clock-path slew is measured only where
sign-off limits it (60 ps, passed at the tile).

What was not run here: the bad-input twins of these checks (``flat-timing-broken``,
``scan-flush-tile-broken``, ``xcheck-broken``, ``mbist-netlist-broken``, ``check-targets-broken``),
which CI runs after each check.
