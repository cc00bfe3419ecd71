# Metal-only change procedures

# A change may only rewire: every cell that it uses is a spare that the A0 layout already holds,
# and every net whose pins change is listed in ::eco_nets for routing again.

set ::eco_block [ord::get_db_block]
set ::eco_dbu [$::eco_block getDbUnitsPerMicron]
if { ![info exists ::eco_nets] } { set ::eco_nets {} }
if { ![info exists ::eco_used] } { set ::eco_used {} }

proc eco_inst { name } {
  set inst [$::eco_block findInst $name]
  if { $inst eq "NULL" } { utl::error FLW 950 "no instance $name" }
  return $inst
}

proc eco_pin { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" } { utl::error FLW 951 "[$inst getName] has no pin $pin" }
  return $iterm
}

proc eco_touch { net } {
  if { [lsearch -exact $::eco_nets [$net getName]] < 0 } { lappend ::eco_nets [$net getName] }
}

# Net of a pin, or of a port
proc eco_port_net { name } {
  set bterm [$::eco_block findBTerm $name]
  if { $bterm eq "NULL" } { utl::error FLW 952 "no port $name" }
  return [$bterm getNet]
}

# Driver of a net: an instance pin, or "" for a port
proc eco_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { return $iterm }
  }
  return ""
}

# Follow buffers back to the net that they copy
proc eco_unbuffered { net } {
  while { 1 } {
    set driver [eco_driver $net]
    if { $driver eq "" } { return $net }
    set master [[$driver getInst] getMaster]
    if { ![string match BUF* [$master getName]] } { return $net }
    set net [[eco_pin [$driver getInst] A] getNet]
  }
}

# Follow buffers and inverters back to the net that they copy, with the count of inversions
proc eco_source { net } {
  set inversions 0
  while { 1 } {
    set driver [eco_driver $net]
    if { $driver eq "" } break
    set master [[$driver getInst] getMaster]
    if { [string match BUF* [$master getName]] } {
    } elseif { [string match INV* [$master getName]] } {
      incr inversions
    } else {
      break
    }
    set net [[eco_pin [$driver getInst] A] getNet]
  }
  list $net $inversions
}

# Nets equal to a net: the net and every buffered copy of it
proc eco_copies { net } {
  set copies [list $net]
  set index 0
  while { $index < [llength $copies] } {
    set current [lindex $copies $index]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] } {
        lappend copies [[eco_pin $inst Y] getNet]
      }
    }
    incr index
  }
  return $copies
}

# Middle of an instance, in um
proc eco_centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::eco_dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::eco_dbu }]
}

# Nearest unused spare of a master to a point
# A spare is unused while every input sits on its cluster's tie net and its output is open.
proc eco_spare { master_name x y } {
  set best ""
  set best_distance 1e9
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if { ![string match spare_* $name] || [[$inst getMaster] getName] ne $master_name } continue
    if { [lsearch -exact $::eco_used $name] >= 0 } continue
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] ne "SIGNAL" } continue
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net ne "NULL" } { set free 0 }
      if { [$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]]) } { set free 0 }
    }
    if { !$free } continue
    lassign [eco_centre $inst] cx cy
    set distance [expr { hypot($cx - $x, $cy - $y) }]
    if { $distance < $best_distance } {
      set best $inst
      set best_distance $distance
    }
  }
  if { $best eq "" } { utl::error FLW 953 "no unused spare $master_name" }
  return $best
}

# Move a pin from its net to another
# Spares and their tie nets are dont_touch, which the database also applies to connections, so
# the mark is lifted for the edit and put back after it.
proc eco_connect { iterm net } {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if { $object ne "NULL" && [$object isDoNotTouch] } {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if { $old ne "NULL" } {
    eco_touch $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  foreach object $marked { $object setDoNotTouch 1 }
}

# Take a spare gate: inputs by pin name, output onto a new net
proc eco_use_spare { master_name x y output_net_name inputs change } {
  set inst [eco_spare $master_name $x $y]
  lappend ::eco_used [$inst getName]
  set net [odb::dbNet_create $::eco_block $output_net_name]
  if { $net eq "NULL" } { utl::error FLW 954 "net $output_net_name exists" }
  foreach { pin input } $inputs {
    eco_connect [eco_pin $inst $pin] $input
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } { eco_connect $iterm $net }
  }
  lassign [eco_centre $inst] cx cy
  puts [format "ECO %s: %s (%s) at (%.2f, %.2f) um drives %s" $change [$inst getName] $master_name $cx $cy $output_net_name]
  lappend ::eco_spare_rows [list $change [$inst getName] $master_name $output_net_name]
  return $net
}
