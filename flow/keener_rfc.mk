# KEENER-RFC top-level flow

KEENER_RFC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
KEENER_RFC_WORK ?= $(KEENER_RFC_ROOT)/build/keener_rfc
NUM_CORES ?= 4

# The platform overwrites DONT_USE_CELLS, so the list is given on the command
# line. DFFHQx4 has no scan twin and must not be mapped.
KEENER_RFC_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# tree unit views from the tree unit's repaired run; the one recipe that
# writes the LEF writes the Liberty views too
TREE_VIEWS_DIR ?= $(KEENER_RFC_ROOT)/build/tree_unit/results/asap7/tree_unit/eco
KEENER_RFC_TREE_VIEWS = $(TREE_VIEWS_DIR)/tree_unit.lef

KEENER_RFC_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(KEENER_RFC_ROOT)/flow/keener_rfc/config.mk \
	WORK_HOME=$(KEENER_RFC_WORK) \
	TREE_VIEWS_DIR=$(TREE_VIEWS_DIR) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(KEENER_RFC_DONT_USE)"

KEENER_RFC_RESULTS = $(KEENER_RFC_WORK)/results/asap7/keener_rfc/base
KEENER_RFC_SOURCES = $(KEENER_RFC_ROOT)/signoff/keener_rfc.sources.toml

.PHONY: keener_rfc-synth keener_rfc-floorplan keener_rfc-place keener_rfc-cts \
	keener_rfc-grt keener_rfc-route keener_rfc-final keener_rfc-bumps \
	keener_rfc-check keener_rfc-clean

# bump sources for sign-off, from the M9 straps that the power grid stage
# built; that stage stops until they are committed
keener_rfc-bumps:
	test -f $(KEENER_RFC_WORK)/objects/asap7/keener_rfc/base/keener_rfc.sources.toml
	cp $(KEENER_RFC_WORK)/objects/asap7/keener_rfc/base/keener_rfc.sources.toml $(KEENER_RFC_SOURCES)

# flow stages
keener_rfc-synth: $(KEENER_RFC_TREE_VIEWS)
	$(KEENER_RFC_ORFS) synth

keener_rfc-floorplan: keener_rfc-synth
	$(KEENER_RFC_ORFS) floorplan

keener_rfc-place: keener_rfc-floorplan
	$(KEENER_RFC_ORFS) place

keener_rfc-cts: keener_rfc-place
	$(KEENER_RFC_ORFS) cts

keener_rfc-grt: keener_rfc-cts
	$(KEENER_RFC_ORFS) grt

keener_rfc-route: keener_rfc-cts
	$(KEENER_RFC_ORFS) route

keener_rfc-final: keener_rfc-route
	$(KEENER_RFC_ORFS) finish

# floorplan targets on the placed database
keener_rfc-check: keener_rfc-place
	FLOORPLAN_ODB=$(KEENER_RFC_RESULTS)/3_place.odb \
	MAX_ROUTING_LAYER=$$($(KEENER_RFC_ORFS) --no-print-directory -s print-MAX_ROUTING_LAYER | sed -n 's/^MAX_ROUTING_LAYER: //p') \
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) $(KEENER_RFC_ROOT)/scripts/check_floorplan_top.tcl

keener_rfc-clean:
	rm -rf $(KEENER_RFC_WORK)

# repair on the routed database, as a stage of its own like the tree unit's
KEENER_RFC_ECO = $(KEENER_RFC_WORK)/results/asap7/keener_rfc/eco
KEENER_RFC_ECO_ORFS = $(KEENER_RFC_ORFS) FLOW_VARIANT=eco

.PHONY: keener_rfc-eco
keener_rfc-eco: keener_rfc-final
	$(MAKE) --no-print-directory $(KEENER_RFC_ECO)/6_final.gds

$(KEENER_RFC_ECO)/6_final.gds: $(KEENER_RFC_RESULTS)/6_final.odb $(KEENER_RFC_ROOT)/flow/scripts/eco_repair.tcl
	mkdir -p $(KEENER_RFC_ECO) $(KEENER_RFC_WORK)/logs/asap7/keener_rfc/eco
	$(ECO_TIME) -o $(KEENER_RFC_WORK)/logs/asap7/keener_rfc/eco/eco_repair.log \
	  $(KEENER_RFC_ECO_ORFS) run RUN_SCRIPT=$(KEENER_RFC_ROOT)/flow/scripts/eco_repair.tcl \
	  ECO_SOURCE_DIR=$(KEENER_RFC_RESULTS) ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=10
	cp $(KEENER_RFC_ECO)/6_1_fill.sdc $(KEENER_RFC_ECO)/6_final.sdc
	$(KEENER_RFC_ECO_ORFS) do-6_report
	$(KEENER_RFC_ECO_ORFS) do-gds
