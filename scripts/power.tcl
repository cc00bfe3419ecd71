# Standard-cell power of one bench run

foreach lib $::env(RWF_LIBS) { read_liberty $lib }
foreach lef $::env(RWF_LEFS) { read_lef $lef }
read_def $::env(RWF_DEF)
read_sdc $::env(RWF_SDC)
source $::env(RWF_LAYER_RC)

# Take a SPEF when there is one, else extract a routed DEF, else estimate from the placement
set routed 0
foreach net [lrange [[ord::get_db_block] getNets] 0 999] {
  if { [$net getWire] ne "NULL" } { set routed 1 }
}
if { $::env(RWF_SPEF) ne "" } {
  read_spef $::env(RWF_SPEF)
  puts "power: parasitics from $::env(RWF_SPEF)"
} elseif { $routed } {
  extract_parasitics -ext_model_file $::env(RWF_EXTRACTION_RULES)
  puts "power: parasitics extracted from the routed DEF"
} else {
  estimate_parasitics -placement
  puts "power: parasitics estimated from the placement, an estimate"
}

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
