# B0 change 2: sticky fill-error bit

# The fill-error flop, its clear and its read term are in A0, with the next state
# not reset and not cleared and held. B0 adds the set, an accepted fill beat with its poison flag,
# which wins over the clear:
#   next = not reset and (set or (held and not clear))
# A NAND3 beside the fill port forms the beat, and a NOR2 and an OR2 beside the flop add it.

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
# The block reads its own ready output, so the beat is valid, ready and poison.
set valid_net [eco_port_net sf_rdata_valid]
set ready_net [eco_port_net sf_rdata_ready]
set poison_net [eco_port_net sf_rdata_poison]
set ready_driver [eco_driver $ready_net]
if { $ready_driver eq "" } { utl::error FLW 973 "sf_rdata_ready has no driver" }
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
