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
# Parasitics are estimated again once the case is lifted, because nets held constant get none.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin 35 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
