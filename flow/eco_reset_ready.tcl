# B0 change 3: ready outputs ahead of the clk reset

# A0 clears dec_ready, sf_cmd_ready and sf_rdata_ready with the rest of the clk control state, so
# each is still high at the first edge at which that state is reset. B0 delays the control reset
# by one edge through a spare flop, which takes over the reset tree, and clears the three ready
# flops from the synchronizer's output as well:
#   ready next = A0's ready next and not synchronized reset
# The synchronizer's QN is that inverted reset, so each ready takes an AND2 with it. An inverter
# ahead of the spare flop keeps the tree's polarity.

set change reset_ready

# Find the synchronizer and the root of its tree
set sync_flop [eco_inst {u_clk_reset_sync.reset$_DFF_P_}]
set sync_net [[eco_pin $sync_flop QN] getNet]
set tree_pins {}
foreach iterm [$sync_net getITerms] {
  if { [$iterm isInputSignal] } { lappend tree_pins $iterm }
}
if { [llength $tree_pins] == 0 } { utl::error FLW 980 "the clk reset synchronizer drives nothing" }

# Take the nearest free spare flop on clk
# A spare flop is free while its D sits on its cluster's tie net. Its scan input and output stay
# in the chain.
lassign [eco_centre $sync_flop] x y
set delay_flop ""
set best_distance 1e9
foreach inst [$::eco_block getInsts] {
  set name [$inst getName]
  if { ![string match spare_*_flop_* $name] || [string match spare_pclk_* $name] } continue
  set d_net [[eco_pin $inst D] getNet]
  if { $d_net eq "NULL" || ![string match spare_*_low [$d_net getName]] } continue
  lassign [eco_centre $inst] cx cy
  set distance [expr { hypot($cx - $x, $cy - $y) }]
  if { $distance < $best_distance } {
    set delay_flop $inst
    set best_distance $distance
  }
}
if { $delay_flop eq "" } { utl::error FLW 981 "no free spare flop on clk" }

# Delay the control reset through it
lassign [eco_centre $delay_flop] x y
set reset_net [eco_use_spare INVx2_ASAP7_75t_L $x $y eco_ready_reset [list A $sync_net] $change]
eco_connect [eco_pin $delay_flop D] $reset_net
set delayed_net [[eco_pin $delay_flop QN] getNet]
set chain_pins [$delayed_net getITerms]
foreach iterm $tree_pins { eco_connect $iterm $delayed_net }

# Keep the scan chains in their order
# A chain passes from the synchronizer to its next flop through the reset tree's buffers, so the
# tree's move took that scan input to the spare flop. Each scan input on the tree goes back to
# the synchronizer, through the spare inverter where the tree inverts.
set queue [list [list $delayed_net 0]]
set scan_pins {}
while { [llength $queue] > 0 } {
  lassign [lindex $queue 0] net inversions
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [lsearch -exact $chain_pins $iterm] >= 0 } continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [[$iterm getMTerm] getName] eq "SI" } {
      lappend scan_pins [list $iterm $inversions]
    } elseif { [regexp {^(BUF|HB)} $master] } {
      lappend queue [list [[eco_pin $inst Y] getNet] $inversions]
    } elseif { [regexp {^(INV|CKINV)} $master] } {
      lappend queue [list [[eco_pin $inst Y] getNet] [expr { $inversions + 1 }]]
    }
  }
}
foreach entry $scan_pins {
  lassign $entry iterm inversions
  set source [expr { $inversions % 2 ? $reset_net : $sync_net }]
  puts "ECO $change: [[$iterm getInst] getName] SI moves from [[$iterm getNet] getName] back to [$source getName]"
  eco_connect $iterm $source
}
lappend ::eco_used [$delay_flop getName]
puts [format "ECO %s: %s (%s) at (%.2f, %.2f) um delays the clk reset onto %s, %d tree pins moved" \
  $change [$delay_flop getName] [[$delay_flop getMaster] getName] $x $y [$delayed_net getName] [llength $tree_pins]]
lappend ::eco_spare_rows [list $change [$delay_flop getName] [[$delay_flop getMaster] getName] [$delayed_net getName]]

# Clear dec_ready in both inputs of its OR term
# Its next state is an OA211, whose inputs B and C carry the critical paths and A1 and A2 have
# over 100 ps of slack, so the AND2 goes on A1 and on A2.
set ready_flop [eco_inst {u_rename.dec_ready$_DFF_P_}]
set ready_driver [eco_driver [eco_unbuffered [[eco_pin $ready_flop D] getNet]]]
if { $ready_driver eq "" || ![string match OA211x* [[[$ready_driver getInst] getMaster] getName]] } {
  utl::error FLW 982 "the dec_ready next state is not an OA211"
}
set ready_gate [$ready_driver getInst]
lassign [eco_centre $ready_gate] x y
foreach pin { A1 A2 } {
  set term [[eco_pin $ready_gate $pin] getNet]
  set gated [eco_use_spare AND2x2_ASAP7_75t_L $x $y eco_dec_ready_[string tolower $pin] \
    [list A $term B $sync_net] $change]
  eco_connect [eco_pin $ready_gate $pin] $gated
}

# Clear the spill and fill ready flops at their D
foreach name { {u_spill_fill.sf_cmd_ready$_DFF_P_} {u_spill_fill.sf_rdata_ready$_DFFE_PP_} } port { sf_cmd_ready sf_rdata_ready } {
  set flop [eco_inst $name]
  set next_net [[eco_pin $flop D] getNet]
  lassign [eco_centre $flop] x y
  set gated [eco_use_spare AND2x2_ASAP7_75t_L $x $y eco_${port}_next [list A $next_net B $sync_net] $change]
  eco_connect [eco_pin $flop D] $gated
}
