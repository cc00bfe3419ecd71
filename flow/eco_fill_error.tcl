# B0 change 2: sticky fill-error bit

# The fill-error flop, its clear and its read term are in A0, with the next state
# not reset and not cleared and held. B0 adds the set, an accepted fill beat with its poison flag,
# which wins over the clear:
#   next = not reset and (set or (held and not clear))
# A buffer and a NAND3 beside the fill port form the beat, and a NOR2 and an OR2 beside the flop
# add it.

set change fill_error

# Find the flop and its present next state
# The next state is an OR3 of clear, reset and the inverted output, inverted, perhaps through
# buffers that hold repair added.
set flop [eco_inst {u_apb.fill_error$_DFF_P_}]
set next_net [[eco_pin $flop D] getNet]
lassign [eco_source $next_net] hold_net inversions
set hold_driver [eco_driver $hold_net]
if { $hold_driver eq "" || ![string match OR3x* [[[$hold_driver getInst] getMaster] getName]] || $inversions % 2 != 1 } {
  utl::error FLW 970 "the fill-error next state is not an inverted OR3"
}
set hold_gate [$hold_driver getInst]

# Find the reset among the hold term's inputs
# It comes from the clk reset synchronizer's QN through buffers and an odd count of inverters.
set reset_flop [eco_inst {u_clk_reset_sync.reset$_DFF_P_}]
set reset_source [[eco_pin $reset_flop QN] getNet]
set reset_net ""
foreach pin { A B C } {
  lassign [eco_source [[eco_pin $hold_gate $pin] getNet]] source inversions
  if { $source eq $reset_source && $inversions % 2 == 1 } {
    set reset_net [[eco_pin $hold_gate $pin] getNet]
  }
}
if { $reset_net eq "" } { utl::error FLW 972 "no input of the hold term is the clk reset" }

# Form the poisoned beat beside the fill port
# The block reads its own ready output, so the beat is valid, ready and poison. Every input port
# reaches logic through a buffer: valid is read after its input buffer, and poison, which A0 leaves
# unread, takes a spare buffer at the port.
set valid_copies [eco_copies [eco_port_net sf_rdata_valid]]
if { [llength $valid_copies] < 2 } { utl::error FLW 974 "sf_rdata_valid has no input buffer" }
set valid_net [lindex $valid_copies 1]
set ready_net [eco_port_net sf_rdata_ready]
set ready_driver [eco_driver $ready_net]
if { $ready_driver eq "" } { utl::error FLW 973 "sf_rdata_ready has no driver" }
set poison_port [$::eco_block findBTerm sf_rdata_poison]
set poison_box [$poison_port getBBox]
set poison_net [eco_use_spare BUFx4_ASAP7_75t_L [expr { [$poison_box xMin] / double($::eco_dbu) }] \
  [expr { [$poison_box yMin] / double($::eco_dbu) }] eco_fill_poison [list A [$poison_port getNet]] $change]
lassign [eco_centre [$ready_driver getInst]] x y
set beat_n [eco_use_spare NAND3x1_ASAP7_75t_L $x $y eco_fill_beat_n \
  [list A $valid_net B $ready_net C $poison_net] $change]

# Add the set beside the flop
lassign [eco_centre $flop] x y
set set_net [eco_use_spare NOR2x1_ASAP7_75t_L $x $y eco_fill_error_set \
  [list A $beat_n B $reset_net] $change]
set new_next [eco_use_spare OR2x2_ASAP7_75t_L $x $y eco_fill_error_next \
  [list A $next_net B $set_net] $change]
eco_connect [eco_pin $flop D] $new_next
