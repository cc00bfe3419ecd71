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
CTS_SCRIPTS := flow/config.mk flow/clock_tree.tcl flow/tree_repair.tcl flow/scan_reorder.tcl flow/report_timing.tcl
ROUTE_SCRIPTS := flow/config.mk flow/global_route.tcl flow/route_repair.tcl flow/report_timing.tcl
FINAL_SCRIPTS := flow/config.mk flow/final_report.tcl
MODE_SDCS := constraints/rwf_func.sdc constraints/rwf_shift.sdc
RECIPES := tools/tools.mk
EARLY_DEF ?= $(BUILD)/global_place.def
CHECK_DEF ?= $(BUILD)/global_place.def

.PHONY: all synth floorplan global-place place cts global-route route final signoff picture congestion ci-flow eqcheck
.PHONY: early check-floorplan check-floorplan-bad
all: final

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

cts: place
	@$(STAGE) cts $(BUILD)/cts.stamp "$(BUILD)/placed.odb $(BUILD)/floorplan.sdc $(CTS_SCRIPTS) $(MODE_SDCS) $(RECIPES)" \
	  "$(BUILD)/cts.odb $(BUILD)/cts.sdc $(BUILD)/reports/cts_timing.txt" $(MAKE) --no-print-directory run-cts
	@grep -E "^Summary|WNS|worst|failing" $(BUILD)/reports/cts_timing.txt

global-route: cts
	@$(STAGE) global-route $(BUILD)/global_route.stamp "$(BUILD)/cts.odb $(BUILD)/cts.sdc $(ROUTE_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/global_route.odb $(BUILD)/global_route.sdc" $(MAKE) --no-print-directory run-global-route

route: global-route
	@$(STAGE) route $(BUILD)/routed.stamp "$(BUILD)/global_route.odb $(BUILD)/global_route.sdc $(ROUTE_SCRIPTS) $(MODE_SDCS) $(RECIPES)" \
	  "$(BUILD)/routed.odb $(BUILD)/routed.sdc $(BUILD)/reports/route_timing.txt" $(MAKE) --no-print-directory run-route
	@grep -E "^Summary|WNS|worst|failing" $(BUILD)/reports/route_timing.txt

final: route
	@$(STAGE) final $(BUILD)/final.stamp "$(BUILD)/routed.odb $(BUILD)/routed.sdc $(FINAL_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds" $(MAKE) --no-print-directory run-final

# Every stage, then the full sign-off and the own checks, each run even when the other fails
signoff: final macro-views
	@status=0; \
	signoff run signoff/rwf.toml -j $(THREADS) || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status

# Macro views for sign-off
# The kit's register-file model carries made-up power tables (about 4.9 mW a macro at the workload),
# while each macro counts at 1.0 mW, so sign-off reads a copy without them and adds the 1.0 mW.
MACRO_VIEW := $(BUILD)/views/fakeregfile_64x64.lib
.PHONY: macro-views
macro-views: $(MACRO_VIEW)
$(MACRO_VIEW): scripts/macro_lib.py
	@mkdir -p $(dir $@)
	python3 scripts/macro_lib.py $(LIB_DIR)/fakeregfile_64x64.lib $@

# Stage recipes
.PHONY: run-synth run-floorplan run-global-place run-place run-cts run-global-route run-route run-final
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

run-cts:
	mkdir -p $(ORFS_RESULTS) $(BUILD)/reports
	cp $(BUILD)/placed.odb $(ORFS_RESULTS)/3_place.odb
	cp $(BUILD)/floorplan.sdc $(ORFS_RESULTS)/3_place.sdc
	$(ORFS) do-4_1_cts do-4_cts
	cp $(ORFS_RESULTS)/4_cts.odb $(BUILD)/cts.odb
	cp $(ORFS_RESULTS)/4_cts.sdc $(BUILD)/cts.sdc
	cp $(ORFS_RESULTS)/scan_chains_cts.txt $(BUILD)/scan_chains_cts.txt
	$(call timing_report,$(BUILD)/cts.odb,estimated,cts)

run-global-route:
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/cts.odb $(ORFS_RESULTS)/4_cts.odb
	cp $(BUILD)/cts.sdc $(ORFS_RESULTS)/4_cts.sdc
	$(ORFS) do-5_1_grt
	cp $(ORFS_RESULTS)/5_1_grt.odb $(BUILD)/global_route.odb
	cp $(ORFS_RESULTS)/5_1_grt.sdc $(BUILD)/global_route.sdc

run-route:
	mkdir -p $(ORFS_RESULTS) $(BUILD)/reports
	cp $(BUILD)/global_route.odb $(ORFS_RESULTS)/5_1_grt.odb
	cp $(BUILD)/global_route.sdc $(ORFS_RESULTS)/5_1_grt.sdc
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(ORFS_RESULTS)/5_route.odb $(BUILD)/routed.odb
	cp $(ORFS_RESULTS)/5_route.sdc $(BUILD)/routed.sdc
	$(call timing_report,$(BUILD)/routed.odb,extracted,route)

run-final:
	mkdir -p $(ORFS_RESULTS)
	cp $(BUILD)/routed.odb $(ORFS_RESULTS)/5_route.odb
	cp $(BUILD)/routed.sdc $(ORFS_RESULTS)/5_route.sdc
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	cp $(ORFS_RESULTS)/6_final.odb $(BUILD)/final.odb
	cp $(ORFS_RESULTS)/6_final.def $(BUILD)/final.def
	cp $(ORFS_RESULTS)/6_final.gds $(BUILD)/final.gds

# Hand-off views of the final layout
# The timing models are written from the function constraints without the inputs' driving cell,
# which the model would otherwise count into every arc from an input.
VIEWS := $(BUILD)/handoff
TYPICAL_LIBS := $(subst _SS_,_TT_,$(filter-out %fakeregfile_64x64.lib,$(SLOW_LIBS))) $(LIB_DIR)/fakeregfile_64x64.lib
.PHONY: views
views: final
	mkdir -p $(VIEWS)
	grep -v "^set_driving_cell" constraints/rwf_func.sdc > $(VIEWS)/rwf_model.sdc
	cp constraints/rwf_func.sdc constraints/rwf_shift.sdc $(VIEWS)/
	cp $(BUILD)/final.gds $(VIEWS)/rwf.gds
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  RWF_LIBS="$$libs" RWF_IN=$(BUILD)/final.odb RWF_VIEW_SDC=$(VIEWS)/rwf_model.sdc RWF_VIEWS=$(VIEWS) \
	    RWF_CORNER=$$corner RWF_SHARED_VIEWS=$$([ $$corner = slow ] && echo 1 || echo 0) \
	    $(call run_layout,flow/write_views.tcl) > $(VIEWS)/$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS)/$$corner.log; exit 1; }; \
	  tail -n 1 $(VIEWS)/$$corner.log; \
	done
	python3 scripts/spare_map.py --def $(BUILD)/final.def --out $(VIEWS)/rwf_spares.csv

# timing_report DATABASE WIRES NAME: timing at SS and FF in both modes, into reports/NAME_timing.txt
define timing_report
	rm -f $(BUILD)/reports/$(3)_timing.txt
	for mode in func shift; do \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	    echo "timing: $(3) $$mode $$corner"; \
	    RWF_LIBS="$$libs" RWF_IN=$(1) RWF_WIRES=$(2) RWF_MODE_SDC=$(CURDIR)/constraints/rwf_$$mode.sdc \
	      RWF_REPORTS=$(BUILD)/reports RWF_NAME=$(3)_$${mode}_$$corner $(call run_layout,flow/report_timing.tcl) \
	      > $(BUILD)/reports/$(3)_$${mode}_$$corner.log 2>&1 || exit 1; \
	    sed -n '/^Summary/,$$p' $(BUILD)/reports/$(3)_$${mode}_$$corner.log >> $(BUILD)/reports/$(3)_timing.txt; \
	  done; \
	done
endef

# Picture of the placed design, or of another DEF
PICTURE_DEF ?= $(BUILD)/placed.def
PICTURE ?= $(BUILD)/reports/placed.png
picture:
	RWF_LEFS="$(LEFS)" RWF_IN=$(PICTURE_DEF) RWF_OUT=$(PICTURE) QT_QPA_PLATFORM=offscreen \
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

# B0 sources
# The B0 tree is a fresh copy of rtl/, tb/ and models/ with eco/*.patch applied in order, and
# B0's design.json names it. A patch must apply exactly, with no fuzz and no offset.
B0_BUILD ?= build/b0
B0_SOURCES = $(B0_BUILD)/src
B0_PATCHES ?= $(sort $(wildcard eco/*.patch))

# The sign-off command takes twelve runs at most, and A0 lists twelve. B0 leaves out the second
# random seed and the parked run, whose function checks the other runs repeat.
B0_RUNS := --run=+test=cross_window --run=+test=fill_error --drop="+test=random +seed=2" --drop=+test=parked
B0_INPUTS = $(sort $(wildcard rtl/* tb/* models/*)) $(B0_PATCHES) design.json scripts/b0_design.py

.PHONY: b0-sources run-b0-sources b0-sources-bad
b0-sources:
	@$(STAGE) b0-sources $(B0_BUILD)/src.stamp "$(B0_INPUTS)" "$(B0_BUILD)/design.json" \
	  $(MAKE) --no-print-directory run-b0-sources

run-b0-sources:
	rm -rf $(B0_SOURCES) $(B0_BUILD)/design.json
	mkdir -p $(B0_SOURCES)
	cp -r rtl tb models $(B0_SOURCES)/
	@for patch in $(B0_PATCHES); do \
	  echo "b0-sources: applying $$patch"; \
	  patch -p1 -d $(B0_SOURCES) --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
	    > $(B0_BUILD)/patch.log 2>&1; status=$$?; cat $(B0_BUILD)/patch.log; \
	  if [ $$status -ne 0 ] || grep -q -E "offset|fuzz" $(B0_BUILD)/patch.log; then \
	    echo "b0-sources: $$patch does not apply cleanly"; exit 1; fi; \
	done
	python3 scripts/b0_design.py --design design.json --sources $(B0_SOURCES) \
	  $(B0_RUNS) --out $(B0_BUILD)/design.json

# The bad patch was made against A0's rwf_apb.sv, on a line that 02 rewrites
b0-sources-bad:
	@echo "b0-sources with tests/cases/b0_patch_bad: the patch must be refused"
	@if $(MAKE) --no-print-directory run-b0-sources B0_BUILD=build/checks/b0_patch_bad \
	  B0_PATCHES="$(B0_PATCHES) tests/cases/b0_patch_bad/03-stale.patch"; \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi
