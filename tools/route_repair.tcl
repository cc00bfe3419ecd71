# Timing repair on the routed design

# Repair hold and setup on extracted wires
# Extraction put the store macros' clocks some 50 ps after the drain registers that write them at FF,
# and left about 400 hold misses at FF that the estimates of global routing had not shown.
repair_routed_timing -hold_margin $::env(RWF_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
