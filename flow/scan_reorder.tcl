# Scan chain order by clock leaf

# Each chain keeps its flops, its lockup latch and its last flop, and is stitched again in the order
# of the built clock tree, so that neighbours in a chain share a leaf and hardly any shift path needs
# a hold buffer. Stitched by placement alone, over 10,000 of them needed one.

set ::block [ord::get_db_block]
set block $::block
set dbu [$block getDbUnitsPerMicron]

# Give the pin that drives a net
proc chain_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return NULL
}

# Give the clock pin or input of a chain element
proc clock_pin { inst } {
  return [$inst findITerm CLK]
}

# Give the way from the clock port to a clock net, as the names of its drivers
set ::tree_paths [dict create]
proc tree_path { net } {
  set name [$net getName]
  if { [dict exists $::tree_paths $name] } { return [dict get $::tree_paths $name] }
  set path {}
  for { set depth 0 } { $depth < 40 } { incr depth } {
    if { [llength [$net getBTerms]] } break
    set driver [chain_driver $net]
    if { $driver eq "NULL" } break
    set inst [$driver getInst]
    set path [linsert $path 0 [$inst getName]]
    set input [$inst findITerm A]
    if { $input eq "NULL" } { set input [$inst findITerm CLK] }
    if { $input eq "NULL" || [$input getNet] eq "NULL" } break
    set net [$input getNet]
  }
  dict set ::tree_paths $name [join $path \t]
  return [dict get $::tree_paths $name]
}

# Walk a chain back from its scan output
# Buffers and inverters that repair put on chain nets are passed, and kept aside for removal. The
# chain then starts from the net at its first element, behind the scan input's own buffers.
proc chain_elements { index } {
  set net [[$::block findBTerm "scan_out\[$index\]"] getNet]
  set elements {}
  for { set step 0 } { $step < 100000 } { incr step } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_in\[$index\]" } {
        return [list $elements [[element_input [lindex $elements 0]] getNet]]
      }
    }
    set driver [chain_driver $net]
    if { $driver eq "NULL" } { utl::error FLW 951 "chain $index breaks at net [$net getName]" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set elements [linsert $elements 0 $inst]
      set net [[$inst findITerm SI] getNet]
    } elseif { [string match DLL* $master] } {
      set elements [linsert $elements 0 $inst]
      set net [[$inst findITerm D] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV)} $master] } {
      lappend ::chain_buffers $inst
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 952 "chain $index passes $master [$inst getName]"
    }
  }
  utl::error FLW 953 "chain $index does not end"
}

# Give the input and output pins of an element
proc element_input { inst } {
  set iterm [$inst findITerm SI]
  if { $iterm eq "NULL" } { set iterm [$inst findITerm D] }
  return $iterm
}
proc element_output { inst } {
  set iterm [$inst findITerm QN]
  if { $iterm eq "NULL" } { set iterm [$inst findITerm Q] }
  return $iterm
}

# Sort a run of flops by leaf, then by place, keeping its last flop last
proc leaf_order { run } {
  if { [llength $run] < 3 } { return $run }
  set keyed {}
  foreach inst [lrange $run 0 end-1] {
    lassign [$inst getLocation] x y
    lappend keyed [list "[tree_path [[clock_pin $inst] getNet]]\t[format %09d $x]\t[format %09d $y]" $inst]
  }
  return [concat [lmap entry [lsort -index 0 $keyed] { lindex $entry 1 }] [list [lindex $run end]]]
}

# Stitch the chains again
set ::chain_buffers {}
set report [open $::env(RESULTS_DIR)/scan_chains_cts.txt w]
set lengths {}
set index 0
while { [$block findBTerm "scan_out\[$index\]"] ne "NULL" } {
  lassign [chain_elements $index] elements head
  set order {}
  set run {}
  foreach inst $elements {
    if { [string match DLL* [[$inst getMaster] getName]] } {
      set order [concat $order [leaf_order $run] [list $inst]]
      set run {}
    } else {
      lappend run $inst
    }
  }
  set order [concat $order [leaf_order $run]]
  set previous $head
  foreach inst $order {
    set input [element_input $inst]
    if { [$input getNet] ne $previous } {
      $input disconnect
      $input connect $previous
    }
    set previous [[element_output $inst] getNet]
  }
  set flops [llength [lsearch -all -glob [lmap inst $order { [$inst getMaster] getName }] SDFH*]]
  lappend lengths $flops
  puts $report "chain $index length $flops in scan_in\[$index\] out scan_out\[$index\]"
  foreach inst $order { puts $report "  [$inst getName]" }
  incr index
}
close $report

# Remove the chain buffers that now drive nothing
set removed 0
foreach inst $::chain_buffers {
  set output [[$inst findITerm Y] getNet]
  if { $output ne "NULL" && [llength [$output getITerms]] == 1 && ![llength [$output getBTerms]] } {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts "Scan reorder: $index chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops,\
  $removed chain buffers removed"
