# Workload power in the clock tree stage
source [file join [file dirname [info script]] power_test.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
