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
# The repairs at placement, the clock tree stage and routing price the power of the grade's
# workload beside area and timing (make power-test-vcd gives the workload at the ports). The hooks
# stand in tools/, and the tree and global route stages go on with their own scripts. Global
# placement is left out: priced for power, it left 373 flops of chains 10 and 11 unstitched.
export PRE_RESIZE_TCL = $(PROJECT_DIR)/tools/power_test.tcl
export PRE_CTS_TCL = $(PROJECT_DIR)/tools/power_test_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/tools/power_test_route.tcl
export PRE_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/power_test.tcl

# Power recovery after the routed repair
# Cells with setup slack at SS above the guard are sized down for power on extracted wires, after
# the last timing repair (tools/power_recover_route.tcl); hold at FF is repaired again.
# The router's own estimate of the recovered slack read about 5 ps above the extracted timing of
# the routed reports, so its margin is 10 ps for a guard of 5 ps.
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/power_recover_route.tcl
export RWF_RECOVER_GUARD = 10

# Clock tree
# Where the rows had room, the tree builder aimed at 37.5 ps at every register and built from 948
# to 1,414 buffers for the same 13,864 sinks, the tree below the gates being the largest part of
# the grade's power after its flops. A 50 ps aim, which the smallest of those trees reached at its
# worst register, bounds the count.
export CTS_ARGS = -no_gate_clones -max_skew 25 -max_slew 50
