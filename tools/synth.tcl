# Synthesis of rwf
#   gatesyn tools/synth.tcl
# reads RWF_TOP, RWF_RTL, RWF_LIBS, RWF_SDC, RWF_DONT_USE, RWF_THREADS and RWF_OUT from the environment.

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } { return [string trim $::env($name)] }
  if { $default eq "" } { error "synth.tcl: $name is not set" }
  return $default
}

set out [setting RWF_OUT]
file mkdir $out
set_thread_count [setting RWF_THREADS 8]

# Libraries: SS corner, every Vt, macros last
read_liberty {*}[setting RWF_LIBS]
read_lef {*}[setting RWF_LEFS]
set_dont_use [setting RWF_DONT_USE]
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Register rules for the equivalence check against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Design
set parameters {}
foreach pair [setting RWF_PARAMETERS none] {
  if { $pair ne "none" } { lappend parameters -parameter $pair }
}
read_rtl -top [setting RWF_TOP] {*}$parameters {*}[setting RWF_RTL]
link_design

# Constraints of the main mode
read_sdc -read_dir /opt/signoff [setting RWF_SDC]

# Build
synthesize -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_self_check
write_netlist $out/rwf.v
