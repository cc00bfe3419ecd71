# Port timing of the hand-off netlist

# Read the netlist with its wires
foreach lib $::env(RWF_LIBS) { read_liberty $lib }
read_verilog $::env(RWF_NETLIST)
link_design rwf
read_sdc $::env(RWF_CHECK_SDC)
read_spef $::env(RWF_SPEF)

# Count the drivers that the SPEF left without wires
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
puts $annotation
if { [regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "flat: unannotated $unannotated"
} else {
  puts "flat: unannotated unknown"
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
    set max [get_property [get_pins $pin] arrival_max]
    set min [get_property [get_pins $pin] arrival_min]
    puts [format "flat: reference %s %s max %.2f min %.2f" $clock $pin $max $min]
  }
}
close $sdc

# Report the worst setup slack of each port
foreach {side ports} [list from $::env(RWF_INPUTS) to $::env(RWF_OUTPUTS)] {
  foreach port $ports {
    set ends [find_timing_paths -$side [get_ports $port] -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if { [llength $ends] } {
      puts [format "flat: slack %s %.2f" $port [expr { 1e12 * [[lindex $ends 0] slack] }]]
    } else {
      puts "flat: slack $port none"
    }
  }
}
