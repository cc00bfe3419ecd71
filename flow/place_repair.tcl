# Timing repair at placement

# Repair setup after the design repair, on placement parasitics; detailed placement legalizes the
# moved and added cells next.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max
report_tns
