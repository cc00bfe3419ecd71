# Tridymite-RWF sign-off, 1 GHz grade
include = ["signoff/rwf_1ghz.limits.toml", "signoff/rwf.common.toml"]
design = "$build/design.json"   # from make g1-sources

[vars]
clk_period = "1000"
build = "build/g1"   # another layout of the grade: signoff run ... -D build=FOLDER

[files]
synth = "$build/synth/rwf.v"
def = "$build/final.def"
gds = "$build/final.gds"

# The grade drops into A0's slot of the core
[frozen]
start = "build/rwf/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the core's floorplan takes either grade, so the ports, every pin's shape, layer and place, the pin order on each edge and the die and core stay as in A0; cells, macros and wires are the grade's own"

# The clk reset into pclk, from the flop that delays it by one edge
[[crossing]]
scheme = "synchroniser"
from = ["reset"]
reason = "the delayed clk reset crosses into pclk through the bridge's two-flop synchronizer"
