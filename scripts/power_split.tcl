# Standard-cell power of one layout under a chosen parasitics, SDC and activity, with each
# instance's power and its kind in the clock network, so that two power figures can be
# compared cause by cause and a figure split by unit and kind.
#
#   RWF_LIBS       Liberty files of the corner
#   RWF_DB         layout database (.odb), or RWF_DEF with RWF_LEFS
#   RWF_SPEF       parasitics; empty: extract with RWF_EXTRACTION_RULES
#   RWF_SDC        constraints files, sourced in order (RWF_CLK_PERIOD may be set for them)
#   RWF_PROPAGATE  1: clocks propagated through the tree
#   RWF_SAIF       activity as SAIF (scope RWF_SCOPE), or
#   RWF_ACTIVITY   activity as a Tcl file that sets each pin's activity itself
#   RWF_OUT        prefix of the outputs: .power.txt, .instances.tsv, .kinds.tsv

proc fail {text} { puts "power-split: $text"; exit 1 }

foreach lib $::env(RWF_LIBS) { read_liberty $lib }
if { [info exists ::env(RWF_DB)] && $::env(RWF_DB) ne "" } {
  read_db $::env(RWF_DB)
} else {
  foreach lef $::env(RWF_LEFS) { read_lef $lef }
  read_def $::env(RWF_DEF)
}
if { $::env(RWF_SPEF) ne "" } {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(RWF_SPEF)] 1]
  read_spef $::env(RWF_SPEF)
  sta::set_path_divider /
  puts "power-split: parasitics from $::env(RWF_SPEF)"
} else {
  source $::env(RWF_LAYER_RC)
  extract_parasitics -ext_model_file $::env(RWF_EXTRACTION_RULES)
  # The extractor fills the database only; the timer reads its result back from a SPEF file.
  # RWF_NO_READBACK=1 leaves that out, as the idle check did before release 1.2.
  if { [info exists ::env(RWF_NO_READBACK)] && $::env(RWF_NO_READBACK) eq "1" } {
    puts "power-split: parasitics extracted, not read by the timer"
  } else {
    write_spef $::env(RWF_OUT).spef
    read_spef $::env(RWF_OUT).spef
    puts "power-split: parasitics extracted from the routed layout"
  }
}
# Sign-off's port file gives its loads in pF
if { [info exists ::env(RWF_PF_UNITS)] && $::env(RWF_PF_UNITS) eq "1" } {
  set_cmd_units -time ns -capacitance pF -resistance kOhm
}
foreach sdc $::env(RWF_SDC) { read_sdc $sdc }
if { [info exists ::env(RWF_PROPAGATE)] && $::env(RWF_PROPAGATE) eq "1" } {
  set_propagated_clock [all_clocks]
  puts "power-split: clocks propagated"
}
if { [info exists ::env(RWF_SAIF)] && $::env(RWF_SAIF) ne "" } {
  read_saif -scope $::env(RWF_SCOPE) $::env(RWF_SAIF)
  puts "power-split: activity from $::env(RWF_SAIF)"
} elseif { [info exists ::env(RWF_ACTIVITY)] && $::env(RWF_ACTIVITY) ne "" } {
  namespace eval ::so {}
  source $::env(RWF_ACTIVITY)
  puts "power-split: activity from $::env(RWF_ACTIVITY)"
} else {
  fail "no activity given"
}
report_activity_annotation
sta::redirect_file_begin $::env(RWF_OUT).power.txt
report_power -digits 6
sta::redirect_file_end

# Each cell's kind in the clock network: a walk from each clock port through buffers and
# inverters, where a clock gate starts the tree below it and a flop or macro ends it
proc cell_kind {ref} {
  if { [regexp {^(BUF|HB|INV|CKINV)} $ref] } { return buffer }
  if { [regexp {^ICG} $ref] } { return gate }
  if { [regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $ref] } { return flop }
  if { [regexp {^fakeregfile} $ref] } { return macro }
  return other
}
array set kind {}
proc clock_walk {net level port} {
  global kind
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [info exists kind($name)] } { continue }
    set ref [get_property $cell ref_name]
    switch [cell_kind $ref] {
      buffer {
        set kind($name) "$port tree $level"
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if { $next ne "" } { clock_walk $next $level $port }
        }
      }
      gate {
        if { [get_property $pin lib_pin_name] ne "CLK" } { continue }
        set kind($name) "$port gate"
        foreach out [get_pins -of_objects $cell -filter "direction == output"] {
          set next [get_nets -quiet -of_objects $out]
          if { $next ne "" } { clock_walk $next below $port }
        }
      }
      flop { if { [get_property $pin lib_pin_name] eq "CLK" } { set kind($name) "$port flop $level" } }
      macro { set kind($name) "$port macro" }
      default { set kind($name) "$port other $level" }
    }
  }
}
foreach port {clk pclk} {
  set net [get_nets -quiet $port]
  if { $net eq "" } { fail "no net $port" }
  clock_walk $net above $port
}

set table [open $::env(RWF_OUT).instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\tkind"
foreach inst [sta::network_leaf_instances] {
  set name [get_full_name $inst]
  set ref [get_property $inst ref_name]
  set what [expr { [info exists kind($name)] ? $kind($name) : "-" }]
  puts $table [join [list [string map {\\ {}} $name] $ref {*}[sta::instance_power $inst [sta::cmd_scene]] $what] \t]
}
close $table
puts "power-split: done"
