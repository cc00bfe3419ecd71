# Netlist and DEF of one layout

if { [string match *.def $::env(RWF_IN)] } {
  foreach lef $::env(RWF_LEFS) { read_lef $lef }
  read_def $::env(RWF_IN)
} else {
  read_db $::env(RWF_IN)
}

# Leave out the cells without logic, which have no simulation model
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(RWF_NETLIST)
write_def $::env(RWF_DEF)
