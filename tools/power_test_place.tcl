# Workload power and kept logic in global placement
# Global placement prices the power of the workload like the later steps. Timed, it also rebuilds
# logic, and with the cells that the flow allows it cut a scan link of chain 11 (runs s5 and s7 of
# runs/g1-power-2.rst), so the logic is kept in this step; tools/power_test_place_end.tcl frees it
# again for the repairs that follow.
source [file join [file dirname [info script]] power_test.tcl]
set_opt_config -keep_logic 1
