# Global routing layers

# Hold back less of M6 and M4 than of the other layers
# The macros block M1 to M4, so over the store only M6 and the gaps between the macros carry the
# east-west wires from the rename buffer and drain to the operand strip. With a quarter of every layer
# held back and no gaps, 1,400 gcell edges at the store's west edge overflowed by one to four tracks
# while M6 was 38% used over the whole block.
set_global_routing_layer_adjustment M2 0.2
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0.1
set_global_routing_layer_adjustment M7 0.15

# Keep a fifth of each slew limit in hand in the repair after global routing
# Sign-off's extraction reads slews up to 11% above the router's own. This repair leaves the scan_en
# tree alone, because scan_en is held by case analysis, so the placement repair buffers it.
set ::env(SLEW_MARGIN) 20
