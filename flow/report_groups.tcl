# Worst setup path of each interface at SS

# Load the design
# Before the tree is built the clocks are ideal, so the port registers show no skew.
foreach lib $::env(RWF_LIBS) { read_liberty $lib }
read_db $::env(RWF_IN)
if { $::env(RWF_WIRES) ne "ideal" } {
  set ::clock_tree_built 1
}
read_sdc $::env(RWF_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if { $::env(RWF_WIRES) eq "extracted" } {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_sdc $::env(RWF_MODE_SDC)

# Count the cells that a path passes through
proc path_levels { path } {
  set levels 0
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if { ![get_property $pin is_port] && [get_property $pin direction] eq "output" } {
      incr levels
    }
  }
  return $levels
}

# Give the clock arrival at the launching register, or the input's arrival, in ps
proc launch_arrival { path } {
  return [get_property [lindex [get_property $path points] 0] arrival]
}

# Print the worst path of a group
# The timer answers in seconds for the capture clock's delay and in ps for slack and arrivals.
proc report_group { name paths } {
  if { [llength $paths] == 0 } {
    puts [format "  %-28s  none" $name]
    return
  }
  set path [lindex $paths 0]
  puts [format "  %-28s  %8.1f  %6d  %8.1f  %8.1f  %s -> %s" $name [get_property $path slack] \
    [path_levels $path] [launch_arrival $path] [expr { 1e12 * [$path target_clk_delay] }] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

proc worst_from { ports } {
  return [find_timing_paths -path_delay max -from $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
}

proc worst_to { ports } {
  return [find_timing_paths -path_delay max -to $ports -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
}

puts "Groups: $::env(RWF_NAME)"
puts [format "  %-28s  %8s  %6s  %8s  %8s  %s" group "slack ps" levels "launch" "capture" "path (clock arrivals in ps)"]

# Report the rename loop and its group compare
set rename_registers [get_cells -filter "is_sequential == true" u_rename.*]
set head_registers [get_cells -filter "is_sequential == true" u_rename.head*]
set location_registers [get_cells -filter "is_sequential == true" u_rename.result_location*]
report_group "rename loop" [find_timing_paths -path_delay max -from $rename_registers -to $rename_registers \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
report_group "group compare" [find_timing_paths -path_delay max -from $head_registers -to $location_registers \
  -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]

# Report each input interface
report_group "decode in (dec_valid)" [worst_from [get_ports dec_valid]]
report_group "decode in (others)" [worst_from [get_ports {dec_op_valid* dec_save* dec_restore* dec_checkpoint
                                                          dec_src_valid* dec_src_name* dec_dst_valid* dec_dst_name*}]]
report_group "commit in" [worst_from [get_ports cmt_*]]
report_group "writeback in (wb_tag)" [worst_from [get_ports wb_tag*]]
report_group "writeback in (wb_valid)" [worst_from [get_ports wb_valid*]]
report_group "writeback in (wb_data)" [worst_from [get_ports wb_data*]]
report_group "spill in (sf_wdata_ready)" [worst_from [get_ports sf_wdata_ready]]
report_group "spill/fill in (others)" [worst_from [get_ports {sf_cmd_valid sf_cmd_fill sf_cmd_window* sf_rdata_valid
                                                               sf_rdata[*] sf_rdata_poison}]]
report_group "APB in" [worst_from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]]

# Report each output interface
report_group "decode out (dec_ready)" [worst_to [get_ports dec_ready]]
report_group "operand out (data)" [worst_to [get_ports opd_data*]]
report_group "operand out (others)" [worst_to [get_ports {opd_* }]]
report_group "spill/fill out" [worst_to [get_ports {sf_cmd_ready sf_wdata_valid sf_wdata[*] sf_rdata_ready sf_done}]]
report_group "APB out" [worst_to [get_ports {apb_prdata* apb_pready apb_pslverr}]]

# Report the clock arrival spread at the port registers
proc arrival_spread { name paths end } {
  set arrivals {}
  foreach path $paths {
    if { $end eq "capture" } {
      lappend arrivals [expr { 1e12 * [$path target_clk_delay] }]
    } else {
      lappend arrivals [launch_arrival $path]
    }
  }
  if { [llength $arrivals] == 0 } {
    puts [format "  %-28s  none" $name]
    return
  }
  set arrivals [lsort -real $arrivals]
  set total 0.0
  foreach arrival $arrivals { set total [expr { $total + $arrival }] }
  puts [format "  %-28s  %d registers, clock arrival %.1f to %.1f ps, mean %.1f ps" $name [llength $arrivals] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr { $total / [llength $arrivals] }]]
}

puts "Port registers: $::env(RWF_NAME)"
set core_inputs [get_ports {dec_* cmt_* wb_* sf_cmd_valid sf_cmd_fill sf_cmd_window* sf_wdata_ready sf_rdata_valid
                            sf_rdata[*] sf_rdata_poison}]
set core_outputs [get_ports {dec_ready opd_* sf_cmd_ready sf_wdata_valid sf_wdata[*] sf_rdata_ready sf_done}]
arrival_spread "capturing clk inputs" [find_timing_paths -path_delay max -from $core_inputs -group_path_count 5000 \
  -endpoint_path_count 1 -unique_paths_to_endpoint] capture
arrival_spread "launching clk outputs" [find_timing_paths -path_delay max -to $core_outputs -group_path_count 5000 \
  -endpoint_path_count 1] launch
