# Tridymite-RWF sign-off, stepping A0
include = ["signoff/rwf.limits.toml", "signoff/rwf.common.toml"]
design = "design.json"

[vars]
clk_period = "1111"
build = "build/rwf"

[files]
synth = "build/rwf/synth/rwf.v"
def = "build/rwf/final.def"
gds = "build/rwf/final.gds"

# Unread input of this stepping
[[allow]]
what = "unread_input"
names = ["sf_rdata_poison"]
reason = "A0 does not read the fill poison flag; B0 wires it to the fill-error bit by a metal-only change"

# The clk reset into pclk, from the synchronizer's output
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_reset_sync.reset"]
reason = "the clk reset crosses into pclk through the bridge's two-flop synchronizer"
