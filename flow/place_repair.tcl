# Timing repair at placement

# Repair setup after the design repair, on placement parasitics; detailed placement legalizes the
# moved and added cells next.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns

# Buffer the scan enable for slew
# Function holds scan_en low by case analysis, which hides its tree from the design repair, while
# the slew limit holds on it in every mode. Sign-off found 35 SE pins at 0.337 ns against 0.32, so
# the case is lifted for one design repair with a third of the limit in hand, and set again.
# The estimate leaves out the wires of nets held constant, so this repair sees the tree's pin loads
# alone. The repair after the clock tree estimates them and finishes the tree, and doing so here too
# moved the placement and grew the ungated clock tree from 138 to 207 buffers (idle power 16.2%).
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
