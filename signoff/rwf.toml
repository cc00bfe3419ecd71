# Tridymite-RWF sign-off, stepping A0
include = "signoff/rwf.limits.toml"
design = "design.json"

[files]
synth = "build/rwf/synth/rwf.v"
def = "build/rwf/final.def"
gds = "build/rwf/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# Modes: function first, then scan shift
[[mode]]
name = "func"
sdc = ["constraints/rwf_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwf_shift.sdc"]

# The core feeds the block from bumps over its M9 straps, each rail's bumps 43.2 um apart (two strap
# pitches), one feed point a bump
[power]
workload = "test=workload"
sources.VDD = [
  ["M9", 6.76, 23.76], ["M9", 49.96, 23.76], ["M9", 93.16, 23.76], ["M9", 136.36, 23.76],
  ["M9", 6.76, 66.96], ["M9", 49.96, 66.96], ["M9", 93.16, 66.96], ["M9", 136.36, 66.96],
  ["M9", 6.76, 110.16], ["M9", 49.96, 110.16], ["M9", 93.16, 110.16], ["M9", 136.36, 110.16],
]
sources.VSS = [
  ["M9", 25.76, 23.76], ["M9", 68.96, 23.76], ["M9", 112.16, 23.76], ["M9", 155.36, 23.76],
  ["M9", 25.76, 66.96], ["M9", 68.96, 66.96], ["M9", 112.16, 66.96], ["M9", 155.36, 66.96],
  ["M9", 25.76, 110.16], ["M9", 68.96, 110.16], ["M9", 112.16, 110.16], ["M9", 155.36, 110.16],
]

# Resets from outside, each into a two-flop synchronizer of its own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "preset_n"]
modes = ["func"]
reason = "rst_n and preset_n are asynchronous board resets; each enters rwf_reset_sync in its own domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "preset_n"]
modes = ["shift"]
reason = "in shift the reset synchronizers are ordinary chain flops and the resets are held by the tester"

# APB bridge: four-phase handshake, each direction through rwf_sync
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.acknowledge", "u_apb.stale", "u_clk_reset_sync.reset"]
reason = "request, acknowledge and the clk reset cross the bridge through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_apb.transfer_word", "u_apb.transfer_write", "u_apb.transfer_wdata", "u_apb.read_hold", "u_apb.error_hold"]
reason = "the held transfer and its answer are stable while the synchronized request or acknowledge is high"

# Lockup latch where chain 0 passes from pclk to clk
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the scan chain that passes from pclk to clk holds the last pclk bit in a DLLx1 lockup latch for half a shift cycle"

# Unread input of this stepping
[[allow]]
what = "unread_input"
names = ["sf_rdata_poison"]
reason = "A0 does not read the fill poison flag; B0 wires it to the fill-error bit by a metal-only change"

# Scan added by the layout flow
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Case arms for state codes that are never loaded
[[coverage.exclude]]
module = "rwf_apb"
text = ["default: begin"]
reason = "bridge_state resets to IDLE and is only loaded with IDLE, WAIT or REQUEST, so no input reaches code 2'b11"

[[coverage.exclude]]
module = "rwf_spill_fill"
text = ["default: begin"]
reason = "state resets to IDLE and is only loaded with the five listed codes, so no input reaches codes 5 to 7"
