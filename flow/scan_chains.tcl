# Scan chain stitching

# The flops are cut into balanced chains along a serpentine through the placement: bands of about
# 10 um from south to north, west to east and back. The pclk flops come first, so that at most one
# chain passes from pclk to clk; in shift both clocks come from one tester source, in phase, and that
# chain gets a lockup latch at the crossing.

global block dbu band
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(RWF_SCAN_CHAINS)

# Trace a clock pin back to its port through clock gates
proc clock_root { iterm } {
  for { set depth 0 } { $depth < 8 } { incr depth } {
    set net [$iterm getNet]
    if { $net eq "NULL" } { return "" }
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } { set driver $other }
    }
    if { $driver eq "" } { return "" }
    set iterm [[$driver getInst] findITerm CLK]
    if { $iterm eq "NULL" } { set iterm [[$driver getInst] findITerm A] }
    if { $iterm eq "NULL" } { return "" }
  }
  return ""
}

# Tell whether a flop is the first stage of a synchronizer
proc synchronizer_head { inst domain } {
  set net [[$inst findITerm D] getNet]
  if { $net eq "NULL" } { return 0 }
  if { [llength [$net getBTerms]] } { return 1 }
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set clock [[$other getInst] findITerm CLK]
      if { $clock ne "NULL" && [clock_root $clock] ne $domain } { return 1 }
    }
  }
  return 0
}

# Collect the scan flops by domain
set flops [dict create pclk {} clk {}]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set domain [clock_root [$inst findITerm CLK]]
    if { $domain ni { clk pclk } } {
      utl::error FLW 931 "scan flop [$inst getName] is clocked from '$domain'"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $domain [list $x $y $inst $domain]
  }
}

# Order each domain along the serpentine
set band [expr { round(10.0 * $dbu) }]
proc serpentine { a b } {
  set band_a [expr { [lindex $a 1] / $::band }]
  set band_b [expr { [lindex $b 1] / $::band }]
  if { $band_a != $band_b } { return [expr { $band_a - $band_b }] }
  set order [expr { [lindex $a 0] - [lindex $b 0] }]
  return [expr { $band_a % 2 ? -$order : $order }]
}
set ordered [concat [lsort -command serpentine [dict get $flops pclk]] [lsort -command serpentine [dict get $flops clk]]]
set total [llength $ordered]

# Cut the order into balanced chains
set chains {}
set start 0
for { set c 0 } { $c < $chain_count } { incr c } {
  set length [expr { $total / $chain_count + ($c < $total % $chain_count) }]
  lappend chains [lrange $ordered $start [expr { $start + $length - 1 }]]
  incr start $length
}

# End each chain on a spare flop
# A spare flop has its D tied low and runs on the ungated clock, so scan_out is defined one edge
# after reset in function, where a data flop at the end would leave it unknown. It also keeps the
# chain off a synchronizer's first stage, which the crossing check refuses. A chain without a
# spare flop trades its last flop for one of a chain that has two or more.
proc spare_places { chain } {
  set places {}
  for { set k 0 } { $k < [llength $chain] } { incr k } {
    set entry [lindex $chain $k]
    if { [lindex $entry 3] eq "clk" && [string match spare_*_flop_* [[lindex $entry 2] getName]] } {
      lappend places $k
    }
  }
  return $places
}
for { set c 0 } { $c < $chain_count } { incr c } {
  set chain [lindex $chains $c]
  if { [llength [spare_places $chain]] == 0 } {
    for { set d 0 } { $d < $chain_count } { incr d } {
      set donor [lindex $chains $d]
      set places [spare_places $donor]
      if { [llength $places] >= 2 } {
        set k [lindex $places 0]
        set spare [lindex $donor $k]
        set donor [lreplace $donor $k $k [lindex $chain end]]
        set chain [lreplace $chain end end $spare]
        lset chains $d $donor
        break
      }
    }
  }
  set places [spare_places $chain]
  if { [llength $places] == 0 } { utl::error FLW 933 "chain $c has no spare flop to end on" }
  set tail [lindex $places end]
  set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
  set last [lindex $chain end]
  if { [synchronizer_head [lindex $last 2] [lindex $last 3]] } {
    utl::error FLW 934 "chain $c ends on a synchronizer's first stage"
  }
  lset chains $c $chain
}

# Give a pin's net, making one if the pin has none
proc net_of { iterm name } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $::block $name]
    $iterm connect $net
  }
  return $net
}

# Put a lockup latch behind the last pclk flop of a chain
# The latch is open while pclk is low, so the bit that pclk launches reaches the first clk flop half a
# shift cycle later, which keeps hold at the crossing whatever the two trees' latencies.
proc lockup_latch { chain data x y } {
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set latch [odb::dbInst_create $::block $master "scan_lockup_$chain"]
  [$latch findITerm D] connect $data
  [$latch findITerm CLK] connect [[$::block findBTerm pclk] getNet]
  foreach supply { VDD VSS } {
    [$latch findITerm $supply] connect [$::block findNet $supply]
  }
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return [net_of [$latch findITerm Q] "scan_lockup_${chain}_q"]
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for { set c 0 } { $c < $chain_count } { incr c } {
  set input [$block findBTerm "scan_in\[$c\]"]
  set output [$block findBTerm "scan_out\[$c\]"]
  if { $input eq "NULL" || $output eq "NULL" } { utl::error FLW 932 "scan port $c is missing" }
  set previous [$input getNet]
  if { $previous eq "NULL" } {
    set previous [odb::dbNet_create $block "scan_in_$c"]
    $input connect $previous
  }
  set names {}
  set listing {}
  set domain pclk
  foreach entry [lindex $chains $c] {
    set inst [lindex $entry 2]
    if { $domain eq "pclk" && [lindex $entry 3] eq "clk" && [llength $names] } {
      set previous [lockup_latch $c $previous {*}[lrange $last 0 1]]
      lappend listing "scan_lockup_$c (lockup latch)"
    }
    set domain [lindex $entry 3]
    set last $entry
    set scan_input [$inst findITerm SI]
    if { [$scan_input getNet] ne "NULL" } { $scan_input disconnect }
    $scan_input connect $previous
    set previous [net_of [$inst findITerm QN] "scan_chain_${c}_[llength $names]"]
    lappend names [$inst getName]
    lappend listing [$inst getName]
  }

  # Take scan_out off its tie cell
  set old [$output getNet]
  if { $old ne "NULL" } {
    $output disconnect
    set loads 0
    set drivers {}
    foreach iterm [$old getITerms] {
      if { [$iterm isOutputSignal] } { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
      foreach driver $drivers {
        if { [llength [$driver getITerms]] <= 3 } { odb::dbInst_destroy $driver }
      }
      odb::dbNet_destroy $old
    }
  }
  $output connect $previous
  puts $report "chain $c length [llength $names] in scan_in\[$c\] out scan_out\[$c\]"
  foreach name $listing { puts $report "  $name" }
}
close $report

set lengths [lmap chain $chains { llength $chain }]
puts "Scan chains: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $total in all"
