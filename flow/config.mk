# Tridymite-RWF layout settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_DIR := $(PROJECT_DIR)/flow

export DESIGN_NAME = rwf
export DESIGN_NICKNAME = rwf
export PLATFORM = asap7

# Synthesis
# The netlist comes from the project's own synthesis step, so VERILOG_FILES only names it.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/rwf/synth/rwf.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(PROJECT_DIR)/constraints/rwf_func.sdc

# Libraries
# Flops and clock buffers come from the first Vt.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIB)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIB)

# Floorplan
export RWF_UTILIZATION = 0.48
export RWF_ASPECT = 1.3
export RWF_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
# The channel and its mouths get their own blockages, so the macro placer adds no halo.
export MACRO_PLACE_HALO = 0 0
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares_and_chains.tcl
export RWF_SCAN_CHAINS = 16
export RWF_SPARE_SHARE = 0.02
# Final standard-cell area over the area at global placement, without spares, in run a0-signoff-2
export RWF_SPARE_GROWTH = 1.114
export RWF_SPARE_PITCH_MAX = 24
export RWF_SPARE_REACH = 20
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.62
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export TNS_END_PERCENT = 100

# Clock tree
# The stock repair after the tree is skipped, because the port budgets must first be read again
# against the built tree. The SDC's path goes under a name of the design's own, since the flow
# unsets SDC_FILE in this stage.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -no_gate_clones -max_skew 25
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/tree_repair.tcl
export RWF_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl
export RWF_ROUTED_HOLD_MARGIN = 10

# Finish
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
# The store macro has no layout.
export GDS_ALLOW_EMPTY = fake.*

# Run
export NUM_CORES = 8
export SKIP_REPORT_METRICS = 1
