# Worst paths of a layout at one corner

# Load the design on extracted wires
foreach lib $::env(RWF_LIBS) { read_liberty $lib }
read_db $::env(RWF_IN)
set ::clock_tree_built 1
read_sdc $::env(RWF_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(RWF_MODE_SDC)

set delay $::env(RWF_DELAY)
set count $::env(RWF_COUNT)

# Name the group of a path by its ends
proc path_group { start end } {
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if { [string match *macro* $start_name] } { return "store read" }
  if { [get_property $end is_port] } {
    if { [string match op_* $end_name] } { return "operand output" }
    return "output ports"
  }
  if { [get_property $start is_port] } { return "input ports" }
  if { [string match */SI $end_name] } { return "scan path" }
  if { [string match *_sync* $start_name] || [string match *_sync* $end_name] \
    || [string match u_apb.* $start_name] != [string match u_apb.* $end_name] } { return "crossings" }
  if { [string match u_rename.* $start_name] && [string match u_rename.* $end_name] } { return "rename loop" }
  if { [regexp {^([^.]+)\.} $end_name -> unit] } { return "other ($unit)" }
  return "other"
}

# Print a table of paths
# The timer gives slack in the libraries' unit, ps.
proc print_paths { title paths limit } {
  puts "Paths: $title"
  puts [format "  %-8s  %-16s  %-58s  %s" "slack ps" "group" "start" "end"]
  set printed 0
  foreach path $paths {
    if { $printed >= $limit } break
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    puts [format "  %8.1f  %-16s  %-58s  %s" $slack [path_group $start $end] [get_full_name $start] [get_full_name $end]]
    incr printed
  }
  if { $printed == 0 } { puts "  none" }
}

# Report the worst paths of the block
set worst [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
print_paths "worst $count ($delay)" $worst $count

# Report the rename loop and its group compare
set rename_registers [get_cells -filter "is_sequential == true" u_rename.*]
set head_registers [get_cells -filter "is_sequential == true" u_rename.head*]
set location_registers [get_cells -filter "is_sequential == true" u_rename.result_location*]
print_paths "rename loop" [find_timing_paths -path_delay $delay -from $rename_registers -to $rename_registers \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 1
print_paths "group compare" [find_timing_paths -path_delay $delay -from $head_registers -to $location_registers \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 1

# Report paths through the nets of a change
if { [info exists ::env(RWF_THROUGH)] } {
  foreach name $::env(RWF_THROUGH) {
    set net [get_nets -quiet $name]
    if { [llength $net] == 0 } { error "no net $name to report through" }
    print_paths "through $name" [find_timing_paths -path_delay $delay -through $net -group_path_count 1 -sort_by_slack \
      -endpoint_path_count 1] 1
  }
}
if { [info exists ::env(RWF_TO)] } {
  foreach name $::env(RWF_TO) {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } { error "no pin $name to report to" }
    set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    print_paths "to $name" $paths 1
    if { [llength $paths] } { report_checks -path_delay $delay -to $pin -fields {slew cap fanout} -format full_clock_expanded -digits 1 }
  }
}
