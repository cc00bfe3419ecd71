# Routed repair and power recovery
source [file join [file dirname [info script]] .. flow route_repair.tcl]

# Give setup slack above the margin back for power
# The router sizes cells down on extracted wires while its own setup slack at SS stays above
# RWF_RECOVER_GUARD (ps), and takes the round back if it costs slack; hold at FF is repaired again.
repair_routed_timing -recover -setup_margin $::env(RWF_RECOVER_GUARD) \
  -hold_margin $::env(RWF_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
