# Simulation recipes for the project's own checks

SIMULATOR := poppy
SIM_THREADS ?= 4
SIM_TIMEOUT ?= 1800

# run_sim TOPS FILE_LIST LOG PLUSARGS: four-state run from X, without specify blocks, into LOG
# The simulator exits non-zero on its own errors only, so the caller judges LOG.
define run_sim
	timeout $(SIM_TIMEOUT) $(SIMULATOR) sim -nospecify --threads $(SIM_THREADS) --timescale 1ns/1ps \
	  $(foreach top,$(1),--top $(top)) -f $(2) $(4) > $(3) 2>&1 \
	  || { tail -n 20 $(3); echo "simulation failed or timed out, log in $(3)"; exit 1; }
endef
