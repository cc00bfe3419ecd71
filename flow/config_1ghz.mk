# Tridymite-RWF layout settings of the 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The grade drops into A0's slot of the core, so it keeps A0's core (and with the same margin, its
# die) and fixes every signal pin where A0's global placement put it, after its own first global
# placement. A0's later stages leave the pins where they are.
export RWF_CORE_SIZE = 166.968 128.520
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_pins.tcl
export RWF_PIN_DEF ?= $(PROJECT_DIR)/build/rwf/global_place.def

# Power of the workload
# Global placement, the repairs at placement, the clock tree stage and routing price the power of
# the grade's workload beside area and timing (make power-test-vcd gives the workload at the
# ports). The hooks stand in tools/, and the tree and global route stages go on with their own
# scripts. Global placement keeps the logic as it is: timed, it rebuilt logic and cut a scan link.
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/tools/power_test_place.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/tools/power_test_place_end.tcl
export PRE_RESIZE_TCL = $(PROJECT_DIR)/tools/power_test.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/tools/power_test_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/power_test_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/power_test.tcl

# Power recovery after the routed repair
# After the last timing repair, cells on paths whose setup slack at SS stands above the margin are
# sized down for power, path by path, on exact extraction and with the port budgets counted from the
# routed tree (tools/power_recover_route.tcl); the changed nets are routed again and hold at FF is
# repaired again. A margin of 10 ps keeps the written guard of 5 ps: the sizing ended up to 2.4 ps
# under its margin, and routing the changed nets again moved the worst slack by under 1 ps
# (runs/g1-power-3.rst).
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/power_recover_route.tcl
export RWF_RECOVER_MARGIN = 10

# Clock tree
# Where the rows had room, the tree builder aimed at 37.5 ps at every register and built from 948
# to 1,414 buffers for the same 13,864 sinks, the tree below the gates being the largest part of
# the grade's power after its flops. A 50 ps aim, which the smallest of those trees reached at its
# worst register, bounds the count.
export CTS_ARGS = -no_gate_clones -max_skew 25 -max_slew 50
