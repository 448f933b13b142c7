# KEENER-RFC build

NUM_CORES ?= 4
PYTHON ?= python3
OPENROAD ?= openroad
FLOW_HOME ?= /opt/orfs/flow
export NUM_CORES FLOW_HOME

ROOT := $(CURDIR)
ORFS_MAKEFILE = $(FLOW_HOME)/Makefile

# The platform sets DONT_USE_CELLS itself, so the list is given on the command
# line. DFFHQx4 has no scan twin, and SDF* and ICG* come in by script and RTL.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# tree unit
TREE_UNIT_RTL ?= $(addprefix $(ROOT)/,$(shell $(PYTHON) -c \
  "import json; print(' '.join(json.load(open('designs/tree_unit.json'))['files']))"))
TREE_UNIT_WORK = $(ROOT)/build/tree_unit
TREE_UNIT_RESULTS = $(TREE_UNIT_WORK)/results/asap7/tree_unit/base
TREE_UNIT_ORFS = $(MAKE) -j1 --no-print-directory -f $(ORFS_MAKEFILE) \
  DESIGN_CONFIG=$(ROOT)/flow/tree_unit/config.mk WORK_HOME=$(TREE_UNIT_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE_CELLS)' \
  VERILOG_FILES='$(TREE_UNIT_RTL)'

# Each stage depends on a stamp of its own inputs' content, so that a stage
# starts again from the results of the stage before it when those inputs
# change, and not when a fresh checkout gives them new dates.
FLOW_SETTINGS = flow/common.mk flow/tree_unit/config.mk flow/scripts/layer_rc.tcl
SYNTH_INPUTS = designs/tree_unit.json $(TREE_UNIT_RTL) constraints/tree_unit.sdc $(FLOW_SETTINGS)
FLOORPLAN_INPUTS = flow/tree_unit/outline.tcl flow/tree_unit/pins.tcl \
  flow/tree_unit/macros.tcl flow/tree_unit/walker_regions.tcl flow/tree_unit/pdn.tcl flow/scripts/scan_swap.tcl
PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/tree_unit/release_regions.tcl \
  flow/tree_unit/post_global_place.tcl flow/tree_unit/pin_buffers.tcl
CTS_INPUTS = flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
TREE_UNIT_STAMPS = $(TREE_UNIT_WORK)/stamps

# Rewrite a stamp only when the hash of its inputs differs
define update_stamp
	@mkdir -p $(dir $@)
	@cd $(ROOT) && sha256sum $(patsubst $(ROOT)/%,%,$(1)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

$(TREE_UNIT_STAMPS)/synth: FORCE
	$(call update_stamp,$(SYNTH_INPUTS))
$(TREE_UNIT_STAMPS)/floorplan: FORCE
	$(call update_stamp,$(FLOORPLAN_INPUTS))
$(TREE_UNIT_STAMPS)/place: FORCE
	$(call update_stamp,$(PLACE_INPUTS))
$(TREE_UNIT_STAMPS)/cts: FORCE
	$(call update_stamp,$(CTS_INPUTS))

$(TREE_UNIT_RESULTS)/1_synth.odb: $(TREE_UNIT_STAMPS)/synth
	$(TREE_UNIT_ORFS) clean_synth
	$(TREE_UNIT_ORFS) synth

$(TREE_UNIT_RESULTS)/2_floorplan.odb: $(TREE_UNIT_RESULTS)/1_synth.odb $(TREE_UNIT_STAMPS)/floorplan
	$(TREE_UNIT_ORFS) do-floorplan

$(TREE_UNIT_RESULTS)/3_3_place_gp.odb: $(TREE_UNIT_RESULTS)/2_floorplan.odb $(TREE_UNIT_STAMPS)/place
	$(TREE_UNIT_ORFS) do-3_1_place_gp_skip_io
	$(TREE_UNIT_ORFS) do-3_2_place_iop
	$(TREE_UNIT_ORFS) do-3_3_place_gp

$(TREE_UNIT_RESULTS)/3_place.odb: $(TREE_UNIT_RESULTS)/3_3_place_gp.odb
	$(TREE_UNIT_ORFS) do-3_4_place_resized
	$(TREE_UNIT_ORFS) do-3_5_place_dp
	$(TREE_UNIT_ORFS) do-3_place
	$(TREE_UNIT_ORFS) do-3_place.sdc

$(TREE_UNIT_RESULTS)/4_cts.odb: $(TREE_UNIT_RESULTS)/3_place.odb $(TREE_UNIT_STAMPS)/cts
	$(TREE_UNIT_ORFS) do-cts

$(TREE_UNIT_RESULTS)/5_route.odb: $(TREE_UNIT_RESULTS)/4_cts.odb
	$(TREE_UNIT_ORFS) do-route

$(TREE_UNIT_RESULTS)/6_final.odb: $(TREE_UNIT_RESULTS)/5_route.odb
	$(TREE_UNIT_ORFS) do-finish

$(TREE_UNIT_RESULTS)/6_final.gds: $(TREE_UNIT_RESULTS)/6_final.odb
	$(TREE_UNIT_ORFS) do-gds

# Routed database repair: slew, capacitance and hold on the extracted wires,
# as a stage of its own on the base flow's routed database
TREE_UNIT_ECO = $(TREE_UNIT_WORK)/results/asap7/tree_unit/eco
TREE_UNIT_ECO_ORFS = $(TREE_UNIT_ORFS) FLOW_VARIANT=eco
ECO_INPUTS = flow/scripts/eco_repair.tcl
ECO_TIME = /usr/bin/time -f 'Elapsed time: %E[h:]min:sec'

# The margins are inputs of the stage too.
TREE_UNIT_ECO_MARGINS = ECO_HOLD_MARGIN=20 ECO_SLEW_MARGIN=10

$(TREE_UNIT_STAMPS)/eco: FORCE
	@mkdir -p $(dir $@)
	@{ cd $(ROOT) && sha256sum $(ECO_INPUTS) && echo "$(TREE_UNIT_ECO_MARGINS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco inputs changed"; fi

$(TREE_UNIT_ECO)/6_1_fill.odb: $(TREE_UNIT_RESULTS)/6_final.odb $(TREE_UNIT_STAMPS)/eco
	mkdir -p $(TREE_UNIT_ECO) $(TREE_UNIT_WORK)/logs/asap7/tree_unit/eco
	$(ECO_TIME) -o $(TREE_UNIT_WORK)/logs/asap7/tree_unit/eco/eco_repair.log \
	  $(TREE_UNIT_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/scripts/eco_repair.tcl \
	  ECO_SOURCE_DIR=$(TREE_UNIT_RESULTS) $(TREE_UNIT_ECO_MARGINS)

$(TREE_UNIT_ECO)/6_final.odb: $(TREE_UNIT_ECO)/6_1_fill.odb
	cp $(TREE_UNIT_ECO)/6_1_fill.sdc $(TREE_UNIT_ECO)/6_final.sdc
	$(TREE_UNIT_ECO_ORFS) do-6_report

$(TREE_UNIT_ECO)/6_final.gds: $(TREE_UNIT_ECO)/6_final.odb
	$(TREE_UNIT_ECO_ORFS) do-gds

# Write each corner's timing view in a session of its own: with several
# corners loaded, the fast view takes the slow clock-to-output. The views are
# written from a copy of the final SDC without set_driving_cell, since the
# timing model counts an input's driving cell into each arc from that input;
# the top drives the pins itself.
$(TREE_UNIT_ECO)/tree_unit.lef: $(TREE_UNIT_ECO)/6_final.gds
	cp $(TREE_UNIT_ECO)/6_final.odb $(TREE_UNIT_ECO)/6_abstract.odb
	cp $(TREE_UNIT_ECO)/6_final.spef $(TREE_UNIT_ECO)/6_abstract.spef
	grep -v '^set_driving_cell' $(TREE_UNIT_ECO)/6_final.sdc > $(TREE_UNIT_ECO)/6_abstract.sdc
	$(TREE_UNIT_ECO_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=slow
	$(TREE_UNIT_ECO_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=fast
	$(TREE_UNIT_ECO_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=typical

.PHONY: tree_unit-synth tree_unit-floorplan tree_unit-global-place tree_unit-place
.PHONY: tree_unit-cts tree_unit-route tree_unit-final tree_unit-eco tree_unit-gds tree_unit-abstract
tree_unit-synth: $(TREE_UNIT_RESULTS)/1_synth.odb
tree_unit-floorplan: $(TREE_UNIT_RESULTS)/2_floorplan.odb
tree_unit-global-place: $(TREE_UNIT_RESULTS)/3_3_place_gp.odb
tree_unit-place: $(TREE_UNIT_RESULTS)/3_place.odb
tree_unit-cts: $(TREE_UNIT_RESULTS)/4_cts.odb
tree_unit-route: $(TREE_UNIT_RESULTS)/5_route.odb
tree_unit-final: $(TREE_UNIT_RESULTS)/6_final.odb
tree_unit-eco: $(TREE_UNIT_ECO)/6_final.odb
tree_unit-gds: $(TREE_UNIT_ECO)/6_final.gds
tree_unit-abstract: $(TREE_UNIT_ECO)/tree_unit.lef

# Open a stage's database in the GUI, for example make tree_unit-gui STAGE=3_place
.PHONY: tree_unit-gui
tree_unit-gui:
	$(TREE_UNIT_ORFS) gui_$(STAGE).odb

# Run a script in the flow's setting, for example
# make tree_unit-run RUN_SCRIPT=script.tcl
.PHONY: tree_unit-run
tree_unit-run:
	$(TREE_UNIT_ORFS) run RUN_SCRIPT=$(RUN_SCRIPT)

# Check the placed tree unit: constraints, macros and supplies in the flow's
# setting, then the floorplan and scan targets.
.PHONY: ci-tree-place
ci-tree-place: $(TREE_UNIT_RESULTS)/3_place.odb
	$(TREE_UNIT_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_placed.tcl \
	  CHECK_ODB=$(TREE_UNIT_RESULTS)/3_place.odb CHECK_SDC=$(ROOT)/constraints/tree_unit.sdc
	$(OPENROAD) -python -exit -threads 1 scripts/check_floorplan.py \
	  --floorplan $(TREE_UNIT_RESULTS)/2_floorplan.odb --placed $(TREE_UNIT_RESULTS)/3_place.odb \
	  --config flow/tree_unit/config.mk

include flow/keener_rfc.mk
include mk/picture.mk
include mk/eco.mk
include mk/checks.mk
include mk/handoff.mk
include mk/grade900.mk
include mk/frozen.mk
include mk/checks900.mk
