# dr_tile, hardened once and placed eight times at the top
include = "signoff/tile.limits.toml"
design = "designs/tile.json"

# The final layout: 11_eco once the ECO stage has run, else 10_route (-D tile_layout=... for another)
[vars]
tile_layout = "build/tile/10_route"

[files]
synth = "build/synth/dr_tile/netlist.v"
def = "$tile_layout.def"
gds = "build/tile/views/dr_tile.gds"

[[mode]]
name = "func"
sdc = ["constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tile/capture.sdc"]

# scan flops are swapped in and stitched by the layout flow; the RTL ties the scan outputs low
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the chains; the RTL ties scan outputs low"

# each chain ends in a lockup latch
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the chain exits hold the last bit for half a cycle into the next chain segment"

# Port budgets of the tile, as its SDC derives them. Every port meets an edge register inside the
# tile and a register of the top outside it, so the two levels share the period.
[[timing.port]]
name = "chain_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "refit_rec_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "ctrl_*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [0, 50]

# the top's arbiter and chain control take 60% of the period on these
[[timing.port]]
name = "refit_req_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]

[[timing.port]]
name = "status_*"
modes = ["func"]
output_pct = [0, 60]

# The scan outputs carry nothing in functional use and follow the lockup latches half a cycle late,
# so they keep most of the cycle there.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 10]

# the tester's 40% of 10 ns in shift and capture
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
modes = ["func", "shift", "capture"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 8

# the refit reads neither the record's index and flags nor the spare top bits of two geometry words
[[allow]]
what = "unread_input"
names = ["refit_rec_data[60]", "refit_rec_data[61]", "refit_rec_data[62]", "refit_rec_data[63]",
         "refit_rec_data[156]", "refit_rec_data[157]", "refit_rec_data[158]", "refit_rec_data[159]",
         "refit_rec_data[502]", "refit_rec_data[503]", "refit_rec_data[504]", "refit_rec_data[505]",
         "refit_rec_data[506]", "refit_rec_data[507]", "refit_rec_data[508]", "refit_rec_data[509]",
         "refit_rec_data[510]", "refit_rec_data[511]"]
reason = "the bus carries track records and the configuration beat; the refit reads no hit ID, residual, index or flag of a record, and bits 60 to 63 and 156 to 159, which are hit-ID and residual bits on a record, are the unused top nibbles of LAYER_GEOM[1] and LAYER_GEOM[4] on the configuration beat"

# the tile holds no clock gate, bypass or macro for scan_mode to set
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the tile's flops are all on the free-running clock with synchronous or no reset, so scan mode changes nothing inside it; the port stays for the plan's uniform scan interface"
