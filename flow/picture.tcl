# Layout picture

foreach lef $::env(RWF_LEFS) { read_lef $lef }
read_def $::env(RWF_IN)

# Drop the supply wires from this copy, so that the cells show
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] { odb::dbSWire_destroy $wire }
}
save_image -width 760 $::env(RWF_OUT)
