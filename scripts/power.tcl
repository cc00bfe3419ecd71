# Standard-cell power of one bench run

foreach lib $::env(RWF_LIBS) { read_liberty $lib }
foreach lef $::env(RWF_LEFS) { read_lef $lef }
read_def $::env(RWF_DEF)
read_sdc $::env(RWF_SDC)
source $::env(RWF_LAYER_RC)

# Take a SPEF when there is one, else extract a routed DEF, else estimate from the placement
# The extractor writes its result into the layout database only, so the timer reads it back from a
# SPEF file; without that, every net of a routed DEF kept its pin capacitance alone.
set routed 0
foreach net [lrange [[ord::get_db_block] getNets] 0 999] {
  if { [$net getWire] ne "NULL" } { set routed 1 }
}
if { $::env(RWF_SPEF) ne "" } {
  read_spef $::env(RWF_SPEF)
  puts "power: parasitics from $::env(RWF_SPEF)"
} elseif { $routed } {
  extract_parasitics -ext_model_file $::env(RWF_EXTRACTION_RULES)
  write_spef $::env(RWF_SPEF_OUT)
  read_spef $::env(RWF_SPEF_OUT)
  puts "power: parasitics extracted from the routed DEF"
} else {
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement, an estimate"
}

# Count the drivers whose nets have no parasitics; the report is judged by scripts/idle_power.py
# A driver of a net that the layout leaves without wires (a spare cell's output, a tie) has none
# to read, so only the others count as missing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
  puts "power: the parasitic annotation report cannot be read"
  exit 1
}
set block [ord::get_db_block]
set missing 0
set listed 0
foreach line [split $annotation "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } continue
  incr listed
  set pin [get_pins -quiet $name]
  if { $pin eq "" || $pin eq "NULL" } continue
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" || $net eq "NULL" } continue
  set db_net [$block findNet [get_full_name $net]]
  if { $db_net ne "NULL" && [$db_net getWire] ne "NULL" } { incr missing }
}
if { $listed < $unannotated } {
  puts "power: the parasitic annotation report lists $listed of $unannotated drivers"
  exit 1
}
puts "parasitics unannotated $unannotated missing $missing"

# Tell whether a clock tree drives the flops
set direct 0
foreach pin [get_pins -of_objects [get_nets clk] -filter "direction == input"] {
  if { ![regexp {^(BUF|HB|INV|CKINV)} [get_property [get_cells -of_objects $pin] ref_name]] } { incr direct }
}
if { $direct > 0 } {
  puts "power: clocks ideal, the clk port drives $direct clock pins with no tree between, an estimate"
} else {
  set_propagated_clock [all_clocks]
  puts "power: clocks propagated through the tree that the clk port drives"
}

read_saif -scope $::env(RWF_SCOPE) $::env(RWF_SAIF)
report_activity_annotation
report_power -digits 6
