# Own checks that the sign-off command does not make

CHECKS ?= $(BUILD)/checks
DESIGN_JSON ?= design.json
CHECK_THREADS := 4

# Latest layout with stitched chains, and the chain list that belongs to it
LAYOUT_STAGES := final routed global_route cts placed
LAYOUT_DB ?= $(firstword $(foreach stage,$(LAYOUT_STAGES),$(wildcard $(BUILD)/$(stage).odb)))
SCAN_CHAIN_LIST ?= $(if $(filter %/placed.odb,$(LAYOUT_DB)),$(BUILD)/scan_chains.txt,$(BUILD)/scan_chains_cts.txt)
LAYOUT_SPEF ?= $(if $(filter %/final.odb,$(LAYOUT_DB)),$(wildcard $(BUILD)/final.spef))
LAYOUT := $(CHECKS)/layout

KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
CELL_MODELS := $(CHECKS)/cells
MACRO_MODELS := models/fakeregfile_64x64.sv
RTL_MODELS := models/ICGx1_ASAP7_75t_R.v $(MACRO_MODELS)

.PHONY: check-layout check-cells

# Copy the layout, so that a flow run beside the checks changes nothing under them
check-layout: THREADS := $(CHECK_THREADS)
check-layout:
	@test -f "$(LAYOUT_DB)" || { echo "check-layout: no layout database in $(BUILD)"; exit 1; }
	@test -f "$(SCAN_CHAIN_LIST)" || { echo "check-layout: no chain list $(SCAN_CHAIN_LIST)"; exit 1; }
	@rm -rf $(LAYOUT) && mkdir -p $(LAYOUT)
	@cp $(LAYOUT_DB) $(LAYOUT)/source$(suffix $(LAYOUT_DB))
	@cp $(SCAN_CHAIN_LIST) $(LAYOUT)/scan_chains.txt
	@$(if $(LAYOUT_SPEF),cp $(LAYOUT_SPEF) $(LAYOUT)/layout.spef,true)
	@RWF_IN=$(LAYOUT)/source$(suffix $(LAYOUT_DB)) RWF_NETLIST=$(LAYOUT)/netlist.v RWF_DEF=$(LAYOUT)/layout.def \
	  $(call run_layout,scripts/write_layout.tcl) > $(LAYOUT)/write.log 2>&1 \
	  || { tail -n 20 $(LAYOUT)/write.log; exit 1; }
	@echo "$(LAYOUT_DB) ($$(sha256sum < $(LAYOUT_DB) | cut -c1-12)), chains $(SCAN_CHAIN_LIST)," \
	  "$(if $(LAYOUT_SPEF),SPEF $(LAYOUT_SPEF),no SPEF), commit $$(git rev-parse --short HEAD)" > $(LAYOUT)/source.txt
	@echo "check-layout: $$(cat $(LAYOUT)/source.txt)"

# Give every flavor of the kit's cells a simulation model, since the kit ships RVT models only
check-cells:
	@test -n "$(KIT_CELL_MODELS)" || { echo "check-cells: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(CELL_MODELS)
	@for file in $(KIT_CELL_MODELS); do \
	  for flavor in R L SL; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $$file > $(CELL_MODELS)/$$(basename $$file .v)_$$flavor.v; \
	  done; \
	done

# Scan shift through every chain
.PHONY: scan-shift scan-shift-run scan-shift-bad
SCAN_NETLIST ?= $(LAYOUT)/netlist.v
SCAN_CHAINS ?= $(LAYOUT)/scan_chains.txt
SCAN_DIR ?= $(CHECKS)/scan_shift
scan-shift: check-layout check-cells
	@$(MAKE) --no-print-directory scan-shift-run

scan-shift-run:
	python3 scripts/scan_shift.py prepare --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) --cells $(CELL_MODELS) \
	  --models $(MACRO_MODELS) --out $(SCAN_DIR)
	$(call run_sim,scan_bench,$(SCAN_DIR)/files.f,$(SCAN_DIR)/simulation.log)
	python3 scripts/scan_shift.py judge --out $(SCAN_DIR) --log $(SCAN_DIR)/simulation.log

scan-shift-bad: check-cells
	@echo "scan-shift on tests/cases/scan_shift_bad: the check must fail"
	@if $(MAKE) --no-print-directory scan-shift-run SCAN_NETLIST=tests/cases/scan_shift_bad/netlist.v \
	  SCAN_CHAINS=tests/cases/scan_shift_bad/scan_chains.txt SCAN_DIR=$(CHECKS)/scan_shift_bad; \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi

# Four-state reset check, on the netlist and on the RTL
.PHONY: xcheck xcheck-run xcheck-bad
XCHECK_REPLACE ?=
xcheck: check-layout check-cells
	python3 scripts/xcheck.py prepare --netlist $(LAYOUT)/netlist.v --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --out $(CHECKS)/xcheck/netlist
	$(call run_sim,xcheck_bench,$(CHECKS)/xcheck/netlist/files.f,$(CHECKS)/xcheck/netlist/simulation.log)
	python3 scripts/xcheck.py judge --log $(CHECKS)/xcheck/netlist/simulation.log
	@$(MAKE) --no-print-directory xcheck-run XCHECK_DIR=$(CHECKS)/xcheck/rtl

xcheck-run:
	python3 scripts/xcheck.py prepare --design $(DESIGN_JSON) --models $(RTL_MODELS) --out $(XCHECK_DIR) \
	  $(if $(XCHECK_REPLACE),--replace $(XCHECK_REPLACE))
	$(call run_sim,xcheck_bench,$(XCHECK_DIR)/files.f,$(XCHECK_DIR)/simulation.log)
	python3 scripts/xcheck.py judge --log $(XCHECK_DIR)/simulation.log

xcheck-bad:
	@echo "xcheck on the RTL with tests/cases/xcheck_bad/rwf_reset_sync.sv: the check must fail"
	@if $(MAKE) --no-print-directory xcheck-run XCHECK_DIR=$(CHECKS)/xcheck_bad \
	  XCHECK_REPLACE=tests/cases/xcheck_bad/rwf_reset_sync.sv; \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi

# SLVT share of the cells, in the layout and in its netlist
.PHONY: slvt slvt-bad
slvt: check-layout
	python3 scripts/slvt_share.py $(LAYOUT)/layout.def $(LAYOUT)/netlist.v

slvt-bad:
	@echo "slvt on tests/cases/slvt_bad: the check must fail"
	@if python3 scripts/slvt_share.py tests/cases/slvt_bad/design.def; \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi

# Spare-cell share and reach
.PHONY: spares spares-bad
spares: check-layout
	python3 scripts/spares.py --def $(LAYOUT)/layout.def --lefs $(LEFS) $(SPARE_USED)

spares-bad:
	@echo "spares on tests/cases/spares_bad: the check must fail"
	@if python3 scripts/spares.py --def tests/cases/spares_bad/design.def --lefs $(LEFS); \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi

# Idle standard-cell power against full load
.PHONY: idle-power idle-power-report idle-power-bad
POWER := $(CHECKS)/power
POWER_SDC ?= $(SDC)
TYPICAL_LIBS := $(subst _SS_,_TT_,$(filter-out %fakeregfile_64x64.lib,$(SLOW_LIBS))) $(LIB_DIR)/fakeregfile_64x64.lib
idle-power: check-layout check-cells
	python3 scripts/activity.py prepare --netlist $(LAYOUT)/netlist.v --cells $(CELL_MODELS) --models $(MACRO_MODELS) \
	  --design $(DESIGN_JSON) --out $(POWER)
	$(call run_sim,rwf_tb activity_dump,$(POWER)/files.f,$(POWER)/workload.log,+test=workload +activity_vcd=$(POWER)/workload.vcd)
	$(call run_sim,rwf_tb activity_dump,$(POWER)/files.f,$(POWER)/parked.log,+test=parked +activity_vcd=$(POWER)/parked.vcd)
	@$(MAKE) --no-print-directory idle-power-report POWER_DIR=$(POWER) POWER_NETLIST=$(LAYOUT)/netlist.v \
	  POWER_DEF=$(LAYOUT)/layout.def POWER_SPEF=$(if $(LAYOUT_SPEF),$(LAYOUT)/layout.spef)

# Window each run: full load while the decoder offers groups, idle between the APB accesses of the parked run
# The power tool clocks the clock pins at the SDC's period and every other pin at the bench's toggle
# rate. The bench runs clk at 1,111 ps, so a design judged at another period has its bench activity
# scaled to that period, which keeps the toggles of each cycle.
ACTIVITY_PERIOD = $(if $(RWF_CLK_PERIOD),--design-period-ps $(RWF_CLK_PERIOD))
POWER_REPORT = RWF_LIBS="$(TYPICAL_LIBS)" RWF_LEFS="$(LEFS)" RWF_DEF=$(POWER_DEF) RWF_SPEF="$(POWER_SPEF)" \
  RWF_SDC=$(POWER_SDC) RWF_LAYER_RC=$(PLATFORM_DIR)/setRC.tcl RWF_EXTRACTION_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
  RWF_SCOPE=rwf_tb/dut timeout 3600 openroad -no_init -no_splash -threads 2 -exit scripts/power.tcl
idle-power-report:
	python3 scripts/activity.py saif --vcd $(POWER_DIR)/workload.vcd --bench-log $(POWER_DIR)/workload.log \
	  --netlist $(POWER_NETLIST) --cells $(CELL_MODELS) --models $(MACRO_MODELS) --window high:dec_valid \
	  $(ACTIVITY_PERIOD) --out $(POWER_DIR)/workload.saif
	python3 scripts/activity.py saif --vcd $(POWER_DIR)/parked.vcd --bench-log $(POWER_DIR)/parked.log \
	  --netlist $(POWER_NETLIST) --cells $(CELL_MODELS) --models $(MACRO_MODELS) --window low:apb_psel \
	  $(ACTIVITY_PERIOD) --out $(POWER_DIR)/parked.saif
	@echo "idle-power: power of both windows, side by side, at 2 threads each"
	@RWF_SAIF=$(POWER_DIR)/workload.saif RWF_SPEF_OUT=$(POWER_DIR)/workload.spef $(POWER_REPORT) \
	  > $(POWER_DIR)/workload_power.txt 2>&1 & full=$$!; \
	RWF_SAIF=$(POWER_DIR)/parked.saif RWF_SPEF_OUT=$(POWER_DIR)/parked.spef $(POWER_REPORT) \
	  > $(POWER_DIR)/parked_power.txt 2>&1 & idle=$$!; \
	wait $$full; full_status=$$?; wait $$idle; idle_status=$$?; \
	for run in workload parked; do grep -E "^(power:|parasitics|Total|Macro)" $(POWER_DIR)/$${run}_power.txt | sed "s/^/$$run: /"; done; \
	if [ $$full_status -ne 0 ] || [ $$idle_status -ne 0 ]; then \
	  tail -n 5 $(POWER_DIR)/workload_power.txt $(POWER_DIR)/parked_power.txt; exit 1; fi
	python3 scripts/idle_power.py --full $(POWER_DIR)/workload_power.txt --idle $(POWER_DIR)/parked_power.txt

idle-power-bad: check-cells
	@echo "idle-power on tests/cases/idle_power_bad: the check must fail"
	@rm -rf $(CHECKS)/idle_power_bad && mkdir -p $(CHECKS)/idle_power_bad
	@cp tests/cases/idle_power_bad/*.vcd tests/cases/idle_power_bad/*.log $(CHECKS)/idle_power_bad/
	@if $(MAKE) --no-print-directory idle-power-report POWER_DIR=$(CHECKS)/idle_power_bad \
	  POWER_NETLIST=tests/cases/idle_power_bad/netlist.v POWER_DEF=tests/cases/idle_power_bad/design.def \
	  POWER_SDC=tests/cases/idle_power_bad/design.sdc POWER_SPEF=; \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi

# Power reports in which the timer read no parasitics for routed nets must fail the check
.PHONY: idle-power-unread-bad
idle-power-unread-bad:
	@echo "idle-power on tests/cases/idle_power_unread: the check must fail"
	@if python3 scripts/idle_power.py --full tests/cases/idle_power_unread/workload_power.txt \
	  --idle tests/cases/idle_power_unread/parked_power.txt; \
	then echo "the check passed a bad input"; exit 1; else echo "the check failed on the bad input, as it must"; fi

# Layer XOR of B0's frozen layers against A0
.PHONY: layer-xor layer-xor-bad
A0_GDS ?= build/rwf/final.gds
B0_GDS ?= build/b0/final.gds
LAYER_XOR_REPORT ?= build/b0/reports/layer_xor.txt
LAYER_XOR_LAYERS ?= frozen
LAYER_XOR = $(PYTHON_EXE) scripts/layer_xor.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --layers $(LAYER_XOR_LAYERS)
layer-xor:
	@test -n "$(PYTHON_EXE)" || { echo "layer-xor: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(dir $(LAYER_XOR_REPORT))
	$(LAYER_XOR) $(A0_GDS) $(B0_GDS) --report $(LAYER_XOR_REPORT)

# Call the script itself rather than make, so that only its exit code for a difference counts as the expected failure
LAYER_XOR_BAD := $(CHECKS)/layer_xor_bad
layer-xor-bad:
	@echo "layer-xor on $(A0_GDS) with one cell moved by a site (tests/cases/layer_xor_bad): the check must fail"
	@test -n "$(PYTHON_EXE)" || { echo "layer-xor: PYTHON_EXE names no Python with the klayout module"; exit 1; }
	@mkdir -p $(LAYER_XOR_BAD)
	@$(PYTHON_EXE) tests/cases/layer_xor_bad/make_bad.py $(A0_GDS) $(LAYER_XOR_BAD)/moved.gds
	@$(LAYER_XOR) $(A0_GDS) $(LAYER_XOR_BAD)/moved.gds --report $(LAYER_XOR_BAD)/layer_xor.txt; status=$$?; \
	if [ $$status -eq 0 ]; then echo "the check passed a bad input"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "the check could not run on the bad input (exit $$status)"; exit 1; \
	else echo "the check failed on the bad input, as it must"; fi

# Two builds of one layout compared record by record, header dates aside
.PHONY: gds-compare gds-compare-bad
GDS_FIRST ?= build/rwf/final.gds
GDS_SECOND ?=
gds-compare:
	@test -n "$(GDS_SECOND)" || { echo "gds-compare: name the second GDS in GDS_SECOND"; exit 1; }
	python3 scripts/gds_compare.py $(GDS_FIRST) $(GDS_SECOND)

gds-compare-bad: layer-xor-bad
	@echo "gds-compare on $(A0_GDS) with one cell moved by a site: the check must fail"
	@python3 scripts/gds_compare.py $(A0_GDS) $(LAYER_XOR_BAD)/moved.gds; status=$$?; \
	if [ $$status -eq 0 ]; then echo "the check passed a bad input"; exit 1; \
	elif [ $$status -ne 1 ]; then echo "the check could not run on the bad input (exit $$status)"; exit 1; \
	else echo "the check failed on the bad input, as it must"; fi

# Every check, and every check on its bad input
.PHONY: checks checks-bad
checks: scan-shift xcheck slvt spares idle-power
checks-bad: scan-shift-bad xcheck-bad slvt-bad spares-bad idle-power-bad idle-power-unread-bad

# This file is included ahead of the Makefile's own rules, so give the choice of default goal back
.DEFAULT_GOAL :=

# Hold between clk and pclk if one capture pulse drove both, the case that the test rules forbid
.PHONY: capture-report
capture-report: check-layout
	@RWF_IN=$(LAYOUT)/source$(suffix $(LAYOUT_DB)) RWF_FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_layout,scripts/capture_cross.tcl) > $(CHECKS)/capture.log 2>&1 \
	  || { tail -n 20 $(CHECKS)/capture.log; exit 1; }
	@grep "^capture:" $(CHECKS)/capture.log

# Port activity of the workload on the RTL, by which the layout steps of the grade price power
# (flow/config_1ghz.mk). Its stage is keyed on the RTL, the bench and the macro models.
.PHONY: power-test-vcd run-power-test-vcd
POWER_TEST := $(BUILD)/power_test
power-test-vcd: check-cells
	@$(STAGE) power-test-vcd $(POWER_TEST)/stamp \
	  "$(RTL_FILES) $(DESIGN_JSON) $$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON)) $(MACRO_MODELS) scripts/activity.py tools/sim.mk" \
	  "$(POWER_TEST)/workload.vcd" $(MAKE) --no-print-directory run-power-test-vcd

run-power-test-vcd:
	python3 scripts/activity.py prepare --cells $(CELL_MODELS) --models $(MACRO_MODELS) --design $(DESIGN_JSON) --out $(POWER_TEST)
	$(call run_sim,rwf_tb activity_dump,$(POWER_TEST)/files.f,$(POWER_TEST)/workload.log,+test=workload +activity_vcd=$(POWER_TEST)/workload.vcd)
	@grep -q "^BENCH PASS" $(POWER_TEST)/workload.log || { echo "power-test-vcd: the workload run did not pass"; exit 1; }

# Sign-off's standard-cell power split by kind in the clock network and by unit, at full load and
# parked, with the idle fraction of each lane and port
# It reads a finished sign-off run (POWER_SIGNOFF, the folder of its report) and the parked and
# workload runs of the own idle check, and recomputes sign-off's figure on sign-off's database,
# parasitics, port file and libraries first, with sign-off's own activity, which gives each cell's
# kind; the same session with the idle check's parked window gives the parked figures.
.PHONY: power-breakdown
POWER_SIGNOFF ?= build/signoff/rwf
BREAKDOWN := $(CHECKS)/breakdown
POWER_SPLIT = RWF_LIBS="$$(sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(POWER_SIGNOFF)/power/power.tcl | tr -d '"')" \
  RWF_PF_UNITS=1 RWF_DB=$(POWER_SIGNOFF)/layout/final.odb RWF_SPEF=$(POWER_SIGNOFF)/parasitics/TT.spef \
  RWF_SDC=$(POWER_SIGNOFF)/power/ports.sdc RWF_SCOPE=rwf_tb/dut timeout 3600 openroad -no_init -no_splash -threads 2 \
  -exit scripts/power_split.tcl
BREAKDOWN_ARGS = --kinds $(BREAKDOWN)/full.instances.tsv --netlist $(LAYOUT)/netlist.v --cells $(CELL_MODELS)/*.v $(MACRO_MODELS)
power-breakdown:
	@for file in power/instances.tsv power/power.tcl power/ports.sdc activity/activity.tcl layout/final.odb parasitics/TT.spef; do \
	  test -f $(POWER_SIGNOFF)/$$file || { echo "power-breakdown: no $(POWER_SIGNOFF)/$$file"; exit 1; }; done
	@for file in parked.saif workload.vcd parked.vcd; do \
	  test -f $(POWER)/$$file || { echo "power-breakdown: no $(POWER)/$$file, run the idle-power check first"; exit 1; }; done
	@rm -rf $(BREAKDOWN) && mkdir -p $(BREAKDOWN)
	@RWF_ACTIVITY=$(POWER_SIGNOFF)/activity/activity.tcl RWF_OUT=$(BREAKDOWN)/full $(POWER_SPLIT) > $(BREAKDOWN)/full.log 2>&1 & full=$$!; \
	RWF_SAIF=$(POWER)/parked.saif RWF_OUT=$(BREAKDOWN)/parked $(POWER_SPLIT) > $(BREAKDOWN)/parked.log 2>&1 & idle=$$!; \
	wait $$full || { tail -n 5 $(BREAKDOWN)/full.log; exit 1; }; wait $$idle || { tail -n 5 $(BREAKDOWN)/parked.log; exit 1; }
	python3 scripts/power_breakdown.py --power $(POWER_SIGNOFF)/power/instances.tsv $(BREAKDOWN_ARGS) \
	  --activity $(POWER_SIGNOFF)/activity/activity.tcl --label "sign-off's figure, workload" | tee $(BREAKDOWN)/full.txt
	python3 scripts/power_breakdown.py --power $(BREAKDOWN)/full.instances.tsv $(BREAKDOWN_ARGS) --top 0 \
	  --label "sign-off's setup recomputed with its own activity" > $(BREAKDOWN)/check.txt
	@head -n 1 $(BREAKDOWN)/check.txt
	python3 scripts/power_breakdown.py --power $(BREAKDOWN)/parked.instances.tsv $(BREAKDOWN_ARGS) \
	  --label "sign-off's setup, parked window of the idle check" | tee $(BREAKDOWN)/parked.txt
	python3 scripts/idle_fractions.py --vcd $(POWER)/workload.vcd | tee $(BREAKDOWN)/fractions.txt
	python3 scripts/idle_fractions.py --vcd $(POWER)/workload.vcd --window high:dec_valid | tee -a $(BREAKDOWN)/fractions.txt

# Sign-off's power figure against the idle check's full load, one cause at a time
.PHONY: power-compare
power-compare:
	TYPICAL_LIBS="$(TYPICAL_LIBS)" LEFS="$(LEFS)" PLATFORM_DIR=$(PLATFORM_DIR) SDC=$(SDC) \
	  scripts/power_compare.sh $(POWER_SIGNOFF) $(CHECKS) $(CHECKS)/compare
