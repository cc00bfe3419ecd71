# B0 change 1: cross-window match

# A0 splits a group when slot 0 is a SAVE or RESTORE and slot 1 reads its destination. The rename
# loop already compares slot 1's sources with slot 0's destination for every group and reads slot 1
# in slot 0's new window, so B0 only stops the split. The split bit of the held group is
# (SAVE or RESTORE in slot 0) and (slot 1 reads that destination, or is a SAVE or RESTORE too).
# Its second input moves to the second term alone, which synthesis already holds as a net.

set change cross_window

# Find the split bit's gate
set split_flop [eco_inst {u_rename.head[0]$_DFF_P_}]
set split_net [eco_unbuffered [[eco_pin $split_flop D] getNet]]
set split_gate [[eco_driver $split_net] getInst]
if { ![string match OA21x* [[$split_gate getMaster] getName]] } {
  utl::error FLW 960 "the split bit comes from [[$split_gate getMaster] getName] [$split_gate getName], not an OA21"
}

# Check its first term: SAVE or RESTORE in slot 0
set slot0_ports {}
foreach pin { A1 A2 } {
  set net [eco_unbuffered [[eco_pin $split_gate $pin] getNet]]
  set bterms [$net getBTerms]
  if { [llength $bterms] != 1 } { utl::error FLW 961 "$pin of the split gate is not a port" }
  lappend slot0_ports [[lindex $bterms 0] getName]
}
if { [lsort $slot0_ports] ne [list {dec_restore[0]} {dec_save[0]}] } {
  utl::error FLW 962 "the split gate's first term reads $slot0_ports"
}

# Find slot 1's SAVE-or-RESTORE term
# It is an OR2 of two AND2 gates, each of dec_op_valid[1] with dec_save[1] or dec_restore[1].
proc slot1_terms { port } {
  set terms {}
  foreach net [eco_copies [eco_port_net $port]] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match AND2x* [[$inst getMaster] getName]] } {
        set other [expr { [$iterm getMTerm] eq [[$inst getMaster] findMTerm A] ? "B" : "A" }]
        set other_net [eco_unbuffered [[eco_pin $inst $other] getNet]]
        if { [llength [$other_net getBTerms]] == 1 \
          && [[lindex [$other_net getBTerms] 0] getName] eq {dec_op_valid[1]} } {
          lappend terms [[eco_pin $inst Y] getNet]
        }
      }
    }
  }
  return $terms
}
set slot1_net ""
foreach save_term [slot1_terms {dec_save[1]}] {
  foreach restore_term [slot1_terms {dec_restore[1]}] {
    foreach iterm [$save_term getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || ![string match OR2x* [[$inst getMaster] getName]] } continue
      set inputs [list [[eco_pin $inst A] getNet] [[eco_pin $inst B] getNet]]
      if { [lsearch $inputs $restore_term] >= 0 } { set slot1_net [[eco_pin $inst Y] getNet] }
    }
  }
}
if { $slot1_net eq "" } { utl::error FLW 963 "no net holds slot 1's SAVE or RESTORE" }

# Rewire the second term
set second [eco_pin $split_gate B]
puts "ECO $change: [$split_gate getName] B moves from [[$second getNet] getName] to [$slot1_net getName]"
eco_connect $second $slot1_net
lappend ::eco_spare_rows [list $change [$split_gate getName] [[$split_gate getMaster] getName] "input B rewired"]
