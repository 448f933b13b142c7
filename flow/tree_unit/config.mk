# Tree unit flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk
UNIT_DIR := $(FLOW_ROOT)/tree_unit

export DESIGN_NAME = tree_unit
export DESIGN_NICKNAME = tree_unit
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c \
  "import json; print(' '.join(json.load(open('$(PROJECT_ROOT)/designs/tree_unit.json'))['files']))"))
export SDC_FILE = $(PROJECT_ROOT)/constraints/tree_unit.sdc

# The clock tree hook reads the SDC again, when SDC_FILE is no longer set.
export FLOW_SDC = $(SDC_FILE)

# synthesis
# Keep the walker modules, so that the floorplan can find each walker's cells.
export SYNTH_HIERARCHICAL = 1

# floorplan
export FLOORPLAN_UTILIZATION = 53
export PRE_FLOORPLAN_TCL = $(UNIT_DIR)/outline.tcl
export FOOTPRINT_TCL = $(UNIT_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(SCAN_FLOP_SWAP)
export MACRO_PLACEMENT_TCL = $(UNIT_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(UNIT_DIR)/walker_regions.tcl
export MAX_ROUTING_LAYER = M6
export PDN_TCL = $(UNIT_DIR)/pdn.tcl

# scan: four chains on core_clk
export SCAN_CHAINS = core_clk:0 core_clk:1 core_clk:2 core_clk:3

# placement
# The target density follows the netlist (about 0.33 now), so that cells fill
# the walker channels instead of packing next to the pins.
export PLACE_DENSITY_LB_ADDON = 0.2
export POST_GLOBAL_PLACE_TCL = $(UNIT_DIR)/post_global_place.tcl
export PIN_BUFFER_SKIP = core_clk
export PRE_RESIZE_TCL = $(UNIT_DIR)/release_regions.tcl
