# KEENER-RFC top level

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(TOP_FLOW_DIR)/../common.mk

export DESIGN_NAME = keener_rfc
export DESIGN_NICKNAME = keener_rfc

# sources
# The tree unit is a hardened block here: its RTL stays out, and its Liberty
# view stands in for it in synthesis.
TREE_UNIT_SOURCES = $(wildcard $(addprefix $(PROJECT_ROOT)/rtl/,tree_unit.sv walker*.sv node_*.sv window_*.sv tree_*.sv))
export VERILOG_FILES = $(filter-out $(TREE_UNIT_SOURCES),$(wildcard $(PROJECT_ROOT)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/keener_rfc.sdc
export FLOW_SDC = $(SDC_FILE)
export SYNTH_BLACKBOXES = tree_unit

# Keep every register out of the memories' read ports. Merged into them, the
# FIFOs' read pointers and the fetcher's beat count had no partner in
# sign-off's comparison with the RTL.
export SYNTH_ARGS = -noabc -nordff

# tree unit views
TREE_VIEWS_DIR ?= $(PROJECT_ROOT)/build/tree_unit/results/asap7/tree_unit/eco
export TREE_UNIT_LEF = $(TREE_VIEWS_DIR)/tree_unit.lef
export ADDITIONAL_LEFS += $(TREE_UNIT_LEF)
export ADDITIONAL_LIBS += $(TREE_VIEWS_DIR)/tree_unit_slow.lib
export SLOW_LIB_FILES += $(TREE_VIEWS_DIR)/tree_unit_slow.lib
export FAST_LIB_FILES += $(TREE_VIEWS_DIR)/tree_unit_fast.lib
export ADDITIONAL_GDS += $(TREE_VIEWS_DIR)/6_final.gds

# floorplan
# The die is two columns of two tree units around a spine of top logic. Its
# size follows the tree unit's LEF: two unit widths and the spine across, two
# unit heights and the channel up, rounded down to whole sites and rows. The
# core is the whole die, so that the units sit in the corners and the spine
# rows run from edge to edge.
export SPINE_WIDTH = 75.006
export UNIT_CHANNEL = 11.88
TREE_UNIT_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TREE_UNIT_LEF) 2>/dev/null)
DIE_WIDTH := $(shell echo $(TREE_UNIT_SIZE) | awk '{printf "%.3f", int((2 * $$1 + $(SPINE_WIDTH)) / 0.054 + 1e-6) * 0.054}')
DIE_HEIGHT := $(shell echo $(TREE_UNIT_SIZE) | awk '{printf "%.3f", int((2 * $$2 + $(UNIT_CHANNEL)) / 0.27 + 1e-6) * 0.27}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macro_place.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/post_floorplan.tcl
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/layer_rc.tcl

# routing layers
# M7 is the top signal layer, less the bands that the chip reserves.
export MAX_ROUTING_LAYER = M7
export M7_BAND_PERIOD = 48
export M7_BAND_TRACKS = 16

# power grid
export BUMP_PLAN = $(TOP_FLOW_DIR)/bump_plan.py
export BUMP_SOURCES = $(PROJECT_ROOT)/signoff/keener_rfc.sources.toml
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/post_pdn.tcl

# pins
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/io_pins.tcl
export PLACE_PINS_ARGS = -min_distance 2 -min_distance_in_tracks

# scan: six core_clk chains and one reg_clk chain at the top
export SCAN_CHAINS = core_clk:16 core_clk:17 core_clk:18 core_clk:19 core_clk:20 core_clk:21 reg_clk:22

# placement
# The spine's rows are only about 17% full. A target density of 0.55 keeps
# each unit of logic packed near the pins it serves instead of spreading it
# over the whole spine.
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(SCAN_STITCH)
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/post_resize.tcl

# Buffer to 80% of the slew and capacitance limits. Wires from the spine to
# the units' pins come out longer after routing than estimated at placement,
# and at the full limits the fill_data net to all four units missed the
# 320 ps slew limit by 38 ps at global route.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# clock tree
# Only the staging SRAMs come off the tree builder. The tree units stay on it,
# so that it drives each unit's clock pin early by the unit's own insertion
# delay, which their Liberty gives.
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl

# Repair setup to 100 ps at the clock tree and global route. The staging
# read select drives 514 loads over the four SRAMs' read pins, and its tree
# lost 98.6 ps from placement to detailed route (top run 8), after the
# repair to 0 ps had left it alone.
export SETUP_SLACK_MARGIN = 100
