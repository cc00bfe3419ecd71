# Tridymite-RWF layout settings of the 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The grade drops into A0's slot of the core, so it keeps A0's core (and with the same margin, its
# die) and takes every signal pin from A0's final DEF after the first global placement.
export RWF_CORE_SIZE = 166.968 128.520
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_pins.tcl
export RWF_PIN_DEF ?= $(PROJECT_DIR)/build/rwf/final.def
