# Tool commands and recipes

SYNTHESIS := gatesyn
ROUTER := laypnr
EQUIVALENCE := eqcheck
THREADS ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
VTS := LVT RVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
SLOW_LIBS := $(foreach vt,$(VTS), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeregfile_64x64.lib
FAST_LIBS := $(subst _SS_,_FF_,$(filter-out %fakeregfile_64x64.lib,$(SLOW_LIBS))) $(LIB_DIR)/fakeregfile_64x64.lib
LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# Cells kept out of synthesis and repair: the platform's congested sizes, scan flops and clock
# gates (placed by hand or by the scan swap), and every sequential cell without a scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
# After the swap, repair may size the rising-edge scan flops.
LAYOUT_DONT_USE := $(filter-out SDF*,$(DONT_USE)) SDFL*

# Synthesis
# run_synth OUT_DIR
define run_synth
	@mkdir -p $(1)
	@RWF_TOP=rwf RWF_RTL="$(RTL_FILES)" RWF_PARAMETERS="$(RTL_PARAMETERS)" \
	RWF_LIBS="$(SLOW_LIBS)" RWF_LEFS="$(LEFS)" RWF_DONT_USE="$(DONT_USE)" \
	RWF_SDC=$(CURDIR)/constraints/rwf_func.sdc RWF_THREADS=$(THREADS) RWF_OUT=$(1) \
	$(SYNTHESIS) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|self-check)" $(1)/synth.log
endef

# Layout through the stock flow, run by the router
# With POWER_TEST_VCD (the grade's workload at its ports, make power-test-vcd), the grade's hooks
# in tools/power_test*.tcl have placement and every repair price the power of that test.
FLOW_CONFIG ?= flow/config.mk
ORFS = $(if $(POWER_TEST_VCD),RWF_POWER_TEST_VCD=$(abspath $(POWER_TEST_VCD))) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(abspath $(BUILD))/orfs \
  OPENROAD_EXE=$(shell command -v $(ROUTER)) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(abspath $(BUILD))/synth/rwf.v DONT_USE_CELLS="$(LAYOUT_DONT_USE)"
ORFS_RESULTS = $(abspath $(BUILD))/orfs/results/asap7/rwf/base
ORFS_LOGS = $(abspath $(BUILD))/orfs/logs/asap7/rwf/base

# run_layout SCRIPT: a script of the router's, with the design's settings in the environment
define run_layout
	RWF_SLOW_LIBS="$(SLOW_LIBS)" RWF_LEFS="$(LEFS)" RWF_SDC=$(CURDIR)/constraints/rwf_func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) $(ROUTER) -exit -threads $(THREADS) $(1)
endef

comma := ,
space := $(subst x, ,x)
LIB_YAML = $(subst $(space),$(comma)$(space),$(strip $(patsubst %,'%',$(SLOW_LIBS))))

# Equivalence of the last netlist of the CI flow with the RTL
# EQUIVALENCE_JOB names the job template: tools/eqcheck.yaml.in from settled registers, or
# tools/eqcheck_reset.yaml.in from reset. EQUIVALENCE_STAGES names the netlist's synthesis stages.
EQUIVALENCE_JOB ?= tools/eqcheck.yaml.in
EQUIVALENCE_STAGES ?= $(abspath $(BUILD))/synth/stages
# rtl_job DIR NETLIST
define rtl_job
	rm -rf $(1) && mkdir -p $(1)/in
	@$(SYNTHESIS) ref --top rwf $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	  $(foreach pair,$(RTL_PARAMETERS),-G $(pair)) -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	  || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	cp -r $(EQUIVALENCE_STAGES) $(1)/in/stages
	sed -e "s|@LIBS@|$(LIB_YAML)|" $(EQUIVALENCE_JOB) > $(1)/job.yaml
endef

# run_equivalence DIR NETLIST
define run_equivalence
	$(call rtl_job,$(1),$(2))
	cd -P $(1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; exit $$status
endef

# The same job on a netlist that differs from the RTL must end with a difference (exit 1)
# run_equivalence_difference DIR NETLIST
define run_equivalence_difference
	$(call rtl_job,$(1),$(2))
	cd -P $(1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep -v "search is at work" eqcheck.log | tail -8; \
	  if [ $$status = 1 ]; then echo "the proof found a difference, as it must"; \
	  else echo "the proof ended with exit $$status instead of a difference"; exit 1; fi
endef

# Equivalence of two netlists, gate to gate, with no hints
# run_netlist_equivalence DIR GOLDEN CANDIDATE
define netlist_job
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/golden.v
	cp $(3) $(1)/in/net.v
	sed -e "s|@LIBS@|$(LIB_YAML)|" tools/eqcheck_netlists.yaml.in > $(1)/job.yaml
endef

define run_netlist_equivalence
	$(call netlist_job,$(1),$(2),$(3))
	cd -P $(1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -15 eqcheck.log; exit $$status
endef

# The same job on a netlist with a known fault must end with a difference (exit 1). A pass, no
# answer or a crash fails.
# run_netlist_difference DIR GOLDEN CANDIDATE
define run_netlist_difference
	$(call netlist_job,$(1),$(2),$(3))
	cd -P $(1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -8 eqcheck.log; \
	  if [ $$status = 1 ]; then echo "the proof found the difference, as it must"; \
	  else echo "the proof ended with exit $$status instead of a difference"; exit 1; fi
endef
