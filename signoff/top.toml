# dr_top, which holds the eight tiles, the event buffer's SRAMs and the shared logic
include = ["signoff/top.limits.toml", "signoff/top_bumps.toml"]
design = "designs/top.json"

# The final layout: 13_eco once the ECO stage has run, else 12_route (-D top_layout=... for another)
[vars]
tile_views = "build/tile/views"
top_layout = "build/top/12_route"

[files]
synth = "build/synth/dr_top/netlist.v"
def = "$top_layout.def"
gds = "build/top/dr_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/top/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/top/mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/top/tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/top/capture.sdc"]

# the hardened tile, from its own flow
[[macro]]
name = "dr_tile"
lef = "$tile_views/dr_tile.lef"
gds = "$tile_views/dr_tile.gds"
lib = { slow = "$tile_views/dr_tile_SS.lib", typical = "$tile_views/dr_tile_TT.lib", fast = "$tile_views/dr_tile_FF.lib" }

# the kit's SRAM, with the bench's own model
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

# TCK crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start"]
reason = "the MBIST start level leaves the TAP on tck and is taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done"]
reason = "the MBIST done flag is taken into tck by a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*", "u_mbist.first_fail_address*"]
reason = "the MBIST result is static from before done rises until the core reset or the next run clears it, and the TAP captures it only while the synchronized done flag is high. The core reset clears that flag at once, ahead of the clk edge that clears the result, and the next run clears the result only after done has fallen, while the instruction scan between its MBIST_CTRL update and the next capture of MBIST_STATUS outlasts the synchronizer"

# Resets
# The reset pin also drops the AXI ready outputs at once, and through them reaches the registers that
# take a handshake. It comes ahead of the reset entry, which would take the crossing first.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_axi_slave.*"]
modes = ["func", "mbist", "tap"]
reason = "rst_n drops axi_awready, axi_wready and axi_arready combinationally, so that no transfer is taken once the pin asserts; the same edge clears the core reset synchronizer at once, and every register that the ready signals reach is reset synchronously by that core reset from the next AXI edge on and held until two clk cycles after the pin rises, so a value caught from the ready in the cycle of assertion is replaced at the next edge, and the pin's release reaches them only while they are held"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist", "tap"]
reason = "the core reset asserts at once and is released through the reset synchronizer"

# The core reset also clears the TAP's done synchronizer
[[crossing]]
scheme = "reset"
from = ["u_reset_sync.second_stage"]
to = ["u_tap.u_done_sync.*"]
modes = ["func", "mbist", "tap"]
reason = "the core reset clears the TAP's done synchronizer at once, so that the synchronized done flag is low before the MBIST result clears, and releases it two clk edges after rst_n rises, when the done flag at the synchronizer's input is already low"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in scan mode the tester drives the core reset directly, through the synchronizer's bypass"

# TRST clears every TAP register at once, the done synchronizer's too
[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
reason = "TRST is released with TMS high, so the TAP stays in Test-Logic-Reset whichever TCK edge the release meets, and its registers hold their reset values"

# scan flops are swapped in and stitched by the layout flow; the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_tile_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains through the tiles; the RTL ties scan outputs low. Stitching feeds each tile's scan_in from the lockup latch at the end of a top segment, where the RTL feeds it from a scan_in port; with scan_en low the tile ignores that pin, so it is held in both designs, and the scan flush checks the rewired links"

# a lockup latch ahead of each tile's chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each chain's top segment ends in a lockup latch that holds its last bit for half a cycle into the tile"
