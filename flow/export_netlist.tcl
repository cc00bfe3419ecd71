# Netlist for the equivalence check

# The scan outputs are taken off, as they are off the reference: they stay tied low in the RTL and
# carry the chains here.
read_db $::env(RWF_IN)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match scan_out* [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(RWF_OUT)
