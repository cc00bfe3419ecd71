# Hand-off views of one corner

# Load the routed block at this corner alone
# With several corners loaded, a fast view took the slow clock-to-output, which hides hold misses
# at the core's level, so each corner is written in a session of its own.
foreach lib $::env(RWF_LIBS) { read_liberty $lib }
read_db $::env(RWF_IN)
set ::clock_tree_built 1
read_sdc $::env(RWF_VIEW_SDC)

# Extract and read back the wires
# The kit has one set of extraction rules, so one SPEF serves every corner.
set stem $::env(RWF_VIEWS)/rwf_$::env(RWF_CORNER)
set spef $::env(RWF_VIEWS)/rwf.spef
if { $::env(RWF_SHARED_VIEWS) } {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef

# Read the constraints again on these wires
# The mean clock arrival, from which port budgets count, is found while they are read.
read_sdc $::env(RWF_VIEW_SDC)

# Keep the model's constraints as plain commands
# The other corners read this file, so every model is written from one choice of reference register.
if { $::env(RWF_SHARED_VIEWS) } {
  write_sdc -digits 4 $::env(RWF_VIEWS)/rwf_model.sdc
}

# Write the timing model
write_timing_model -library_name rwf_$::env(RWF_CORNER) $stem.lib

# Write the abstract and the netlist once
if { $::env(RWF_SHARED_VIEWS) } {
  write_abstract_lef $::env(RWF_VIEWS)/rwf.lef
  write_verilog $::env(RWF_VIEWS)/rwf.v
}
puts "views: corner $::env(RWF_CORNER) written to $::env(RWF_VIEWS)"
