# Routed repair and power recovery

# Keep the flow's barred cells out of the repairs below
# The route stage sets no list of barred cells, and without one the recovery of run s12 put in
# 1,268 HB1xp67 and some 2,600 other cells of the barred xp sizes.
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [info script]] route_repair.tcl]

# Read the routed wires exactly, and the port budgets from the routed tree
# The stage still times the port budgets that the tree stage counted from its estimated clock
# wires; sign-off and the routed reports count them from the routed tree, which put the worst port
# path 6.6 to 7.9 ps lower (runs s10 and s11 of runs/g1-power-3.rst). The constraints are read
# again on the extracted wires, with the hold checks that the tree stage puts back for shift.
extract_parasitics -for_timing -exact -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(RWF_SDC_FILE)
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_ports {rst_n preset_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {rst_n preset_n}]

# Give setup slack above the margin back for power, path by path
# Cells on paths whose setup slack at SS stands above the margin are sized down or moved to a
# slower threshold voltage for the workload's power; those under it are sized up toward it. The
# repair takes its whole round back when it leaves the worst slack lower than it found it (run s10:
# from 10.5 to 8.9 ps at a margin of 10 ps), so the margin is RWF_RECOVER_MARGIN or 2 ps above the
# worst slack, whichever is larger.
set worst [expr { [sta::worst_slack_cmd max] * 1e12 }]
set margin [expr { max($::env(RWF_RECOVER_MARGIN), $worst + 2.0) }]
puts [format "Power recovery: worst setup slack %.1f ps, margin %.1f ps" $worst $margin]
repair_timing -recover_power 100 -setup_margin $margin
puts [format "Power recovery: worst setup slack %.1f ps after sizing" [expr { [sta::worst_slack_cmd max] * 1e12 }]]

# Wire the changed nets again, then repair hold at FF and setup at SS once more
detailed_route {*}$::all_args
repair_routed_timing -hold_margin $::env(RWF_ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
