# Port timing of the hand-off netlist

# Read the netlist with its wires
foreach lib $::env(RWF_LIBS) { read_liberty $lib }
read_verilog $::env(RWF_NETLIST)
link_design rwf
read_sdc $::env(RWF_CHECK_SDC)
read_spef $::env(RWF_SPEF)

# Count the drivers that the SPEF left without wires
# A spare gate or an unused carry output drives a net with no load, which has no wire to extract,
# so only the unannotated drivers with a load count as misses.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "flat: unannotated unknown"
} else {
  set loaded {}
  foreach line [split $annotation "\n"] {
    if { ![regexp {^\s+(\S+/\S+)$} $line -> name] } continue
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if { [llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] } {
      lappend loaded $name
    } elseif { [llength $net] && [llength [get_ports -quiet -of_objects $net]] } {
      lappend loaded $name
    }
  }
  puts "flat: unloaded [expr { $unannotated - [llength $loaded] }]"
  puts "flat: unannotated [llength $loaded]"
  foreach name [lrange $loaded 0 9] { puts "flat: unannotated driver $name" }
}
if { [regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  puts "flat: partial $partial"
}

# Give the clock arrival at each reference register
# The timer answers pin properties in picoseconds and path slacks in seconds.
set sdc [open $::env(RWF_CHECK_SDC)]
set seen {}
foreach line [split [read $sdc] "\n"] {
  if { [regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin] } {
    if { [dict exists $seen $clock] } continue
    dict set seen $clock $pin
    set max [get_property [get_pins $pin] arrival_max_rise]
    set min [get_property [get_pins $pin] arrival_min_rise]
    puts [format "flat: reference %s %s max %.2f min %.2f" $clock $pin $max $min]
  }
}
close $sdc

# Report the worst setup slack of each port
# The timer gives the credit for the clock path that the port's register shares with the reference
# register with a sign by check, and it always adds to slack.
foreach {side ports} [list from $::env(RWF_INPUTS) to $::env(RWF_OUTPUTS)] {
  foreach port $ports {
    set ends [find_timing_paths -$side [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] } {
      puts [format "flat: slack %s %.2f" $port [expr { 1e12 * [[lindex $ends 0] slack] }]]
      puts [format "flat: setup_credit %s %.2f" $port [expr { 1e12 * abs([[lindex $ends 0] check_crpr]) }]]
    } else {
      puts "flat: slack $port none"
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
        puts [format "flat: hold %s %.2f" $port [expr { 1e12 * [[lindex $ends 0] slack] }]]
        puts [format "flat: hold_credit %s %.2f" $port [expr { 1e12 * abs([[lindex $ends 0] check_crpr]) }]]
      } else {
        puts "flat: hold $port none"
      }
    }
  }
  report_checks -path_delay min -from [get_ports [lindex $::env(RWF_INPUTS) 0]] -digits 1
  report_checks -path_delay min -to [get_ports [lindex $::env(RWF_OUTPUTS) 0]] -digits 1
}
