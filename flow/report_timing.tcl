# Timing report of a stage at one corner

# Load the design
foreach lib $::env(RWF_LIBS) { read_liberty $lib }
read_db $::env(RWF_IN)
set ::clock_tree_built 1
read_sdc $::env(RWF_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(RWF_WIRES) eq "extracted" } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the constraints again on these wires
# The mean clock arrival, from which port budgets count, is found while they are read.
read_sdc $::env(RWF_MODE_SDC)

set stem $::env(RWF_REPORTS)/$::env(RWF_NAME)
set block [ord::get_db_block]

# Write the worst paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $stem.setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $stem.hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stem.electrical.txt
report_clock_skew -digits 1 > $stem.skew.txt

# Report the store clocks against their neighbours
set store {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_64x64" } {
    set path [find_timing_paths -to [get_pins [$inst getName]/wen_in] -path_delay min]
    if { [llength $path] } {
      lappend store [format "%s %.1f" [$inst getName] [expr { 1e12 * [[lindex $path 0] slack] }]]
    }
  }
}

# Summarize
# The timer answers in seconds
puts "Summary: $::env(RWF_NAME)"
puts [format "  setup WNS           %.1f ps" [expr { min(0, 1e12 * [sta::worst_slack_cmd max]) }]]
puts [format "  setup TNS           %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts [format "  worst setup slack   %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd max] }]]
puts [format "  failing setup ends  %d" [sta::endpoint_violation_count max]]
puts [format "  worst hold slack    %.1f ps" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
puts [format "  hold TNS            %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd min] }]]
puts [format "  failing hold ends   %d" [sta::endpoint_violation_count min]]
puts "  store write-enable hold slack (ps): $store"
