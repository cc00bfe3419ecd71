# Workload power in the global route stage
source [file join [file dirname [info script]] power_test.tcl]
source [file join [file dirname [info script]] .. flow global_route.tcl]
