# 900 MHz speed grade: the 800 MHz grade's function with the core clock at
# 1.111 ns, in release 1.x's outline. It builds beside the 800 MHz grade,
# whose sources and results stay as they are.

GRADE_PERIOD_NS = 1.111

# The grade's copy of the sources: the 800 MHz grade's patches (eco/), then
# the grade's own (grade900/) in name order.
GRADE_PATCHES = $(sort $(wildcard grade900/*.patch))
GRADE_COPY = build/grade900/source
GRADE_COPY_INPUTS = design.json designs/tree_unit.json $(shell $(PYTHON) -c \
  "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files'] + [d['model']]))") \
  $(ECO_PATCHES) $(GRADE_PATCHES) grade900/describe.py
GRADE_STAMPS = build/grade900/stamps

$(GRADE_STAMPS)/source: FORCE
	$(call update_stamp,$(GRADE_COPY_INPUTS))

$(GRADE_COPY)/designs/keener_rfc_900.json: $(GRADE_STAMPS)/source
	rm -rf $(GRADE_COPY)
	mkdir -p $(GRADE_COPY)/designs
	cp -r rtl tb model $(GRADE_COPY)/
	for patch in $(ECO_PATCHES) $(GRADE_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(GRADE_COPY) < $$patch || exit 1; done
	$(PYTHON) grade900/describe.py $(GRADE_COPY) --period-ns $(GRADE_PERIOD_NS) \
	  --top-config flow/keener_rfc_900/config.mk

.PHONY: grade900-source
grade900-source: $(GRADE_COPY)/designs/keener_rfc_900.json

# Grade top
# The tree unit is release 1.0's, as it is, so the top takes its views.
KEENER_RFC_900_WORK = $(ROOT)/build/keener_rfc_900
KEENER_RFC_900_RESULTS = $(KEENER_RFC_900_WORK)/results/asap7/keener_rfc/base
KEENER_RFC_900_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(ROOT)/flow/keener_rfc_900/config.mk WORK_HOME=$(KEENER_RFC_900_WORK) \
  TREE_VIEWS_DIR=$(TREE_VIEWS_DIR) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(KEENER_RFC_DONT_USE)" \
  GRADE_SOURCE=$(ROOT)/$(GRADE_COPY)
KEENER_RFC_900_STAMPS = $(KEENER_RFC_900_WORK)/stamps

# Each stage starts again when the content of its own inputs changes. The
# 800 MHz grade's top flow files are inputs too, since the grade's sources
# them.
KEENER_RFC_900_SETTINGS = flow/common.mk flow/keener_rfc/config.mk flow/keener_rfc_900/config.mk \
  flow/scripts/layer_rc.tcl
# Only the RTL and its patches restart synthesis, not the bench's patches.
KEENER_RFC_900_SYNTH_INPUTS = design.json rtl/*.sv $(ECO_RTL_PATCHES) $(GRADE_PATCHES) grade900/describe.py \
  constraints/keener_rfc_900.sdc $(KEENER_RFC_900_SETTINGS)
KEENER_RFC_900_FLOORPLAN_INPUTS = flow/keener_rfc/macro_place.tcl flow/keener_rfc_900/macro_place.tcl \
  flow/keener_rfc/post_floorplan.tcl flow/keener_rfc/io_pins.tcl flow/keener_rfc/pdn.tcl \
  flow/keener_rfc/post_pdn.tcl flow/keener_rfc/bump_plan.py $(KEENER_RFC_SOURCES:$(ROOT)/%=%) \
  flow/scripts/scan_swap.tcl flow/keener_rfc_900/frozen_pins.tcl signoff/frozen/keener_rfc_outline.def
KEENER_RFC_900_PLACE_INPUTS = flow/scripts/scan_stitch.tcl flow/keener_rfc/post_resize.tcl flow/keener_rfc_900/keep_pins.tcl
KEENER_RFC_900_CTS_INPUTS = flow/keener_rfc/pre_cts.tcl flow/scripts/post_cts.tcl flow/keener_rfc_900/post_cts.tcl
KEENER_RFC_900_GRT_INPUTS = flow/keener_rfc_900/pre_global_route.tcl

$(KEENER_RFC_900_STAMPS)/synth: FORCE
	$(call update_stamp,$(KEENER_RFC_900_SYNTH_INPUTS))
$(KEENER_RFC_900_STAMPS)/floorplan: FORCE
	$(call update_stamp,$(KEENER_RFC_900_FLOORPLAN_INPUTS))
$(KEENER_RFC_900_STAMPS)/place: FORCE
	$(call update_stamp,$(KEENER_RFC_900_PLACE_INPUTS))
$(KEENER_RFC_900_STAMPS)/cts: FORCE
	$(call update_stamp,$(KEENER_RFC_900_CTS_INPUTS))
$(KEENER_RFC_900_STAMPS)/grt: FORCE
	$(call update_stamp,$(KEENER_RFC_900_GRT_INPUTS))

$(KEENER_RFC_900_RESULTS)/1_synth.odb: $(KEENER_RFC_900_STAMPS)/synth $(KEENER_RFC_TREE_VIEWS) \
    | $(GRADE_COPY)/designs/keener_rfc_900.json
	$(KEENER_RFC_900_ORFS) clean_synth
	$(KEENER_RFC_900_ORFS) synth

$(KEENER_RFC_900_RESULTS)/2_floorplan.odb: $(KEENER_RFC_900_RESULTS)/1_synth.odb $(KEENER_RFC_900_STAMPS)/floorplan
	$(KEENER_RFC_900_ORFS) do-floorplan

$(KEENER_RFC_900_RESULTS)/3_place.odb: $(KEENER_RFC_900_RESULTS)/2_floorplan.odb $(KEENER_RFC_900_STAMPS)/place
	$(KEENER_RFC_900_ORFS) do-place

$(KEENER_RFC_900_RESULTS)/4_cts.odb: $(KEENER_RFC_900_RESULTS)/3_place.odb $(KEENER_RFC_900_STAMPS)/cts
	$(KEENER_RFC_900_ORFS) do-cts

# The global route stage's hook follows each incremental route with a full
# one (reason in the hook). It is given here, on the stage's own command, so
# that the stages before it keep their inputs.
$(KEENER_RFC_900_RESULTS)/5_1_grt.odb: $(KEENER_RFC_900_RESULTS)/4_cts.odb $(KEENER_RFC_900_STAMPS)/grt
	$(KEENER_RFC_900_ORFS) PRE_GLOBAL_ROUTE_TCL=$(ROOT)/flow/keener_rfc_900/pre_global_route.tcl do-5_1_grt

$(KEENER_RFC_900_RESULTS)/5_route.odb: $(KEENER_RFC_900_RESULTS)/5_1_grt.odb
	$(KEENER_RFC_900_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(KEENER_RFC_900_RESULTS)/6_final.odb: $(KEENER_RFC_900_RESULTS)/5_route.odb
	$(KEENER_RFC_900_ORFS) do-finish

# repair on the routed database, as the 800 MHz grade's top
KEENER_RFC_900_ECO = $(KEENER_RFC_900_WORK)/results/asap7/keener_rfc/eco
KEENER_RFC_900_ECO_ORFS = $(KEENER_RFC_900_ORFS) FLOW_VARIANT=eco
KEENER_RFC_900_ECO_MARGINS = ECO_HOLD_MARGIN=10 ECO_SLEW_MARGIN=10
# Repeaters on the long wires of setup paths under 120 ps, one every 100 um
# at most (flat timing of run 900-3 read scan_out[13] at -10.2 ps, 69 ps
# below the repair stage's view of the unit's timing model, so 50 ps left it
# out; on the fourth build's clock tree database with estimated wires, one
# every 60 um took the worst path from +16.2 to +9.5 ps and one every 100 um
# to +27.5 ps), and a larger buffer where clock sinks read over 65 ps at SS
# (the sign-off's limit is 60 ps at TT, where the slews of the third build
# were 0.87 times those at SS), before the repair, and a resistance-aware
# last incremental route that puts the worst 10% of the nets first (reasons
# in the grade's repair script)
KEENER_RFC_900_ECO_REPEATERS = ECO_REPEATER_DISTANCE=100 ECO_REPEATER_SLACK=120 \
  ECO_REPEATER_CELL=BUFx12f_ASAP7_75t_SL ECO_CLOCK_SINK_SLEW=65 ECO_CRITICAL_NETS=10
KEENER_RFC_900_ECO_SCRIPT = flow/keener_rfc_900/eco_repair.tcl
KEENER_RFC_900_ECO_INPUTS = $(KEENER_RFC_900_ECO_SCRIPT) flow/keener_rfc_900/pre_global_route.tcl

$(KEENER_RFC_900_STAMPS)/eco: FORCE
	@mkdir -p $(dir $@)
	@{ cd $(ROOT) && sha256sum $(ECO_INPUTS) $(KEENER_RFC_900_ECO_INPUTS) && \
	  echo "$(KEENER_RFC_900_ECO_MARGINS) $(KEENER_RFC_900_ECO_REPEATERS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: eco inputs changed"; fi

$(KEENER_RFC_900_ECO)/6_final.gds: $(KEENER_RFC_900_RESULTS)/6_final.odb $(KEENER_RFC_900_STAMPS)/eco
	mkdir -p $(KEENER_RFC_900_ECO) $(KEENER_RFC_900_WORK)/logs/asap7/keener_rfc/eco
	$(ECO_TIME) -o $(KEENER_RFC_900_WORK)/logs/asap7/keener_rfc/eco/eco_repair.log \
	  $(KEENER_RFC_900_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/$(KEENER_RFC_900_ECO_SCRIPT) \
	  ECO_SOURCE_DIR=$(KEENER_RFC_900_RESULTS) $(KEENER_RFC_900_ECO_MARGINS) $(KEENER_RFC_900_ECO_REPEATERS)
	cp $(KEENER_RFC_900_ECO)/6_1_fill.sdc $(KEENER_RFC_900_ECO)/6_final.sdc
	$(KEENER_RFC_900_ECO_ORFS) do-6_report
	$(KEENER_RFC_900_ECO_ORFS) do-gds

.PHONY: keener_rfc_900-synth keener_rfc_900-floorplan keener_rfc_900-place keener_rfc_900-cts
.PHONY: keener_rfc_900-grt keener_rfc_900-route keener_rfc_900-final
keener_rfc_900-synth: $(KEENER_RFC_900_RESULTS)/1_synth.odb
keener_rfc_900-floorplan: $(KEENER_RFC_900_RESULTS)/2_floorplan.odb
keener_rfc_900-place: $(KEENER_RFC_900_RESULTS)/3_place.odb
keener_rfc_900-cts: $(KEENER_RFC_900_RESULTS)/4_cts.odb
keener_rfc_900-grt: $(KEENER_RFC_900_RESULTS)/5_1_grt.odb
keener_rfc_900-route: $(KEENER_RFC_900_RESULTS)/5_route.odb
keener_rfc_900-final: $(KEENER_RFC_900_ECO)/6_final.gds

# Sign-off
# The grade's own checks run after both sign-offs, since the IR maps take the
# workload's power from them. SIGNOFF_900_ARGS = --release makes each level's
# one sign-off run its release run.
SIGNOFF_900_ARGS ?=
.PHONY: signoff-900 signoff-tree_unit_900 signoff-keener_rfc_900
signoff-tree_unit_900: tree_unit-abstract grade900-source
	signoff run signoff/tree_unit_900.toml $(SIGNOFF_900_ARGS) -j $(NUM_CORES)
signoff-keener_rfc_900: tree_unit-abstract keener_rfc_900-final grade900-source
	signoff run signoff/keener_rfc_900.toml $(SIGNOFF_900_ARGS) -j $(NUM_CORES)

own-xcheck-900: grade900-source
own-slvt-900 own-scan-keener_rfc_900 flat-timing-900 ir-map-keener_rfc_900: tree_unit-abstract keener_rfc_900-final
own-scan-tree_unit_900 ir-map-tree_unit_900: tree_unit-abstract
own-floorplan-keener_rfc_900: keener_rfc_900-final
pins-900-bad-input: keener_rfc_900-floorplan

# The top's sign-off runs after the tree unit's, whatever its verdict, since
# its levels check reads the tree unit's report.
signoff-900:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-tree_unit_900 keener_rfc_900-final || status=1; \
	$(MAKE) --no-print-directory -k signoff-keener_rfc_900 || status=1; \
	$(MAKE) --no-print-directory -k own-checks-900 || status=1; \
	$(MAKE) --no-print-directory -k bad-inputs-900 || status=1; \
	exit $$status

# Hand-off
# The grade's views go to a folder of their own under release 1.x's names, so
# that the chip takes either grade from the same names. The tree unit is
# release 1.0's routed unit, so its views are those of the build's tree unit
# with the grade's constraints. The M7 band and bump tables must equal release
# 1.x's byte for byte: those are kept in signoff/frozen (make frozen-tables),
# so that no 1.0 top is built here.
HANDOFF_900 = $(ROOT)/build/handoff_900
HANDOFF_900_FILES = $(HANDOFF_FILES)
TREE_UNIT_900_SDC_func = constraints/tree_unit_900_func.sdc
TREE_UNIT_900_SDC_shift = constraints/tree_unit_shift.sdc
KEENER_RFC_900_SDC_func = constraints/keener_rfc_900_func.sdc
KEENER_RFC_900_SDC_shift = constraints/keener_rfc_900_shift.sdc

$(KEENER_RFC_900_ECO)/keener_rfc.lef: $(KEENER_RFC_900_ECO)/6_final.gds
	$(call top_abstract,$(KEENER_RFC_900_ECO),$(KEENER_RFC_900_ECO_ORFS))

# mode SDC of one level as handoff_sdc writes it: $(1) the file name, $(2)
# the repaired results, $(3) the mode's constraints, $(4) the flow command
define handoff_900_sdc
	MODE_SDC_NAME=$(1) MODE_SDC_STEP=write MODE_SDC_READ=$(ROOT)/$(3) \
	  MODE_SDC_WRITE=$(HANDOFF_900)/$(1).sdc MODE_SDC_SLACK=$(2)/handoff_900_$(1).slack \
	  MODE_SDC_ODB=$(2)/6_final.odb MODE_SDC_SPEF=$(2)/6_final.spef \
	  MODE_SDC_LIBS="$(call flow_setting,$(4),SLOW_LIB_FILES)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/write_mode_sdc.tcl
	MODE_SDC_NAME=$(1) MODE_SDC_STEP=check MODE_SDC_READ=$(HANDOFF_900)/$(1).sdc \
	  MODE_SDC_SLACK=$(2)/handoff_900_$(1).slack \
	  MODE_SDC_ODB=$(2)/6_final.odb MODE_SDC_SPEF=$(2)/6_final.spef \
	  MODE_SDC_LIBS="$(call flow_setting,$(4),SLOW_LIB_FILES)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/write_mode_sdc.tcl
endef

.PHONY: handoff-900
handoff-900: tree_unit-abstract keener_rfc_900-final
	$(MAKE) --no-print-directory $(KEENER_RFC_900_ECO)/keener_rfc.lef
	rm -rf $(HANDOFF_900)
	mkdir -p $(HANDOFF_900)
	$(call handoff_level,tree_unit,$(TREE_UNIT_ECO),$(HANDOFF_900))
	cp $(TREE_UNIT_ECO)/tree_unit.lef $(HANDOFF_900)/tree_unit.lef
	$(call handoff_level,keener_rfc,$(KEENER_RFC_900_ECO),$(HANDOFF_900))
	BANDS_ODB=$(KEENER_RFC_900_ECO)/6_final.odb BANDS_TABLE=$(HANDOFF_900)/keener_rfc_m7_bands.csv \
	  M7_BAND_PERIOD=$(call flow_setting,$(KEENER_RFC_900_ECO_ORFS),M7_BAND_PERIOD) \
	  M7_BAND_TRACKS=$(call flow_setting,$(KEENER_RFC_900_ECO_ORFS),M7_BAND_TRACKS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/m7_bands.tcl
	$(PYTHON) $(ROOT)/scripts/open_m7_bands.py --bands $(HANDOFF_900)/keener_rfc_m7_bands.csv \
	  --lef $(KEENER_RFC_900_ECO)/keener_rfc.lef --out $(HANDOFF_900)/keener_rfc.lef
	$(call handoff_900_sdc,tree_unit_func,$(TREE_UNIT_ECO),$(TREE_UNIT_900_SDC_func),$(TREE_UNIT_ECO_ORFS))
	$(call handoff_900_sdc,tree_unit_shift,$(TREE_UNIT_ECO),$(TREE_UNIT_900_SDC_shift),$(TREE_UNIT_ECO_ORFS))
	$(call handoff_900_sdc,keener_rfc_func,$(KEENER_RFC_900_ECO),$(KEENER_RFC_900_SDC_func),$(KEENER_RFC_900_ECO_ORFS))
	$(call handoff_900_sdc,keener_rfc_shift,$(KEENER_RFC_900_ECO),$(KEENER_RFC_900_SDC_shift),$(KEENER_RFC_900_ECO_ORFS))
	$(PYTHON) $(ROOT)/scripts/write_bumps.py --def $(KEENER_RFC_900_ECO)/6_final.def \
	  --out $(HANDOFF_900)/keener_rfc_bumps.csv
	cp $(KEENER_RFC_SOURCES) $(HANDOFF_900)/keener_rfc.sources.toml
	$(call handoff_power_plan,$(TREE_UNIT_ECO),$(KEENER_RFC_900_ECO),$(HANDOFF_900))
	cmp signoff/frozen/keener_rfc_bumps.csv $(HANDOFF_900)/keener_rfc_bumps.csv
	cmp signoff/frozen/keener_rfc_m7_bands.csv $(HANDOFF_900)/keener_rfc_m7_bands.csv
	@cd $(HANDOFF_900) && for file in $(HANDOFF_900_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@echo "handoff: $(words $(HANDOFF_900_FILES)) files of the 900 MHz grade in $(HANDOFF_900)"
