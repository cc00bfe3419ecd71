# Placement report at SS

# Load the placed design at the slow corner
foreach lib $::env(RWF_SLOW_LIBS) { read_liberty $lib }
read_db $::env(RWF_IN)
read_sdc $::env(RWF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set reports $::env(RWF_REPORTS)
set block [ord::get_db_block]

# Count the cells by kind
set counts [dict create logic 0 flop 0 gate 0 buffer 0 tap 0 spare 0 macro 0]
set area 0.0
set vt [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set dbu [$block getDbUnitsPerMicron]
  if { [$master isBlock] } {
    dict incr counts macro
    continue
  }
  if { [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name] } {
    dict incr counts tap
    continue
  }
  set area [expr { $area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour] } { dict incr vt $flavour }
  if { [string match spare_* [$inst getName]] } {
    dict incr counts spare
  } elseif { [string match SDFH* $name] } {
    dict incr counts flop
  } elseif { [string match ICG* $name] } {
    dict incr counts gate
  } elseif { [regexp {^(BUF|HB)} $name] } {
    dict incr counts buffer
  } else {
    dict incr counts logic
  }
}
set placed [expr { [dict get $counts logic] + [dict get $counts flop] + [dict get $counts gate] \
  + [dict get $counts buffer] + [dict get $counts spare] }]

# Report the worst paths
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 1 > $reports/place_paths.txt
report_checks -path_delay max -group_path_count 400 -format end -digits 1 > $reports/place_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt

puts "Summary of the placed design at SS"
puts [format "  cells placed        %d (logic %d, scan flops %d, clock gates %d, buffers %d, spares %d)" \
  $placed [dict get $counts logic] [dict get $counts flop] [dict get $counts gate] \
  [dict get $counts buffer] [dict get $counts spare]]
puts [format "  taps and macros     %d and %d" [dict get $counts tap] [dict get $counts macro]]
puts [format "  cell area           %.1f um2" $area]
puts [format "  Vt mix              LVT %d, RVT %d, SLVT %d (%.1f%% SLVT)" [dict get $vt L] [dict get $vt R] \
  [dict get $vt SL] [expr { 100.0 * [dict get $vt SL] / max(1, [dict get $vt L] + [dict get $vt R] + [dict get $vt SL]) }]]
# The timer answers in seconds
set worst [expr { 1e12 * [sta::worst_slack_cmd max] }]
puts [format "  setup WNS           %.1f ps" [expr { min(0, $worst) }]]
puts [format "  setup TNS           %.1f ps" [expr { 1e12 * [sta::total_negative_slack_cmd max] }]]
puts [format "  worst setup slack   %.1f ps" $worst]
puts [format "  failing endpoints   %d" [sta::endpoint_violation_count max]]
puts [format "  worst hold slack    %.1f ps (ideal clocks)" [expr { 1e12 * [sta::worst_slack_cmd min] }]]
