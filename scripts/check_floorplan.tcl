# Floorplan and scan check

# Reads the floorplan DEF, the placed DEF and the layout settings (RWF_FLOORPLAN_DEF,
# RWF_PLACED_DEF, RWF_CONFIG, RWF_LEFS) and fails on the first run with any rule broken. RWF_CONFIG
# may list several settings files, and a later one overrides an earlier one.

set failures {}
proc fail { text } {
  lappend ::failures $text
  puts "  FAIL $text"
}
proc pass { text } { puts "  ok   $text" }
proc need { condition text } {
  if { [uplevel 1 [list expr $condition]] } { pass $text } else { fail $text }
}

# Read the settings
set settings [dict create]
foreach config $::env(RWF_CONFIG) {
  set stream [open $config]
  foreach line [split [read $stream] \n] {
    if { [regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $stream
}
proc setting { name } {
  if { ![dict exists $::settings $name] } {
    fail "setting $name is missing"
    return ""
  }
  return [dict get $::settings $name]
}

foreach lef $::env(RWF_LEFS) { read_lef $lef }

# Measure a DEF
proc load { def } {
  if { ![file exists $def] } {
    fail "$def does not exist"
    return 0
  }
  if { [[ord::get_db] getChip] ne "NULL" } { odb::dbChip_destroy [[ord::get_db] getChip] }
  read_def $def
  return 1
}
proc um { value } { expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] } }

puts "Floorplan: $::env(RWF_FLOORPLAN_DEF)"
if { [load $::env(RWF_FLOORPLAN_DEF)] } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set width [um [$core dx]]
  set height [um [$core dy]]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] in { CORE_WELLTAP ENDCAP_PRE ENDCAP } || [string match TAPCELL* [$master getName]] } continue
    set area [expr { $area + [um [$master getWidth]] * [um [$master getHeight]] }]
  }
  set utilization [expr { $area / ($width * $height) }]
  set target [setting RWF_UTILIZATION]
  need { $target ne "" && abs($utilization - $target) <= 0.005 } \
    [format "utilization %.3f at the floorplan (target %s)" $utilization $target]
  set aspect [expr { $width / $height }]
  need { abs($aspect - 1.3) <= 0.02 } [format "core %.2f x %.2f um, aspect %.3f, wide side east-west" $width $height $aspect]
}

puts "Placed design: $::env(RWF_PLACED_DEF)"
if { ![load $::env(RWF_PLACED_DEF)] } {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# Macros: two columns facing a shared channel
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } { lappend macros $inst }
}
need { [llength $macros] == 8 } "[llength $macros] macros, 8 expected"
set centre_x 0.0
foreach inst $macros { set centre_x [expr { $centre_x + (([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0) / double([llength $macros]) }] }
set facing 0
set west_edge 1e12
set east_edge -1e12
foreach inst $macros {
  set box [$inst getBBox]
  # Pins sit on the left edge of the unturned macro
  set pins_east [expr { [$inst getOrient] in { MY R180 } }]
  set west [expr { ([$box xMin] + [$box xMax]) / 2.0 < $centre_x }]
  if { $west == $pins_east } { incr facing } else { fail "macro [$inst getName] ([$inst getOrient]) turns its pins away from the channel" }
  if { $west } { set west_edge [expr { min($west_edge, [$box xMax]) }] } else { set east_edge [expr { max($east_edge, [$box xMin]) }] }
}
need { $facing == [llength $macros] && $facing > 0 } "$facing macros face the channel"
need { $centre_x > ([$core xMin] + [$core xMax]) / 2.0 } "the store lies in the east half of the core"

# Keep-outs: a soft blockage in the channel
set covered 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [$blockage isSoft] && [$box xMin] <= $west_edge + 1 && [$box xMax] >= $east_edge - 1 } { incr covered }
}
need { $covered > 0 } "soft blockages cover the macro channel ($covered found)"

# Pin sides by prefix
set sides [dict create dec_ west cmt_ west wb_ east opd_ east sf_ south]
set misplaced 0
set supply_pins 0
set supply_off_m9 0
set signal_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set pins [$bterm getBPins]
  if { [$bterm getSigType] in { POWER GROUND } } {
    foreach pin $pins {
      foreach shape [$pin getBoxes] {
        incr supply_pins
        if { [[$shape getTechLayer] getName] ne "M9" } { incr supply_off_m9 }
      }
    }
    continue
  }
  set side north
  dict for { prefix edge } $sides {
    if { [string match $prefix* $name] } { set side $edge }
  }
  foreach pin $pins {
    set box [$pin getBBox]
    set layer [[[lindex [$pin getBoxes] 0] getTechLayer] getName]
    dict incr signal_layers $layer
    set at [switch $side {
      west { expr { [$box xMin] <= [$die xMin] } }
      east { expr { [$box xMax] >= [$die xMax] } }
      south { expr { [$box yMin] <= [$die yMin] } }
      north { expr { [$box yMax] >= [$die yMax] } }
    }]
    if { !$at } {
      incr misplaced
      if { $misplaced <= 5 } { fail "pin $name is not on the $side edge" }
    }
  }
}
need { $misplaced == 0 } "signal pins on their sides ($misplaced misplaced)"

# Routing layers
set high_pins 0
dict for { layer count } $signal_layers {
  if { [scan $layer M%d level] != 1 || $level < 1 || $level > 7 } { incr high_pins $count }
}
need { $high_pins == 0 && [dict size $signal_layers] > 0 } "signal pins on M1 to M7 ([dict keys $signal_layers])"
need { $supply_pins > 0 && $supply_off_m9 == 0 } "supply pins on M9 ($supply_pins shapes, $supply_off_m9 elsewhere)"
set low [setting MIN_ROUTING_LAYER]
set high [setting MAX_ROUTING_LAYER]
need { [scan $low M%d a] == 1 && [scan $high M%d b] == 1 && $a >= 1 && $b <= 7 && $a <= $b } \
  "signal routing layers $low to $high within M1 to M7"

# Every flop a scan flop
set plain 0
set scan {}
set lockups {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match SDF* $name] } {
    lappend scan $inst
  } elseif { [string match DLL* $name] && [string match scan_lockup_* [$inst getName]] } {
    lappend lockups $inst
  } elseif { [regexp {^(DFF|DHL|DLL)} $name] } {
    incr plain
    if { $plain <= 5 } { fail "flop [$inst getName] ($name) has no scan" }
  }
}
need { $plain == 0 && [llength $scan] > 0 } "[llength $scan] scan flops, $plain plain"

# Trace the chains from scan_in to scan_out
# Repair buffers, inverter pairs and port buffers may stand between two links, so each hop searches
# the tree of buffers and inverters behind a net for the next SI pin or the chain's output port.
proc next_link { net } {
  set front [list $net]
  for { set depth 0 } { $depth < 16 && [llength $front] } { incr depth } {
    set later {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if { [[$iterm getMTerm] getName] eq "SI" } { return [list flop [$iterm getInst]] }
        if { [[$iterm getMTerm] getName] eq "D" && [string match scan_lockup_* [[$iterm getInst] getName]] } {
          return [list latch [$iterm getInst]]
        }
      }
      foreach bterm [$net getBTerms] {
        if { [string match scan_out* [$bterm getName]] } { return [list port [$bterm getName]] }
      }
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]] } {
          foreach out [[$iterm getInst] getITerms] {
            if { [$out isOutputSignal] && [$out getNet] ne "NULL" } { lappend later [$out getNet] }
          }
        }
      }
    }
    set front $later
  }
  return {}
}
set wanted [setting RWF_SCAN_CHAINS]
set lengths {}
set seen [dict create]
set latched [dict create]
for { set c 0 } { $c < 64 } { incr c } {
  set input [$block findBTerm "scan_in\[$c\]"]
  if { $input eq "NULL" } break
  set net [$input getNet]
  set length 0
  set end ""
  while { $net ne "NULL" && $length <= [llength $scan] } {
    lassign [next_link $net] kind found
    if { $kind eq "port" } { set end $found }
    # Pass through a lockup latch without counting it as a link
    if { $kind eq "latch" } {
      dict incr latched [$found getName]
      set net [[$found findITerm Q] getNet]
      continue
    }
    if { $kind ne "flop" } break
    dict incr seen [$found getName]
    incr length
    set net [[$found findITerm QN] getNet]
  }
  if { $end ne "scan_out\[$c\]" } { fail "chain $c from scan_in\[$c\] does not reach scan_out\[$c\]" }
  lappend lengths $length
}
set stitched [dict size $seen]
need { [llength $lengths] == $wanted } "[llength $lengths] chains, $wanted configured"
if { [llength $lengths] } {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  need { $longest - $shortest <= 1 && $shortest > 0 } "chains of $shortest to $longest flops"
}
need { $stitched == [llength $scan] } "$stitched of [llength $scan] scan flops stitched"
need { [dict size $latched] == [llength $lockups] } "[dict size $latched] of [llength $lockups] lockup latches in a chain"

if { [llength $failures] } {
  puts "Floorplan check: [llength $failures] failures"
  exit 1
}
puts "Floorplan check: passed"
