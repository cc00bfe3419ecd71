# Capture across clk and pclk

# Load the routed block at the fast corner
read_db $::env(RWF_IN)
foreach lib $::env(RWF_FAST_LIBS) { read_liberty $lib }
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# Pulse both clocks from one edge, as a capture cycle that drives both pins would
create_clock -name capture_clk -period 10000 [get_ports clk]
create_clock -name capture_pclk -period 10000 [get_ports pclk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Report hold on the paths between the clocks, each way
set failing 0
foreach {from to} {capture_pclk capture_clk capture_clk capture_pclk} {
  set paths [find_timing_paths -path_delay min -from [get_clocks $from] -to [get_clocks $to] -group_path_count 10000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts "capture: no path from $from to $to"
    exit 1
  }
  set worst 1e9
  set negative 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr { min($worst, $slack) }]
    if { $slack < 0 } { incr negative }
  }
  puts [format "capture: %s to %s: %d endpoints, worst hold slack %.1f ps, %d below zero" $from $to [llength $paths] $worst $negative]
  incr failing $negative
  report_checks -path_delay min -from [get_clocks $from] -to [get_clocks $to] -format full_clock_expanded
}
puts "capture: $failing endpoints would fail hold if one capture pulse drove both clocks"
