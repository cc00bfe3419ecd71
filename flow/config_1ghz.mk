# Tridymite-RWF layout settings of the 1 GHz grade

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Floorplan
# The grade drops into A0's slot of the core, so it keeps A0's core (and with the same margin, its
# die) and fixes every signal pin where A0's global placement put it, after its own first global
# placement. A0's later stages leave the pins where they are.
export RWF_CORE_SIZE = 166.968 128.520
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_pins.tcl
export RWF_PIN_DEF ?= $(PROJECT_DIR)/build/rwf/global_place.def
