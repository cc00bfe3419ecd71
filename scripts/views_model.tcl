# Port timing of the block's model in a wrapper

# Read the abstract and the model
foreach lef $::env(RWF_LEFS) { read_lef $lef }
read_lef $::env(RWF_BLOCK_LEF)
foreach lib $::env(RWF_LIBS) { read_liberty $lib }
read_liberty $::env(RWF_MODEL)
read_verilog $::env(RWF_WRAPPER)
link_design rwf_wrapper
read_sdc $::env(RWF_CHECK_SDC)

# Report the worst setup slack of each port
foreach {side ports} [list from $::env(RWF_INPUTS) to $::env(RWF_OUTPUTS)] {
  foreach port $ports {
    set ends [find_timing_paths -$side [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] } {
      puts [format "model: slack %s %.2f" $port [expr { 1e12 * [[lindex $ends 0] slack] }]]
    } else {
      puts "model: slack $port none"
    }
  }
}
report_checks -path_delay max -from [get_ports [lindex $::env(RWF_INPUTS) 0]] -digits 1
report_checks -path_delay max -to [get_ports [lindex $::env(RWF_OUTPUTS) 0]] -digits 1

# Report the worst hold slack of each port at the fast corner
if { $::env(RWF_HOLD) } {
  foreach {side ports} [list from $::env(RWF_INPUTS) to $::env(RWF_OUTPUTS)] {
    foreach port $ports {
      set ends [find_timing_paths -$side [get_ports $port] -path_delay min -group_path_count 1 -endpoint_path_count 1]
      if { [llength $ends] } {
        puts [format "model: hold %s %.2f" $port [expr { 1e12 * [[lindex $ends 0] slack] }]]
      } else {
        puts "model: hold $port none"
      }
    }
  }
  report_checks -path_delay min -from [get_ports [lindex $::env(RWF_INPUTS) 0]] -digits 1
  report_checks -path_delay min -to [get_ports [lindex $::env(RWF_OUTPUTS) 0]] -digits 1
}
