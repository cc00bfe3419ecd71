# Constraints of one mode, resolved

# Load the routed block with its wires
foreach lib $::env(RWF_SLOW_LIBS) { read_liberty $lib }
read_db $::env(RWF_IN)
set ::clock_tree_built 1
read_sdc $::env(RWF_MODE_SDC)
read_spef $::env(RWF_SPEF)

# Read the constraints again on these wires
# The register nearest the mean clock arrival is chosen while they are read.
read_sdc $::env(RWF_MODE_SDC)

# Write them as plain commands
write_sdc -digits 4 $::env(RWF_OUT)
puts "views: $::env(RWF_MODE_SDC) resolved into $::env(RWF_OUT)"
