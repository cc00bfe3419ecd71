# Store clocks and timing repair behind the tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Give the pin that drives a net
proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Tell whether a clock net comes from clk through buffers and inverters alone
proc ungated { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] { return [expr { [$bterm getName] eq "clk" }] }
    set driver [driver_of $net]
    if { $driver eq "NULL" } { return 0 }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]] } { return 0 }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } { return 0 }
  }
  return 0
}

# Collect the ungated register leaves of clk
# A leaf is the clock net of a scan flop, driven by a cell of the tree rather than the port.
set leaves {}
set known [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } continue
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" } continue
  set name [$net getName]
  if { ![dict exists $known $name] } {
    set driver [driver_of $net]
    dict set known $name [expr { $driver ne "NULL" && [ungated $net] }]
  }
  if { [dict get $known $name] } {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
if { ![llength $leaves] } { utl::error FLW 941 "clk has no ungated register leaf" }

# Hang each macro on a copy of the nearest register leaf's driver
# New nets never take the name of a cell: SPEF files share one name map between the two, and sign-off
# then read 19 such clock nets as unextracted.
# The copy shares the leaf driver's input, so the macro's clock pins see the same level of the tree,
# and the same polarity, as the registers beside them. A buffer is made a BUFx12f of the same Vt,
# because the two clock pins load it with 50 fF, and with the leaf's own size it came 45 ps late.
set macros {}
foreach entry $::store_clock_pins {
  lassign $entry macro_name pin
  if { $macro_name ni $macros } { lappend macros $macro_name }
}
set index 0
foreach macro_name $macros {
  set macro [$block findInst $macro_name]
  set box [[$macro findITerm rclk] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set nearest ""
  set best 1e18
  foreach leaf $leaves {
    lassign $leaf x y net
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $distance < $best } {
      set best $distance
      set nearest $net
    }
  }
  set driver [[driver_of $nearest] getInst]
  set input [[$driver findITerm A] getNet]
  set master [$driver getMaster]
  if { [regexp {^BUF.*_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] } {
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$vt]
  }
  set copy [odb::dbInst_create $block $master "store_clock_buffer_$index"]
  [$copy findITerm A] connect $input
  set net [odb::dbNet_create $block "store_clock_$index"]
  $net setSigType CLOCK
  [$copy findITerm Y] connect $net
  foreach entry $::store_clock_pins {
    lassign $entry name pin
    if { $name eq $macro_name } { [$macro findITerm $pin] connect $net }
  }
  foreach supply { VDD VSS } {
    [$copy findITerm $supply] connect [$block findNet $supply]
  }

  # Stand the copy in the channel beside the pins
  set macro_box [$macro getBBox]
  set side [expr { $pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1 }]
  $copy setLocation [expr { $pin_x + $side * round(0.5 * $dbu) - ($side < 0 ? [[$copy getMaster] getWidth] : 0) }] $pin_y
  $copy setPlacementStatus PLACED
  $copy setDoNotTouch 1
  puts [format "Store clocks: %s on %s (copy of %s, leaf %.1f um away)" $macro_name [$net getName] \
    [$driver getName] [expr { double($best) / $dbu }]]
  incr index
}

source [file join [file dirname [info script]] scan_reorder.tcl]

# Time against the built tree
# Port budgets count from the mean register arrival, which at_mean_arrival finds only once
# ::clock_tree_built is set, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(RWF_SDC_FILE)
estimate_parasitics -placement

# Check hold as shift does
# Shift times the APB crossings between pclk and clk, and the reset inputs from the mean clk arrival,
# for hold, on in-phase clocks. Function cuts these checks, and the flow repairs by function's
# constraints alone, so they are put back here. Both clocks rise at 0, so the checks are the same.
unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks pclk]
unset_path_exceptions -hold -from [get_clocks pclk] -to [get_clocks clk]
unset_path_exceptions -hold -from [get_ports {rst_n preset_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports {rst_n preset_n}]

# Delay pclk to the latency of clk
# In shift both clock pins are driven from one tester source, and the APB paths from pclk registers
# into clk registers keep their hold checks there. With pclk's own small tree (80 ps against 410 ps
# at SS) they missed hold by up to 285 ps, so a chain of buffers at the port takes up the difference.
set port [$block findBTerm pclk]
set port_net [$port getNet]
set port_box [$port getBBox]
set core [$block getCoreArea]
set chain_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set chain_y [expr { [$core yMax] - round(2.0 * $dbu) }]
set delay_cell [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set target [mean_clock_arrival clk slow]
set loads [$port_net getITerms]
set head NULL
set delay_buffers {}
set stages 0
while { [mean_clock_arrival pclk slow] < $target - 10 && $stages < 40 } {
  set buffer [odb::dbInst_create $block $delay_cell "pclk_delay_$stages"]
  set net [odb::dbNet_create $block "pclk_delayed_$stages"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if { $head eq "NULL" } {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
    }
  } else {
    [$head findITerm A] disconnect
    [$head findITerm A] connect $net
  }
  [$buffer findITerm A] connect $port_net
  foreach supply { VDD VSS } {
    [$buffer findITerm $supply] connect [$block findNet $supply]
  }
  $buffer setLocation $chain_x $chain_y
  $buffer setPlacementStatus PLACED
  lappend delay_buffers $buffer
  set head $buffer
  incr stages
  estimate_parasitics -placement
}
foreach buffer $delay_buffers { $buffer setDoNotTouch 1 }
puts [format "Clock tree: pclk delayed by %d buffers, mean arrival %.1f ps against %.1f ps for clk at SS" \
  $stages [mean_clock_arrival pclk slow] $target]
report_worst_slack -max
report_worst_slack -min

# Buffer the scan enable for slew again
# The placement repair left the scan_en tree 2% over its slew limit at sign-off after routing (an
# INVx1 driving four INVx4), so the tree is repaired once more here with a third of the limit in
# hand, with the case on scan_en lifted as at placement. Parasitics are estimated again once the
# case is lifted, because nets held constant get none: the repair otherwise saw the tree's pin loads
# alone, and an INVx1 whose eight SE pins it read at 0.125 ns reached 0.343 ns on extracted wires.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]

# Keep the scan_en tree as repaired
# Under the case on scan_en its cells have no timing, so the later sizing for area shrank them again
# (an INVx2 drove 28 pins at 0.379 ns at sign-off). Marking them dont_touch keeps their sizes.
set enable_nets [list [[$block findBTerm scan_en] getNet]]
set enable_cells 0
while { [llength $enable_nets] } {
  set net [lindex $enable_nets 0]
  set enable_nets [lrange $enable_nets 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } continue
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } continue
    $inst setDoNotTouch 1
    incr enable_cells
    lappend enable_nets [[$inst findITerm Y] getNet]
  }
}
puts "Scan enable: $enable_cells buffers and inverters kept as repaired"

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
