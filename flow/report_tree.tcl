# Clock tree above and below the clock gates

# Walk the clk tree from its port and count the buffers and inverters that drive it, apart from
# those behind a clock gate, which switch only while their gate is enabled.
read_db $::env(RWF_IN)
set block [ord::get_db_block]

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { return [$iterm getNet] }
  }
  return NULL
}

set above 0
set below 0
set gates 0
set sinks 0
set visited [dict create]
set queue [list [list [[$block findBTerm clk] getNet] above]]
while { [llength $queue] } {
  lassign [lindex $queue 0] net side
  set queue [lrange $queue 1 end]
  if { [dict exists $visited [$net getName]] } continue
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      if { $side eq "above" } { incr above } else { incr below }
      set next [output_net $inst]
      if { $next ne "NULL" } { lappend queue [list $next $side] }
    } elseif { [string match ICG* $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm CLK] } {
      incr gates
      set next [output_net $inst]
      if { $next ne "NULL" } { lappend queue [list $next below] }
    } else {
      incr sinks
    }
  }
}
puts "Clock tree of clk: $above buffers above the clock gates, $below below, $gates gates, $sinks sinks"
