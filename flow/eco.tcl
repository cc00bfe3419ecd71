# Metal-only change on a routed database

set flow_dir [file dirname [info script]]
read_db $::env(RWF_IN)
source [file join $flow_dir eco_lib.tcl]
set ::eco_spare_rows {}
set cells_before [llength [$::eco_block getInsts]]

# Start routing from the layout as it stands
# The layers and their adjustments are those of the flow's global routing.
set_routing_layers -signal M2-M7 -clock M4-M7
source [file join $flow_dir global_route.tcl]
global_route -start_incremental

# Make the change
source $::env(RWF_CHANGE)
if { [llength $::eco_nets] == 0 } { utl::error FLW 955 "the change touched no net" }
if { [llength [$::eco_block getInsts]] != $cells_before } {
  utl::error FLW 956 "the change added or removed cells ($cells_before before, [llength [$::eco_block getInsts]] after)"
}

# Route the changed nets again
foreach name $::eco_nets {
  set net [$::eco_block findNet $name]
  if { $net eq "NULL" } { utl::error FLW 957 "changed net $name is gone" }
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
puts "ECO: [llength $::eco_nets] nets to route again: [join $::eco_nets { }]"
global_route -end_incremental
detailed_route -output_drc $::env(RWF_REPORTS)/$::env(RWF_NAME)_drc.rpt -verbose 1

# Refuse a layout with routing violations or open nets
set violations 0
if { [file exists $::env(RWF_REPORTS)/$::env(RWF_NAME)_drc.rpt] } {
  set report [open $::env(RWF_REPORTS)/$::env(RWF_NAME)_drc.rpt]
  foreach line [split [read $report] "\n"] {
    if { [string match "violation type:*" $line] } { incr violations }
  }
  close $report
}
puts "ECO: $violations routing violations"
if { $violations > 0 } { utl::error FLW 958 "$violations routing violations after the change" }
foreach name $::eco_nets {
  set net [$::eco_block findNet $name]
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL" } {
    utl::error FLW 959 "changed net $name has no wire"
  }
}

# Record the spares used
set rows [open $::env(RWF_SPARE_LOG) a]
foreach row $::eco_spare_rows { puts $rows [join $row ,] }
close $rows

write_db $::env(RWF_OUT)
