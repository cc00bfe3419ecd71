# Tridymite-RWF build

BUILD ?= build/rwf
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
RTL_PARAMETERS ?=

include tools/tools.mk
include tools/sim.mk
include scripts/checks.mk

STAGE := scripts/stage.sh
NETLIST := $(BUILD)/synth/rwf.v
SDC := constraints/rwf_func.sdc
FLOORPLAN_SCRIPTS := flow/config.mk flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PLACE_SCRIPTS := flow/config.mk flow/spares_and_chains.tcl flow/scan_chains.tcl
REPAIR_SCRIPTS := flow/config.mk flow/place_repair.tcl flow/report_place.tcl
RECIPES := tools/tools.mk
EARLY_DEF ?= $(BUILD)/global_place.def
CHECK_DEF ?= $(BUILD)/global_place.def

.PHONY: all synth floorplan global-place place picture congestion ci-flow eqcheck early check-floorplan check-floorplan-bad
all: place

# Stages, each redone only when the content of its inputs changes
synth:
	@$(STAGE) synth $(BUILD)/synth/stamp "$(RTL_FILES) tools/synth.tcl $(SDC) $(RECIPES)" "$(NETLIST)" \
	  $(MAKE) --no-print-directory run-synth RTL_PARAMETERS="$(RTL_PARAMETERS)"

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/floorplan.stamp "$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/floorplan.odb $(BUILD)/floorplan.def" $(MAKE) --no-print-directory run-floorplan

global-place: floorplan
	@$(STAGE) global-place $(BUILD)/global_place.stamp "$(BUILD)/floorplan.odb $(PLACE_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/global_place.odb $(BUILD)/global_place.def" $(MAKE) --no-print-directory run-global-place

place: global-place
	@$(STAGE) place $(BUILD)/placed.stamp "$(BUILD)/global_place.odb $(REPAIR_SCRIPTS) $(SDC) $(RECIPES)" \
	  "$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/reports/place_timing.txt" $(MAKE) --no-print-directory run-place
	@sed -n '/^Summary/,$$p' $(BUILD)/reports/place_timing.txt

# Stage recipes
.PHONY: run-synth run-floorplan run-global-place run-place
run-synth:
	$(call run_synth,$(abspath $(BUILD))/synth)

run-floorplan:
	mkdir -p $(ORFS_RESULTS)
	cp $(NETLIST) $(ORFS_RESULTS)/1_2_yosys.v
	cp $(SDC) $(ORFS_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth do-floorplan
	cp $(ORFS_RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb
	cp $(ORFS_RESULTS)/2_floorplan.sdc $(BUILD)/floorplan.sdc
	RWF_IN=$(BUILD)/floorplan.odb RWF_OUT=$(BUILD)/floorplan.def $(call run_layout,flow/write_def.tcl)

run-global-place:
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/floorplan.odb $(ORFS_RESULTS)/2_floorplan.odb
	cp $(BUILD)/floorplan.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cp $(ORFS_RESULTS)/3_3_place_gp.odb $(BUILD)/global_place.odb
	cp $(ORFS_RESULTS)/scan_chains.txt $(BUILD)/scan_chains.txt
	RWF_IN=$(BUILD)/global_place.odb RWF_OUT=$(BUILD)/global_place.def $(call run_layout,flow/write_def.tcl)

run-place:
	mkdir -p $(ORFS_RESULTS) $(BUILD)/reports
	cp $(BUILD)/global_place.odb $(ORFS_RESULTS)/3_3_place_gp.odb
	cp $(BUILD)/floorplan.sdc $(ORFS_RESULTS)/2_floorplan.sdc
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	cp $(ORFS_RESULTS)/3_place.odb $(BUILD)/placed.odb
	RWF_IN=$(BUILD)/placed.odb RWF_OUT=$(BUILD)/placed.def $(call run_layout,flow/write_def.tcl)
	RWF_IN=$(BUILD)/placed.odb RWF_REPORTS=$(BUILD)/reports $(call run_layout,flow/report_place.tcl) \
	  > $(BUILD)/reports/place_timing.txt

# Picture of the placed design
picture:
	RWF_LEFS="$(LEFS)" RWF_IN=$(BUILD)/placed.def RWF_OUT=$(BUILD)/reports/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads 2 -exit flow/picture.tcl

# Global routing of the placed design, for its congestion
congestion:
	RWF_IN=$(BUILD)/placed.odb RWF_REPORTS=$(BUILD)/reports $(call run_layout,flow/congestion.tcl) \
	  > $(BUILD)/reports/place_global_route.txt

# CI: synthesis through global placement, then the flow's own checks
ci-flow: global-place
	RWF_IN=$(BUILD)/global_place.odb $(call run_layout,flow/check_ci.tcl)

eqcheck:
	RWF_IN=$(BUILD)/global_place.odb RWF_OUT=$(BUILD)/eqcheck_net.v $(call run_layout,flow/export_netlist.tcl)
	$(call run_eqcheck,$(abspath $(BUILD))/eqcheck,$(abspath $(BUILD))/eqcheck_net.v)

early:
	signoff run signoff/rwf.toml --early $(EARLY_DEF)

# Floorplan and scan targets
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan:
	RWF_LEFS="$(LEFS)" RWF_FLOORPLAN_DEF=$(BUILD)/floorplan.def RWF_PLACED_DEF=$(CHECK_DEF) \
	  RWF_CONFIG=flow/config.mk $(CHECK_FLOORPLAN)

check-floorplan-bad:
	@echo "check-floorplan on tests/cases/floorplan_bad: the check must fail"
	@if RWF_LEFS="$(LEFS)" RWF_FLOORPLAN_DEF=tests/cases/floorplan_bad/design.def \
	  RWF_PLACED_DEF=tests/cases/floorplan_bad/design.def RWF_CONFIG=tests/cases/floorplan_bad/config.mk \
	  $(CHECK_FLOORPLAN); then echo "the check passed a bad input"; exit 1; \
	else echo "the check failed on the bad input, as it must"; fi

# Everything that CI runs, with a count of passed and failed steps
.PHONY: ci
ci:
	scripts/ci.sh
