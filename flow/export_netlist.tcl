# Netlist for the equivalence check

# The scan outputs are taken off, as they are off the reference: they stay tied low in the RTL and
# carry the chains here. The unused spare cells and lockup latches go too, since the RTL has no twin
# for them, and each one's place in its chain is bridged from its input net to the readers of its output.
# A spare flop whose D a metal-only change moved off its tie net is logic now, and stays.
read_db $::env(RWF_IN)

proc spare_flop_used { inst } {
  set net [[$inst findITerm D] getNet]
  expr { $net ne "NULL" && ![string match spare_*_low [$net getName]] }
}

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
foreach inst [$block getInsts] {
  if { [string match spare_*_flop_* [$inst getName]] && ![spare_flop_used $inst] } {
    set input [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if { $output eq "NULL" } continue
    foreach iterm [$output getITerms] {
      if { [$iterm getInst] ne $inst } {
        $iterm disconnect
        $iterm connect $input
      }
    }
  }
}
foreach inst [$block getInsts] {
  if { [string match scan_lockup_* [$inst getName]] } {
    set input [[$inst findITerm D] getNet]
    set output [[$inst findITerm Q] getNet]
    if { $output ne "NULL" } {
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] ne $inst } {
          $iterm disconnect
          $iterm connect $input
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}
foreach net [$block getNets] {
  if { [string match spare_* [$net getName]] } { $net setDoNotTouch 0 }
}
# A spare gate whose output a metal-only change connected is logic now, and stays
foreach inst [$block getInsts] {
  if { ![string match spare_* [$inst getName]] } continue
  set used 0
  if { [string match spare_*_gate_* [$inst getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } { set used 1 }
    }
  }
  if { [string match spare_*_flop_* [$inst getName]] && [spare_flop_used $inst] } { set used 1 }
  if { !$used } {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(RWF_OUT)

# Give the register names back their plain brackets
# The database keeps a bracket inside a name escaped (a\[3\]), which the writer passes on, while
# synthesis and the reference name the same register a[3].
set stream [open $::env(RWF_OUT)]
set text [read $stream]
close $stream
set stream [open $::env(RWF_OUT) w]
puts -nonewline $stream [string map [list "\\\[" "\[" "\\\]" "\]"] $text]
close $stream
