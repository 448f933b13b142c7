# KEENER-RFC top level, 900 MHz speed grade

# The 800 MHz grade's settings, with the grade's sources, constraints and
# the changes below. Each change has its reason in the plan's section on the
# speed grade.
GRADE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW_DIR)/../keener_rfc/config.mk

# sources: the patched copy that make writes, less the hardened tree unit
GRADE_SOURCE ?= $(PROJECT_ROOT)/build/grade900/source
GRADE_TREE_UNIT_SOURCES = $(wildcard $(addprefix $(GRADE_SOURCE)/rtl/,tree_unit.sv walker*.sv node_*.sv window_*.sv tree_*.sv))
export VERILOG_FILES = $(filter-out $(GRADE_TREE_UNIT_SOURCES),$(wildcard $(GRADE_SOURCE)/rtl/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/keener_rfc_900.sdc
export FLOW_SDC = $(SDC_FILE)

# floorplan: the lower staging SRAMs mirrored, read pins facing the gap
export MACRO_PLACEMENT_TCL = $(GRADE_FLOW_DIR)/macro_place.tcl

# clock tree: each staging SRAM's clock buffer one level above its leaf
export POST_CTS_TCL = $(GRADE_FLOW_DIR)/post_cts.tcl
export SRAM_CLOCK_LEVELS_UP ?= 1

# pins: release 1.0's places, from the outline-and-pins DEF of the grade's
# [frozen] check, in place of the pin placer (reason in the hook)
export FOOTPRINT_TCL = $(GRADE_FLOW_DIR)/frozen_pins.tcl
export GRADE_PIN_DEF = $(PROJECT_ROOT)/signoff/frozen/keener_rfc_outline.def
export PRE_IO_PLACEMENT_TCL = $(GRADE_FLOW_DIR)/keep_pins.tcl
