# CI checks on the placed design

# Load the design at the slow corner
foreach lib $::env(RWF_SLOW_LIBS) { read_liberty $lib }
read_db $::env(RWF_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Count queries that match nothing while the constraints are read
set empty_queries {}
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command ci_$command
  proc $command { args } [string map [list @ $command] {
    set found [ci_@ -quiet {*}[lsearch -all -inline -not -exact $args -quiet]]
    if { ![llength $found] && "-quiet" ni $args } { lappend ::empty_queries "@ $args" }
    return $found
  }]
}
read_sdc $::env(RWF_SDC)
foreach command { get_ports get_pins get_cells get_nets get_clocks get_lib_cells } {
  rename $command {}
  rename ci_$command $command
}
puts "Constraints: [llength $empty_queries] queries match nothing"
foreach query $empty_queries {
  lappend failures "constraint matches nothing: $query"
}

# Find unconstrained endpoints
# The reset synchronizers' first stages are timed by set_max_delay alone, which check_setup still
# lists, so an endpoint counts only when no path at all reaches it.
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set listing [file join [file dirname $::env(RWF_IN)] ci_unconstrained.txt]
check_setup -unconstrained_endpoints -verbose > $listing
set stream [open $listing]
set unconstrained 0
foreach line [split [read $stream] \n] {
  if { [regexp {^\s+(\S+)$} $line -> name] } {
    set pins [get_pins -quiet $name]
    if { ![llength $pins] } { set pins [get_ports -quiet $name] }
    if { ![llength $pins] || ![llength [find_timing_paths -to $pins]] } {
      lappend failures "unconstrained endpoint: $name"
      incr unconstrained
    }
  }
}
close $stream
puts "Endpoints: $unconstrained unconstrained"

# Check the macros
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if { [$inst getPlacementStatus] ni { FIRM LOCKED COVER } } {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { $x % $grid || $y % $grid } {
    lappend failures "macro $name lies off the manufacturing grid"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name leaves the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$box xMax] > [$other_box xMin]
      && [$box yMin] < [$other_box yMax] && [$box yMax] > [$other_box yMin] } {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}
puts "Macros: [llength $macros] checked"

# Check the supplies
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type in { POWER GROUND } } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        incr loose
        if { $loose <= 10 } { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net" }
      }
    }
  }
}
foreach net { VDD VSS } {
  if { [catch { check_power_grid -net $net -floorplanning } why] } {
    lappend failures "supply net $net is broken: $why"
  }
}
puts "Supplies: $loose supply pins unconnected"

# Verdict
foreach failure $failures { puts "FAIL $failure" }
if { [llength $failures] } {
  puts "CI flow checks: [llength $failures] failures"
  exit 1
}
puts "CI flow checks: passed"
