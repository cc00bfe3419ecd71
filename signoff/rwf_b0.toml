# Tridymite-RWF sign-off, stepping B0
include = ["signoff/rwf.limits.toml", "signoff/rwf.common.toml"]
design = "build/b0/design.json"   # from make b0-sources

[vars]
clk_period = "1111"
build = "build/b0"

[files]
synth = "build/b0/synth/rwf.v"
def = "build/b0/final.def"
gds = "build/b0/final.gds"

# B0 is a metal-only change of the A0 layout as taped out
[frozen]
start = "build/rwf/final.def"
keep = ["ports", "placement", "base_layers", "clock_tree", "pins", "pin_order", "outline"]
reason = "B0 rewires A0's spares and one gate input in metal; every placed cell, fill and tap, the device layers, the clock tree, the pins and the outline stay as in A0"

# B0 goals on the workload run, which reads SAVE and RESTORE destinations in the same group
[[goal]]
figure = "bench_split_groups"
max = 0

[[goal]]
figure = "bench_ops_per_cycle"
min = 2.0

# The clk reset into pclk, from the spare flop that delays it by one edge
[[crossing]]
scheme = "synchroniser"
from = ["spare_62_flop_0"]
reason = "the delayed clk reset crosses into pclk through the bridge's two-flop synchronizer; change 3 built that delay from the spare flop spare_62_flop_0"
