# Tridymite-RWF build

BUILD ?= build/rwf
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
RTL_FILES ?= $(filter %_pkg.sv,$(RTL_SOURCES)) $(filter-out %_pkg.sv,$(RTL_SOURCES))
RTL_PARAMETERS ?=

include tools/tools.mk
include tools/sim.mk
include tools/jobs.mk
include scripts/checks.mk
include grade/proof/proof.mk

STAGE := scripts/stage.sh
# A clk period other than the steppings' enters each stage's key
PERIOD_SETTING = $(if $(RWF_CLK_PERIOD),RWF_CLK_PERIOD=$(RWF_CLK_PERIOD))
NETLIST := $(BUILD)/synth/rwf.v
SDC := constraints/rwf_func.sdc
FLOW_CONFIGS ?= flow/config.mk
FLOORPLAN_SCRIPTS := $(FLOW_CONFIGS) flow/floorplan.tcl flow/scan_swap.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl
PIN_SCRIPTS ?=
# The workload at the ports, by which the layout steps price power (the grade only), and its hooks
POWER_TEST_VCD ?=
POWER_TEST_INPUTS = $(if $(POWER_TEST_VCD),$(POWER_TEST_VCD) $(sort $(wildcard tools/power_*.tcl)))
PLACE_SCRIPTS := $(FLOW_CONFIGS) flow/spares_and_chains.tcl flow/scan_chains.tcl $(PIN_SCRIPTS) $(POWER_TEST_INPUTS)
REPAIR_SCRIPTS := $(FLOW_CONFIGS) flow/place_repair.tcl flow/report_place.tcl $(POWER_TEST_INPUTS)
CTS_SCRIPTS := $(FLOW_CONFIGS) flow/clock_tree.tcl flow/tree_repair.tcl flow/scan_reorder.tcl flow/report_timing.tcl $(POWER_TEST_INPUTS)
ROUTE_SCRIPTS := $(FLOW_CONFIGS) flow/global_route.tcl tools/route_repair.tcl flow/report_timing.tcl $(POWER_TEST_INPUTS)
FINAL_SCRIPTS := $(FLOW_CONFIGS) flow/final_report.tcl
MODE_SDCS := constraints/rwf_func.sdc constraints/rwf_shift.sdc
RECIPES := tools/tools.mk
EARLY_DEF ?= $(BUILD)/global_place.def
CHECK_DEF ?= $(BUILD)/global_place.def

.PHONY: all synth floorplan global-place place cts global-route route final signoff picture congestion ci-flow equivalence
.PHONY: early check-floorplan check-floorplan-bad
all: final

# Stages, each redone only when the content of its inputs changes
synth:
	@$(STAGE) synth $(BUILD)/synth/stamp "$(RTL_FILES) tools/synth.tcl $(SDC) $(RECIPES)" "$(NETLIST)" \
	  $(MAKE) --no-print-directory run-synth RTL_PARAMETERS="$(RTL_PARAMETERS)" $(PERIOD_SETTING)

floorplan: synth
	@$(STAGE) floorplan $(BUILD)/floorplan.stamp "$(NETLIST) $(SDC) $(FLOORPLAN_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/floorplan.odb $(BUILD)/floorplan.def" $(MAKE) --no-print-directory run-floorplan $(PERIOD_SETTING)

global-place: floorplan
	@$(STAGE) global-place $(BUILD)/global_place.stamp "$(BUILD)/floorplan.odb $(PLACE_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/global_place.odb $(BUILD)/global_place.def" $(MAKE) --no-print-directory run-global-place $(PERIOD_SETTING)

place: global-place
	@$(STAGE) place $(BUILD)/placed.stamp "$(BUILD)/global_place.odb $(REPAIR_SCRIPTS) $(SDC) $(RECIPES)" \
	  "$(BUILD)/placed.odb $(BUILD)/placed.def $(BUILD)/reports/place_timing.txt" $(MAKE) --no-print-directory run-place $(PERIOD_SETTING)
	@sed -n '/^Summary/,$$p' $(BUILD)/reports/place_timing.txt

cts: place
	@$(STAGE) cts $(BUILD)/cts.stamp "$(BUILD)/placed.odb $(BUILD)/floorplan.sdc $(CTS_SCRIPTS) $(MODE_SDCS) $(RECIPES)" \
	  "$(BUILD)/cts.odb $(BUILD)/cts.sdc $(BUILD)/reports/cts_timing.txt" $(MAKE) --no-print-directory run-cts $(PERIOD_SETTING)
	@grep -E "^Summary|WNS|worst|failing" $(BUILD)/reports/cts_timing.txt

global-route: cts
	@$(STAGE) global-route $(BUILD)/global_route.stamp "$(BUILD)/cts.odb $(BUILD)/cts.sdc $(ROUTE_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/global_route.odb $(BUILD)/global_route.sdc" $(MAKE) --no-print-directory run-global-route $(PERIOD_SETTING)

route: global-route
	@$(STAGE) route $(BUILD)/routed.stamp "$(BUILD)/global_route.odb $(BUILD)/global_route.sdc $(ROUTE_SCRIPTS) $(MODE_SDCS) $(RECIPES)" \
	  "$(BUILD)/routed.odb $(BUILD)/routed.sdc $(BUILD)/reports/route_timing.txt" $(MAKE) --no-print-directory run-route $(PERIOD_SETTING)
	@grep -E "^Summary|WNS|worst|failing" $(BUILD)/reports/route_timing.txt

final: route
	@$(STAGE) final $(BUILD)/final.stamp "$(BUILD)/routed.odb $(BUILD)/routed.sdc $(FINAL_SCRIPTS) $(RECIPES)" \
	  "$(BUILD)/final.odb $(BUILD)/final.def $(BUILD)/final.gds" $(MAKE) --no-print-directory run-final $(PERIOD_SETTING)

# Both steppings and the 1 GHz grade to GDS, the full sign-off of each and every own check, each run
# even when another fails
# Each sign-off runs beside its stepping's own checks, with its output in the build folder.
SIGNOFF_FLAGS ?=
signoff: final macro-views b0-final b0-synth g1-final
	@status=0; \
	run() { echo "signoff: $$1 started at $$(date +%T)"; } ; \
	run "A0 sign-off and own checks"; \
	signoff run signoff/rwf.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory checks || status=1; \
	wait $$job || status=1; tail -n 3 $(BUILD)/signoff.log; \
	$(MAKE) --no-print-directory paths || status=1; \
	run "B0 sign-off and own checks"; \
	$(MAKE) --no-print-directory macro-views BUILD=$(B0_BUILD) || status=1; \
	signoff run signoff/rwf_b0.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(B0_BUILD)/signoff.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory b0-checks || status=1; \
	$(MAKE) --no-print-directory b0-ready-test || status=1; \
	wait $$job || status=1; tail -n 3 $(B0_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory b0-paths || status=1; \
	run "B0 equivalence, layer XOR and the views of both"; \
	$(MAKE) --no-print-directory b0-equivalence || status=1; \
	$(MAKE) --no-print-directory layer-xor || status=1; \
	$(MAKE) --no-print-directory views views-check || status=1; \
	$(MAKE) --no-print-directory b0-views || status=1; \
	$(MAKE) --no-print-directory views-check BUILD=$(B0_BUILD) || status=1; \
	run "1 GHz grade sign-off and own checks"; \
	$(MAKE) --no-print-directory macro-views BUILD=$(G1_BUILD) || status=1; \
	signoff run signoff/rwf_1ghz.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(G1_BUILD)/signoff.log 2>&1 & job=$$!; \
	$(MAKE) --no-print-directory g1-checks || status=1; \
	wait $$job || status=1; tail -n 3 $(G1_BUILD)/signoff.log; \
	$(MAKE) --no-print-directory g1-paths || status=1; \
	run "the grade's equivalence and views, and A0 and B0 against their release"; \
	$(MAKE) --no-print-directory g1-proof || status=1; \
	$(MAKE) --no-print-directory g1-equivalence || status=1; \
	$(MAKE) --no-print-directory g1-views-check || status=1; \
	$(MAKE) --no-print-directory release-layouts || status=1; \
	echo "signoff: finished at $$(date +%T), $$([ $$status = 0 ] && echo every step passed || echo a step FAILED)"; \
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

# B0 stepping
# Each change is a metal-only script on a copy of the A0 layout: spares are connected, the changed
# nets routed again, and no cell is added, moved or resized. The final stage then writes B0's
# database and GDS as it does A0's. Each change starts from the one before it.
B0_BUILD ?= build/b0
ECO_SCRIPTS := flow/config.mk flow/eco.tcl flow/eco_lib.tcl flow/global_route.tcl
.PHONY: b0-cross-window b0-fill-error b0-reset-ready b0-final run-eco

b0-cross-window: final
	@$(STAGE) b0-cross-window $(B0_BUILD)/cross_window.stamp \
	  "$(BUILD)/final.odb flow/eco_cross_window.tcl $(ECO_SCRIPTS) $(RECIPES)" "$(B0_BUILD)/cross_window.odb" \
	  $(MAKE) --no-print-directory run-eco ECO_CHANGE=cross_window ECO_IN=$(BUILD)/final.odb

b0-fill-error: b0-cross-window
	@$(STAGE) b0-fill-error $(B0_BUILD)/fill_error.stamp \
	  "$(B0_BUILD)/cross_window.odb flow/eco_fill_error.tcl $(ECO_SCRIPTS) $(RECIPES)" "$(B0_BUILD)/fill_error.odb" \
	  $(MAKE) --no-print-directory run-eco ECO_CHANGE=fill_error ECO_IN=$(B0_BUILD)/cross_window.odb

b0-reset-ready: b0-fill-error
	@$(STAGE) b0-reset-ready $(B0_BUILD)/reset_ready.stamp \
	  "$(B0_BUILD)/fill_error.odb flow/eco_reset_ready.tcl $(ECO_SCRIPTS) $(RECIPES)" "$(B0_BUILD)/reset_ready.odb" \
	  $(MAKE) --no-print-directory run-eco ECO_CHANGE=reset_ready ECO_IN=$(B0_BUILD)/fill_error.odb

b0-final: b0-reset-ready
	@$(STAGE) b0-final $(B0_BUILD)/final.stamp "$(B0_BUILD)/reset_ready.odb $(BUILD)/routed.sdc $(FINAL_SCRIPTS) $(RECIPES)" \
	  "$(B0_BUILD)/final.odb $(B0_BUILD)/final.def $(B0_BUILD)/final.gds" $(MAKE) --no-print-directory run-b0-final

# A change's spares are listed in reports/eco_spares.csv, which the first change starts afresh
run-eco:
	mkdir -p $(B0_BUILD)/reports
	$(if $(filter cross_window,$(ECO_CHANGE)),rm -f $(B0_BUILD)/reports/eco_spares.csv)
	RWF_IN=$(ECO_IN) RWF_OUT=$(B0_BUILD)/$(ECO_CHANGE).odb RWF_CHANGE=flow/eco_$(ECO_CHANGE).tcl \
	  RWF_REPORTS=$(B0_BUILD)/reports RWF_NAME=eco_$(ECO_CHANGE) RWF_SPARE_LOG=$(B0_BUILD)/reports/eco_spares.csv \
	  $(call run_layout,flow/eco.tcl) > $(B0_BUILD)/reports/eco_$(ECO_CHANGE).log 2>&1 \
	  || { tail -n 30 $(B0_BUILD)/reports/eco_$(ECO_CHANGE).log; exit 1; }
	grep -E "^ECO" $(B0_BUILD)/reports/eco_$(ECO_CHANGE).log

run-b0-final:
	cp $(B0_BUILD)/reset_ready.odb $(B0_BUILD)/routed.odb
	cp $(BUILD)/routed.sdc $(B0_BUILD)/routed.sdc
	cp $(BUILD)/scan_chains_cts.txt $(B0_BUILD)/scan_chains_cts.txt
	$(MAKE) --no-print-directory run-final BUILD=$(B0_BUILD)

# B0 synthesis, equivalence, paths and own checks, on B0's sources and layout
B0_RTL = $(sort $(wildcard $(B0_SOURCES)/rtl/*.sv))
B0_RTL_FILES = $(filter %_pkg.sv,$(B0_RTL)) $(filter-out %_pkg.sv,$(B0_RTL))
B0_SETTINGS = BUILD=$(B0_BUILD) RTL_FILES="$(B0_RTL_FILES)" DESIGN_JSON=$(B0_BUILD)/design.json
B0_PATH_ENDS := u_rename.head\[0\]$$$$_DFF_P_/D u_apb.fill_error$$$$_DFF_P_/D u_rename.dec_ready$$$$_DFF_P_/D \
  u_spill_fill.sf_cmd_ready$$$$_DFF_P_/D u_spill_fill.sf_rdata_ready$$$$_DFFE_PP_/D
.PHONY: b0-synth b0-equivalence b0-checks b0-paths
b0-synth: b0-sources
	@$(MAKE) --no-print-directory synth $(B0_SETTINGS)

# B0 is proved as a metal-only change is, in two steps: the routed netlist against B0's own
# synthesized netlist, gate to gate, then that netlist against B0's RTL. The routed netlist is A0's
# synthesis with the changes made by hand, so the hints of neither synthesis fit it, and the direct
# proof against the RTL (b0-equivalence-direct) ends without an answer.
B0_ECO_EQUIVALENCE = $(abspath $(B0_BUILD))/eco_equivalence
B0_ROUTED_NET = $(abspath $(B0_BUILD))/equivalence_net.v
B0_SYNTH_NET = $(abspath $(B0_BUILD))/equivalence_synth.v
.PHONY: b0-equivalence-inputs b0-equivalence-direct b0-equivalence-bad run-rtl-equivalence
b0-equivalence: b0-equivalence-inputs
	@echo "b0-equivalence: B0's routed netlist against B0's synthesized netlist"
	$(call run_netlist_equivalence,$(B0_ECO_EQUIVALENCE)/routed,$(B0_SYNTH_NET),$(B0_ROUTED_NET))
	@echo "b0-equivalence: B0's synthesized netlist against B0's RTL"
	@$(MAKE) --no-print-directory run-rtl-equivalence $(B0_SETTINGS) \
	  RTL_EQUIVALENCE_DIR=$(B0_ECO_EQUIVALENCE)/rtl RTL_EQUIVALENCE_NET=$(B0_SYNTH_NET)
	@echo "b0-equivalence: both steps proved"

# Write both netlists without the scan outputs, which the RTL ties low and the layout gives the chains
b0-equivalence-inputs: b0-final b0-synth
	RWF_IN=$(B0_BUILD)/final.odb RWF_OUT=$(B0_ROUTED_NET) $(call run_layout,flow/export_netlist.tcl) \
	  > $(B0_BUILD)/equivalence_net.log 2>&1 || { tail -n 20 $(B0_BUILD)/equivalence_net.log; exit 1; }
	python3 scripts/drop_port.py --port scan_out $(B0_BUILD)/synth/rwf.v $(B0_SYNTH_NET)

run-rtl-equivalence:
	$(call run_equivalence,$(RTL_EQUIVALENCE_DIR),$(RTL_EQUIVALENCE_NET))

run-rtl-difference:
	$(call run_equivalence_difference,$(RTL_EQUIVALENCE_DIR),$(RTL_EQUIVALENCE_NET))

# Mutant 22 of the sign-off command's mutants check restarts the checkpoint sequence at 8 after a
# reset or full flush. From reset, the mutant's synthesized netlist must differ from the RTL at an
# output, while A0's own netlist proves equal in the same job, and the bench run test=checkpoints
# must pass on the RTL and fail on the mutant.
MUTANT_22 = $(abspath $(BUILD))/checks/mutant_22
MUTANT_22_FILES = $(addprefix $(MUTANT_22)/rtl/,$(notdir $(RTL_FILES)))
BENCH_FILES := tb/rwf_model_pkg.sv tb/rwf_tb.sv
.PHONY: mutant-22 mutant-22-sources mutant-22-bench mutant-22-proof run-rtl-difference
mutant-22: mutant-22-bench mutant-22-proof

mutant-22-sources:
	rm -rf $(MUTANT_22)/rtl && mkdir -p $(MUTANT_22)/rtl
	cp $(RTL_FILES) $(MUTANT_22)/rtl/
	sed -f tests/cases/mutant_22/mutation.sed rtl/rwf_checkpoint.sv > $(MUTANT_22)/rtl/rwf_checkpoint.sv
	@changed=$$(diff rtl/rwf_checkpoint.sv $(MUTANT_22)/rtl/rwf_checkpoint.sv | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "mutant-22: $$changed lines changed, expected 1"; exit 1; fi

mutant-22-bench: mutant-22-sources
	printf '%s\n' $(abspath $(RTL_MODELS) $(RTL_FILES) $(BENCH_FILES)) > $(MUTANT_22)/rtl.f
	printf '%s\n' $(abspath $(RTL_MODELS)) $(MUTANT_22_FILES) $(abspath $(BENCH_FILES)) > $(MUTANT_22)/mutant.f
	$(call run_sim,rwf_tb,$(MUTANT_22)/rtl.f,$(MUTANT_22)/rtl.log,+test=checkpoints)
	$(call run_sim,rwf_tb,$(MUTANT_22)/mutant.f,$(MUTANT_22)/mutant.log,+test=checkpoints)
	@grep -q "^BENCH PASS" $(MUTANT_22)/rtl.log || { echo "mutant-22: the run fails on the RTL"; exit 1; }
	@grep -q "^BENCH FAIL" $(MUTANT_22)/mutant.log || { echo "mutant-22: the run passes the mutant"; exit 1; }
	@grep -m 1 "BENCH ERROR" $(MUTANT_22)/mutant.log
	@echo "mutant-22: test=checkpoints passes on the RTL and fails on the mutant"

mutant-22-proof: mutant-22-sources synth
	@$(MAKE) --no-print-directory run-synth BUILD=$(MUTANT_22) RTL_FILES="$(MUTANT_22_FILES)"
	python3 scripts/drop_port.py --port scan_out $(NETLIST) $(MUTANT_22)/rtl_net.v
	python3 scripts/drop_port.py --port scan_out $(MUTANT_22)/synth/rwf.v $(MUTANT_22)/mutant_net.v
	@echo "mutant-22: A0's synthesized netlist against the RTL from reset"
	@$(MAKE) --no-print-directory run-rtl-equivalence EQUIVALENCE_JOB=$(RESET_EQUIVALENCE_JOB) \
	  RTL_EQUIVALENCE_DIR=$(MUTANT_22)/control RTL_EQUIVALENCE_NET=$(MUTANT_22)/rtl_net.v
	@echo "mutant-22: the mutant's synthesized netlist against the RTL from reset"
	@$(MAKE) --no-print-directory run-rtl-difference EQUIVALENCE_JOB=$(RESET_EQUIVALENCE_JOB) \
	  EQUIVALENCE_STAGES=$(MUTANT_22)/synth/stages \
	  RTL_EQUIVALENCE_DIR=$(MUTANT_22)/mutant RTL_EQUIVALENCE_NET=$(MUTANT_22)/mutant_net.v

b0-equivalence-direct: b0-final b0-synth
	@$(MAKE) --no-print-directory equivalence $(B0_SETTINGS) EQUIVALENCE_ODB=$(B0_BUILD)/final.odb

# One bad netlist feeds the fill-error set gate from the poison flag in place of the fill beat, the
# other clears sf_cmd_ready from the inverted synchronized reset at change 3's gate. Each must end
# with a difference; both run even when the first does not.
B0_BAD_NET = $(abspath $(B0_BUILD))/equivalence_net_bad.v
B0_BAD_READY_NET = $(abspath $(B0_BUILD))/equivalence_net_bad_ready.v
.PHONY: b0-equivalence-bad-set b0-equivalence-bad-ready
b0-equivalence-bad:
	@status=0; \
	$(MAKE) --no-print-directory b0-equivalence-bad-set || status=1; \
	$(MAKE) --no-print-directory b0-equivalence-bad-ready || status=1; \
	exit $$status

b0-equivalence-bad-set: b0-equivalence-inputs
	@echo "b0-equivalence on B0's routed netlist with one input of the fill-error set gate moved: the proof must fail"
	sed -f tests/cases/b0_equivalence_bad/set_input.sed $(B0_ROUTED_NET) > $(B0_BAD_NET)
	@changed=$$(diff $(B0_ROUTED_NET) $(B0_BAD_NET) | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "b0-equivalence-bad: $$changed lines changed, expected 1"; exit 1; fi
	$(call run_netlist_difference,$(B0_ECO_EQUIVALENCE)/bad,$(B0_SYNTH_NET),$(B0_BAD_NET))

b0-equivalence-bad-ready: b0-equivalence-inputs
	@echo "b0-equivalence on B0's routed netlist with sf_cmd_ready cleared from the inverted reset: the proof must fail"
	sed -f tests/cases/b0_equivalence_bad/ready_input.sed $(B0_ROUTED_NET) > $(B0_BAD_READY_NET)
	@changed=$$(diff $(B0_ROUTED_NET) $(B0_BAD_READY_NET) | grep -c '^>'); \
	  if [ "$$changed" != 1 ]; then echo "b0-equivalence-bad: $$changed lines changed, expected 1"; exit 1; fi
	$(call run_netlist_difference,$(B0_ECO_EQUIVALENCE)/bad_ready,$(B0_SYNTH_NET),$(B0_BAD_READY_NET))

b0-checks: b0-final b0-sources
	@$(MAKE) --no-print-directory checks $(B0_SETTINGS) SPARE_USED="--used $(B0_BUILD)/reports/eco_spares.csv"

b0-paths: b0-final
	@$(MAKE) --no-print-directory paths BUILD=$(B0_BUILD) RWF_TO='$(B0_PATH_ENDS)' \
	  RWF_THROUGH='eco_fill_beat_n eco_fill_error_next eco_ready_reset eco_dec_ready_a1 eco_dec_ready_a2'

# Worst paths of a layout: ten for setup at SS, five for hold at FF, in function mode
PATHS_DB ?= $(BUILD)/final.odb
.PHONY: paths
paths:
	mkdir -p $(BUILD)/reports
	RWF_LIBS="$(SLOW_LIBS)" RWF_IN=$(PATHS_DB) RWF_MODE_SDC=$(CURDIR)/constraints/rwf_func.sdc RWF_DELAY=max \
	  RWF_COUNT=10 $(call run_layout,flow/report_paths.tcl) > $(BUILD)/reports/paths_setup.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reports/paths_setup.log; exit 1; }
	RWF_LIBS="$(FAST_LIBS)" RWF_IN=$(PATHS_DB) RWF_MODE_SDC=$(CURDIR)/constraints/rwf_func.sdc RWF_DELAY=min \
	  RWF_COUNT=5 $(call run_layout,flow/report_paths.tcl) > $(BUILD)/reports/paths_hold.log 2>&1 \
	  || { tail -n 20 $(BUILD)/reports/paths_hold.log; exit 1; }
	sed -n '/^Paths:/,/^$$/p' $(BUILD)/reports/paths_setup.log $(BUILD)/reports/paths_hold.log \
	  | grep -E "^(Paths|  +(-?[0-9]|slack|none))" | tee $(BUILD)/reports/paths.txt

# Worst path of each interface, and the clock arrivals at the port registers, at SS in function mode
# Placement is read with ideal clocks, the tree on estimated wires and the routed layout extracted.
GROUPS_STAGES ?= placed cts
.PHONY: groups
groups:
	mkdir -p $(BUILD)/reports
	for stage in $(GROUPS_STAGES); do \
	  case $$stage in placed) wires=ideal;; cts|global_route) wires=estimated;; *) wires=extracted;; esac; \
	  RWF_LIBS="$(SLOW_LIBS)" RWF_IN=$(BUILD)/$$stage.odb RWF_WIRES=$$wires RWF_MODE_SDC=$(CURDIR)/constraints/rwf_func.sdc \
	    RWF_NAME=$$stage $(call run_layout,flow/report_groups.tcl) > $(BUILD)/reports/groups_$$stage.log 2>&1 \
	    || { tail -n 20 $(BUILD)/reports/groups_$$stage.log; exit 1; }; \
	  sed -n '/^Groups:/,$$p' $(BUILD)/reports/groups_$$stage.log; \
	done | tee $(BUILD)/reports/groups.txt

# Clock buffers above and below the clock gates of a layout
TREE_DB ?= $(BUILD)/final.odb
.PHONY: tree-count
tree-count:
	@RWF_IN=$(TREE_DB) $(call run_layout,flow/report_tree.tcl) 2>&1 | grep "^Clock tree" \
	  || { echo "tree-count: no count for $(TREE_DB)"; exit 1; }

# Hand-off views of the final layout
# The timing models are written from the function constraints without the inputs' driving cell,
# which the model would otherwise count into every arc from an input.
# Every hand-off SDC is written back by the router with the budgets resolved, because the project's
# SDCs source the sign-off command's sdc.tcl, which a core's integrator does not have.
VIEWS := $(BUILD)/handoff
MODEL_SOURCE_SDC := $(BUILD)/rwf_model_source.sdc
TYPICAL_LIBS := $(subst _SS_,_TT_,$(filter-out %fakeregfile_64x64.lib,$(SLOW_LIBS))) $(LIB_DIR)/fakeregfile_64x64.lib
.PHONY: views write-views b0-views
views: final
	@$(MAKE) --no-print-directory write-views

b0-views: b0-final
	@$(MAKE) --no-print-directory write-views BUILD=$(B0_BUILD)

write-views:
	mkdir -p $(VIEWS)
	rm -f $(VIEWS)/rwf_model.sdc $(VIEWS)/rwf_func.sdc $(VIEWS)/rwf_shift.sdc
	grep -v "^set_driving_cell" constraints/rwf_func.sdc > $(MODEL_SOURCE_SDC)
	cp $(BUILD)/final.gds $(VIEWS)/rwf.gds
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  if [ $$corner = slow ]; then shared=1; sdc=$(MODEL_SOURCE_SDC); else shared=0; sdc=$(VIEWS)/rwf_model.sdc; fi; \
	  RWF_LIBS="$$libs" RWF_IN=$(BUILD)/final.odb RWF_VIEW_SDC=$$sdc RWF_VIEWS=$(VIEWS) \
	    RWF_CORNER=$$corner RWF_SHARED_VIEWS=$$shared \
	    $(call run_layout,flow/write_views.tcl) > $(VIEWS)/$$corner.log 2>&1 \
	    || { tail -n 20 $(VIEWS)/$$corner.log; exit 1; }; \
	  tail -n 1 $(VIEWS)/$$corner.log; \
	done
	for mode in func shift; do \
	  RWF_IN=$(BUILD)/final.odb RWF_MODE_SDC=constraints/rwf_$$mode.sdc RWF_SPEF=$(VIEWS)/rwf.spef \
	    RWF_OUT=$(VIEWS)/rwf_$$mode.sdc $(call run_layout,flow/write_sdc.tcl) > $(VIEWS)/sdc_$$mode.log 2>&1 \
	    || { tail -n 20 $(VIEWS)/sdc_$$mode.log; exit 1; }; \
	  tail -n 1 $(VIEWS)/sdc_$$mode.log; \
	done
	python3 scripts/views_check.py standalone --source $(MODE_SDCS) \
	  --written $(VIEWS)/rwf_func.sdc $(VIEWS)/rwf_shift.sdc $(VIEWS)/rwf_model.sdc
	python3 scripts/spare_map.py --def $(BUILD)/final.def --out $(VIEWS)/rwf_spares.csv \
	  $(if $(wildcard $(BUILD)/reports/eco_spares.csv),--used $(BUILD)/reports/eco_spares.csv)

# Read-back of the hand-off views
# The model is timed in a wrapper and the netlist flat with its SPEF, at each corner and from the same
# ports. Flat timing credits the clock path that a port's register shares with the reference register,
# which a model cannot represent (10.0 ps at SS on A0's outputs, 42.2 ps on the grade's spill outputs),
# so each port's model slack is compared with its flat slack less that credit, which the flat report
# gives. Setup must then agree within VIEW_TOLERANCE (ps) at every corner. Hold slack is compared at
# FF, where hold is tightest, and must agree within VIEW_HOLD_TOLERANCE (ps), since a model looser than
# flat by more would hide a hold miss at the core's level.
READBACK := $(BUILD)/readback
VIEW_CORNERS := slow typical fast
VIEW_INPUTS := dec_valid dec_src_name[0] cmt_release wb_valid[0] sf_rdata_valid
VIEW_OUTPUTS := dec_ready opd_data[0] sf_wdata_valid sf_cmd_ready opd_valid[0]
VIEW_TOLERANCE := 15
VIEW_HOLD_CORNER := fast
VIEW_HOLD_TOLERANCE := 5
VIEW_CHECK := python3 scripts/views_check.py
GDS_CHECK := $(or $(PYTHON_EXE),python3) scripts/views_check.py
.PHONY: views-check views-check-bad
views-check: THREADS := $(CHECK_THREADS)
views-check: macro-views
	@rm -rf $(READBACK) && mkdir -p $(READBACK) $(VIEWS)
	@report=$(VIEWS)/readback.txt; status=0; \
	step() { echo "views-check: $$1"; shift; "$$@" >> $$report 2>&1 || status=1; }; \
	echo "views-check: $(VIEWS), commit $$(git rev-parse --short HEAD)" > $$report; \
	for file in rwf.gds rwf.lef rwf.v rwf.spef rwf_func.sdc rwf_shift.sdc rwf_model.sdc rwf_spares.csv \
	  $(foreach corner,$(VIEW_CORNERS),rwf_$(corner).lib); do \
	  test -s $(VIEWS)/$$file || { echo "views-check: FAIL $(VIEWS)/$$file is missing" | tee -a $$report; status=1; }; \
	done; \
	step "hand-off SDCs" $(VIEW_CHECK) standalone --source $(MODE_SDCS) \
	  --written $(VIEWS)/rwf_func.sdc $(VIEWS)/rwf_shift.sdc $(VIEWS)/rwf_model.sdc; \
	step "wrapper" $(VIEW_CHECK) wrapper --netlist $(VIEWS)/rwf.v --out $(READBACK)/rwf_wrapper.v; \
	for corner in $(VIEW_CORNERS); do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; typical) libs="$(TYPICAL_LIBS)";; fast) libs="$(FAST_LIBS)";; esac; \
	  cells=$$(echo $$libs | tr ' ' '\n' | grep -v fakeregfile_64x64 | tr '\n' ' '); \
	  hold=$$([ $$corner = $(VIEW_HOLD_CORNER) ] && echo 1 || echo 0); \
	  echo "views-check: flat $$corner"; \
	  RWF_LIBS="$$cells $(MACRO_VIEW)" RWF_NETLIST=$(VIEWS)/rwf.v RWF_SPEF=$(VIEWS)/rwf.spef \
	    RWF_CHECK_SDC=$(VIEWS)/rwf_func.sdc RWF_INPUTS="$(VIEW_INPUTS)" RWF_OUTPUTS="$(VIEW_OUTPUTS)" RWF_HOLD=$$hold \
	    $(call run_layout,scripts/views_flat.tcl) > $(READBACK)/flat_$$corner.log 2>&1 || status=1; \
	  grep "^flat:" $(READBACK)/flat_$$corner.log | sed "s/^/$$corner /" >> $$report; \
	  step "wrapper SDC $$corner" $(VIEW_CHECK) wrapper-sdc --sdc $(VIEWS)/rwf_func.sdc \
	    --flat $(READBACK)/flat_$$corner.log --out $(READBACK)/wrapper_$$corner.sdc; \
	  echo "views-check: model $$corner"; \
	  RWF_LIBS="$$libs" RWF_BLOCK_LEF=$(VIEWS)/rwf.lef RWF_MODEL=$(VIEWS)/rwf_$$corner.lib \
	    RWF_WRAPPER=$(READBACK)/rwf_wrapper.v RWF_CHECK_SDC=$(READBACK)/wrapper_$$corner.sdc \
	    RWF_INPUTS="$(VIEW_INPUTS)" RWF_OUTPUTS="$(VIEW_OUTPUTS)" RWF_HOLD=$$hold \
	    $(call run_layout,scripts/views_model.tcl) > $(READBACK)/model_$$corner.log 2>&1 || status=1; \
	  grep "^model:" $(READBACK)/model_$$corner.log | sed "s/^/$$corner /" >> $$report; \
	done; \
	step "model against flat" $(VIEW_CHECK) judge --corners $(VIEW_CORNERS) \
	  --model $(foreach corner,$(VIEW_CORNERS),$(READBACK)/model_$(corner).log) \
	  --flat $(foreach corner,$(VIEW_CORNERS),$(READBACK)/flat_$(corner).log) \
	  --ports $(VIEW_INPUTS) $(VIEW_OUTPUTS) --tolerance $(VIEW_TOLERANCE) \
	  --hold-corner $(VIEW_HOLD_CORNER) --hold-tolerance $(VIEW_HOLD_TOLERANCE); \
	step "Liberty by corner" $(VIEW_CHECK) liberty --slow $(VIEWS)/rwf_slow.lib --typical $(VIEWS)/rwf_typical.lib \
	  --fast $(VIEWS)/rwf_fast.lib; \
	step "GDS" $(GDS_CHECK) gds --gds $(VIEWS)/rwf.gds --lef $(VIEWS)/rwf.lef --allow-empty fakeregfile_64x64; \
	step "spare map" $(VIEW_CHECK) spares --map $(VIEWS)/rwf_spares.csv --netlist $(VIEWS)/rwf.v --lef $(VIEWS)/rwf.lef; \
	if [ $$status = 0 ]; then echo "views-check: PASS" >> $$report; else echo "views-check: FAIL" >> $$report; fi; \
	cat $$report; exit $$status

# The bad fast model keeps the setup figures of A0's good one and takes its hold figures from a fast
# view written with the SS libraries loaded as well, so only hold can fail it. The flat reports of
# views_bad predate the credit lines and give every credit as 0.
views-check-bad:
	@echo "views-check on tests/cases/views_bad and on a source SDC: each part must fail"
	@if $(VIEW_CHECK) standalone --source $(MODE_SDCS) --written constraints/rwf_func.sdc; \
	then echo "the check passed an SDC that sources sdc.tcl"; exit 1; \
	else echo "the check failed on the SDC that sources sdc.tcl, as it must"; fi
	@if $(VIEW_CHECK) liberty --slow tests/cases/views_bad/rwf_slow.lib --typical tests/cases/views_bad/rwf_typical.lib \
	  --fast tests/cases/views_bad/rwf_fast.lib; \
	then echo "the check passed a fast view with slow delays"; exit 1; \
	else echo "the check failed on the fast view with slow delays, as it must"; fi
	@if $(VIEW_CHECK) judge --corners slow --model tests/cases/views_bad/model_slow.log \
	  --flat tests/cases/views_bad/flat_slow.log --ports $(VIEW_INPUTS) $(VIEW_OUTPUTS) --tolerance $(VIEW_TOLERANCE); \
	then echo "the check passed a model that disagrees with flat timing"; exit 1; \
	else echo "the check failed on the model that disagrees with flat timing, as it must"; fi
	@if $(VIEW_CHECK) judge --corners fast --model tests/cases/views_bad/model_fast.log \
	  --flat tests/cases/views_bad/flat_fast.log --ports $(VIEW_INPUTS) $(VIEW_OUTPUTS) --tolerance $(VIEW_TOLERANCE) \
	  --hold-corner fast --hold-tolerance $(VIEW_HOLD_TOLERANCE); \
	then echo "the check passed a fast model whose hold disagrees with flat timing"; exit 1; \
	else echo "the check failed on the fast model whose hold disagrees with flat timing, as it must"; fi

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

# Equivalence of a layout's netlist with the RTL, by default the last netlist of the CI flow
EQUIVALENCE_ODB ?= $(BUILD)/global_place.odb
equivalence:
	RWF_IN=$(EQUIVALENCE_ODB) RWF_OUT=$(BUILD)/equivalence_net.v $(call run_layout,flow/export_netlist.tcl)
	$(call run_equivalence,$(abspath $(BUILD))/equivalence,$(abspath $(BUILD))/equivalence_net.v)

SIGNOFF_CONFIG ?= signoff/rwf.toml
early:
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_DEF)

# Floorplan and scan targets
CHECK_FLOORPLAN = openroad -no_init -no_splash -exit scripts/check_floorplan.tcl
check-floorplan:
	RWF_LEFS="$(LEFS)" RWF_FLOORPLAN_DEF=$(BUILD)/floorplan.def RWF_PLACED_DEF=$(CHECK_DEF) \
	  RWF_CONFIG="$(FLOW_CONFIGS)" $(CHECK_FLOORPLAN)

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
	  $(B0_RUNS) $(B0_DESIGN_FLAGS) --out $(B0_BUILD)/design.json

# The bad patch was made against A0's rwf_apb.sv, on a line that 02 rewrites
b0-sources-bad:
	@echo "b0-sources with tests/cases/b0_patch_bad: the patch must be refused"
	@if $(MAKE) --no-print-directory run-b0-sources B0_BUILD=build/checks/b0_patch_bad \
	  B0_PATCHES="$(B0_PATCHES) tests/cases/b0_patch_bad/03-stale.patch"; \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi

# Ready outputs at the clk reset, before and after change 3
# The run test=reset_ready of change 3's testbench must pass on B0's sources and fail on B0's RTL
# before that change, which the run takes at that RTL's reset timing (+reset_edges=2).
B0_READY = $(abspath $(B0_BUILD))/checks/reset_ready
B0_BEFORE_READY = $(B0_READY)/before/src
.PHONY: b0-ready-test
b0-ready-test: b0-sources
	rm -rf $(B0_READY) && mkdir -p $(B0_READY)
	@$(MAKE) --no-print-directory run-b0-sources B0_BUILD=$(B0_READY)/before B0_PATCHES="$(filter-out eco/03-%,$(B0_PATCHES))"
	printf '%s\n' $(abspath $(addprefix $(B0_SOURCES)/,$(RTL_MODELS)) $(B0_RTL_FILES) $(B0_SOURCES)/tb/rwf_model_pkg.sv \
	  $(B0_SOURCES)/tb/rwf_tb.sv) > $(B0_READY)/after.f
	{ printf '%s\n' $(abspath $(addprefix $(B0_SOURCES)/,$(RTL_MODELS))); ls $(B0_BEFORE_READY)/rtl/*_pkg.sv; \
	  ls $(B0_BEFORE_READY)/rtl/*.sv | grep -v _pkg.sv; \
	  printf '%s\n' $(abspath $(B0_SOURCES)/tb/rwf_model_pkg.sv $(B0_SOURCES)/tb/rwf_tb.sv); } > $(B0_READY)/before.f
	@echo "b0-ready-test: test=reset_ready on B0's RTL"
	$(call run_sim,rwf_tb,$(B0_READY)/after.f,$(B0_READY)/after.log,+test=reset_ready)
	@grep -E "^reached: .* offered at the first edge" $(B0_READY)/after.log
	@grep -q "^BENCH PASS" $(B0_READY)/after.log || { echo "b0-ready-test: the run fails on B0's RTL"; exit 1; }
	@echo "b0-ready-test: test=reset_ready on B0's RTL before change 3"
	$(call run_sim,rwf_tb,$(B0_READY)/before.f,$(B0_READY)/before.log,+test=reset_ready +reset_edges=2)
	@grep -q "^BENCH FAIL" $(B0_READY)/before.log || { echo "b0-ready-test: the run passes the RTL before change 3"; exit 1; }
	@grep -m 1 "ready high at an edge at which the clk reset acts" $(B0_READY)/before.log \
	  || { echo "b0-ready-test: the RTL before change 3 fails for another reason"; exit 1; }
	@echo "b0-ready-test: test=reset_ready passes on B0's RTL and fails on the RTL before change 3"

# 1 GHz grade
# The grade is B0's function with the RTL changes of grade/ on top, laid out afresh at 1.000 ns in A0's
# core and with A0's pins, which A0's global placement fixes. Its stages run in their own build folder
# with their own flow settings.
G1_BUILD ?= build/g1
G1_PATCHES ?= $(sort $(wildcard grade/*.patch))
G1_PERIOD_PS := 1000
G1_SOURCES = $(G1_BUILD)/src
G1_RTL = $(sort $(wildcard $(G1_SOURCES)/rtl/*.sv))
G1_RTL_FILES = $(filter %_pkg.sv,$(G1_RTL)) $(filter-out %_pkg.sv,$(G1_RTL))
G1_SETTINGS = BUILD=$(G1_BUILD) RTL_FILES="$(G1_RTL_FILES)" DESIGN_JSON=$(G1_BUILD)/design.json \
  RWF_CLK_PERIOD=$(G1_PERIOD_PS) FLOW_CONFIG=flow/config_1ghz.mk FLOW_CONFIGS="flow/config.mk flow/config_1ghz.mk" \
  PIN_SCRIPTS="flow/global_place_pins.tcl flow/pins_from_def.tcl $(BUILD)/global_place.def" \
  RWF_PIN_DEF=$(abspath $(BUILD))/global_place.def SIGNOFF_CONFIG=signoff/rwf_1ghz.toml \
  POWER_TEST_VCD=$(G1_BUILD)/power_test/workload.vcd
.PHONY: g1-sources g1-synth g1-global-place g1-place g1-cts g1-global-route g1-final g1-groups g1-power-test

g1-sources:
	@$(STAGE) g1-sources $(G1_BUILD)/src.stamp "$(B0_INPUTS) $(G1_PATCHES)" "$(G1_BUILD)/design.json" \
	  $(MAKE) --no-print-directory run-b0-sources B0_BUILD=$(G1_BUILD) B0_PATCHES="$(B0_PATCHES) $(G1_PATCHES)" \
	  B0_DESIGN_FLAGS="--clock clk=$(G1_PERIOD_PS)e-3"

g1-synth: g1-sources
	@$(MAKE) --no-print-directory synth $(G1_SETTINGS)

g1-global-place g1-place g1-cts g1-global-route g1-final: g1-%: g1-sources global-place g1-power-test
	@$(MAKE) --no-print-directory $* $(G1_SETTINGS)

# The grade's workload at its ports, simulated on its RTL
g1-power-test: g1-sources
	@$(MAKE) --no-print-directory power-test-vcd $(G1_SETTINGS)

g1-groups:
	@$(MAKE) --no-print-directory groups $(G1_SETTINGS)

# Flow checks of the grade, as CI runs them for A0
.PHONY: g1-ci-flow g1-early g1-check-floorplan g1-function
g1-ci-flow: g1-sources global-place g1-power-test
	@$(MAKE) --no-print-directory ci-flow $(G1_SETTINGS)

g1-early: g1-global-place
	@$(MAKE) --no-print-directory macro-views early $(G1_SETTINGS)

g1-check-floorplan: g1-global-place
	@$(MAKE) --no-print-directory check-floorplan $(G1_SETTINGS)

# Own checks, worst paths, equivalence and hand-off views of the grade's final layout
.PHONY: g1-checks g1-paths g1-equivalence g1-views g1-views-check g1-tree-count
g1-checks: g1-final
	@$(MAKE) --no-print-directory checks $(G1_SETTINGS)

g1-paths: g1-final
	@$(MAKE) --no-print-directory paths $(G1_SETTINGS)

g1-equivalence: g1-final
	@$(MAKE) --no-print-directory equivalence $(G1_SETTINGS) EQUIVALENCE_ODB=$(G1_BUILD)/final.odb

g1-views: g1-final
	@$(MAKE) --no-print-directory write-views $(G1_SETTINGS)

g1-views-check: g1-views
	@$(MAKE) --no-print-directory views-check $(G1_SETTINGS)

# The layouts as released
# A build of either stepping must give release 1.3's final DEF byte for byte (A0's is that of
# release 1.0.1), and a build of the grade that of its latest release.
RELEASE_CHECKSUMS ?= runs/release-1.3.sha256 runs/release-grade.sha256
.PHONY: release-layouts release-layouts-bad
release-layouts:
	@echo "release-layouts: the final DEF of A0, B0 and the grade against $(RELEASE_CHECKSUMS)"
	@status=0; for list in $(RELEASE_CHECKSUMS); do sha256sum --check --strict $$list || status=1; done; exit $$status

# Each list of the check gets a bad input: a DEF whose listed checksum differs by one digit
release-layouts-bad:
	@for list in release grade; do \
	  echo "release-layouts with tests/cases/release_layouts_bad/$$list.sha256: the check must fail"; \
	  if $(MAKE) --no-print-directory release-layouts RELEASE_CHECKSUMS=tests/cases/release_layouts_bad/$$list.sha256; \
	  then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi; \
	done

g1-tree-count: g1-final
	@$(MAKE) --no-print-directory tree-count $(G1_SETTINGS)
