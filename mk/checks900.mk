# Own checks of the 900 MHz speed grade

# The grade's top and its tree unit, which is release 1.0's routed unit as it is
GRADE_TOP_FINAL ?= build/keener_rfc_900/results/asap7/keener_rfc/eco
GRADE_TREE_FINAL ?= $(TREE_UNIT_ECO)
GRADE_DESIGN ?= build/grade900/source/designs/keener_rfc_900.json

# The lower staging SRAM of each column is mirrored top to bottom.
GRADE_SRAM_ORIENTS = west_lower MX west_upper R0 east_lower R180 east_upper MY

GRADE_SDC = --sdc func=constraints/keener_rfc_900_func.sdc --sdc shift=constraints/keener_rfc_900_shift.sdc
GRADE_CONFIGS = --signoff-config signoff/keener_rfc_900.toml signoff/tree_unit_900.toml

# Function checks of the grade's levels (lock, design, bench, coverage,
# mutants), with the grade's descriptions at 1.111 ns, and the tree unit's
# constraints and taps after placement: the grade's tree unit is release
# 1.0's, placed by ci-tree-place.
.PHONY: function-tree_unit_900 function-keener_rfc_900 early-tree_unit_900
function-tree_unit_900: grade900-source
	signoff run signoff/tree_unit_900.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/tree_unit_900
function-keener_rfc_900: grade900-source
	signoff run signoff/keener_rfc_900.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/keener_rfc_900
early-tree_unit_900: ci-tree-place grade900-source
	signoff run signoff/tree_unit_900.toml --early $(TREE_UNIT_RESULTS)/3_place.odb \
	  --out $(SIGNOFF_OUT)/tree_unit_900.early

# The grade top's constraints on its synthesized netlist, which takes the
# interim tree unit views, as the 800 MHz top's early check does. It has a
# flow variant of its own, so that a working build's synthesis stays.
KEENER_RFC_900_EARLY = $(KEENER_RFC_900_WORK)/results/asap7/keener_rfc/early
.PHONY: early-keener_rfc_900
early-keener_rfc_900: TREE_VIEWS_DIR = $(TREE_UNIT_RESULTS)
early-keener_rfc_900: ci-tree-views grade900-source
	$(KEENER_RFC_900_ORFS) FLOW_VARIANT=early clean_synth
	$(KEENER_RFC_900_ORFS) FLOW_VARIANT=early synth
	signoff run signoff/keener_rfc_900.toml --early $(KEENER_RFC_900_EARLY)/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/keener_rfc_900.early

# what CI runs of the grade: the checks above and the bad inputs that need no build
CI_900 = function-tree_unit_900 function-keener_rfc_900 early-tree_unit_900 early-keener_rfc_900 \
  flat-timing-900-bad-input flat-timing-900-crossing-bad-input
.PHONY: ci-900
ci-900: $(CI_900)

# own checks, each a target of its own so that make -k runs them all
OWN_CHECKS_900 = own-xcheck-900 own-slvt-900 own-scan-tree_unit_900 own-scan-keener_rfc_900 \
  own-floorplan-keener_rfc_900 flat-timing-900 ir-map-tree_unit_900 ir-map-keener_rfc_900 \
  reset-view-900
.PHONY: own-checks-900 $(OWN_CHECKS_900)
own-checks-900: $(OWN_CHECKS_900)

# needs the grade's source copy (grade900-source)
own-xcheck-900:
	$(PYTHON) scripts/xcheck.py --design $(GRADE_DESIGN) --work build/checks/xcheck_900

# needs the grade's source copy (grade900-source)
reset-view-900:
	$(PYTHON) scripts/reset_view.py --design $(GRADE_DESIGN) --period-ns $(GRADE_PERIOD_NS) \
	  --work build/checks/reset_view_900

# needs the grade's top (keener_rfc_900-final) and the tree unit (tree_unit-abstract)
own-slvt-900:
	$(PYTHON) scripts/slvt_share.py $(GRADE_TREE_FINAL)/6_final.v $(GRADE_TOP_FINAL)/6_final.v \
	  --work build/checks/slvt_share_900

# needs the tree unit (tree_unit-abstract)
own-scan-tree_unit_900:
	$(PYTHON) scripts/scan_shift.py --netlist $(GRADE_TREE_FINAL)/6_final.v --chains 4 \
	  --work build/checks/scan_shift_tree_unit_900

# needs the grade's top (keener_rfc_900-final) and the tree unit (tree_unit-abstract)
own-scan-keener_rfc_900:
	$(PYTHON) scripts/scan_shift.py --netlist $(GRADE_TOP_FINAL)/6_final.v \
	  --netlist $(GRADE_TREE_FINAL)/6_final.v --chains 23 --work build/checks/scan_shift_keener_rfc_900

# needs the grade's top (keener_rfc_900-final)
own-floorplan-keener_rfc_900:
	FLOORPLAN_ODB=$(GRADE_TOP_FINAL)/6_final.odb MAX_ROUTING_LAYER=M7 \
	  FLOORPLAN_SRAM_ORIENTS="$(GRADE_SRAM_ORIENTS)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan_top.tcl

# Flat timing at the grade's constraints, which must give the configurations'
# core_clk period. The report also lists the top's share of the paths across
# the tree unit pins in func mode, from which the unit's port budgets follow.
# needs the grade's top (keener_rfc_900-final) and the tree unit (tree_unit-abstract)
flat-timing-900:
	$(PYTHON) scripts/flat_timing.py --tree-netlist $(GRADE_TREE_FINAL)/6_final.v \
	  --tree-spef $(GRADE_TREE_FINAL)/6_final.spef --top-netlist $(GRADE_TOP_FINAL)/6_final.v \
	  --top-spef $(GRADE_TOP_FINAL)/6_final.spef $(GRADE_SDC) $(GRADE_CONFIGS) --boundary \
	  --out build/checks/flat_timing_900

# IR maps at 1.25 times the workload's power of each level's grade sign-off
# run. The top's tree units draw the power of tree_unit_900's run.
# needs the tree unit (tree_unit-abstract) and build/signoff/tree_unit_900/report.json
ir-map-tree_unit_900:
	@test -n "$(call signoff_power,tree_unit_900)" || { echo "ir_map: no sign-off power figure for tree_unit_900"; exit 1; }
	$(PYTHON) scripts/ir_map.py --level tree_unit_900 \
	  --odb $(GRADE_TREE_FINAL)/6_final.odb --spef $(GRADE_TREE_FINAL)/6_final.spef \
	  --workload-mw $(call signoff_power,tree_unit_900) --out $(IR_MAP_OUT)/tree_unit_900

# needs the grade's top (keener_rfc_900-final), the tree unit (tree_unit-abstract)
# and build/signoff/keener_rfc_900/report.json and build/signoff/tree_unit_900/report.json
ir-map-keener_rfc_900:
	@test -n "$(call signoff_power,keener_rfc_900)" || { echo "ir_map: no sign-off power figure for keener_rfc_900"; exit 1; }
	@test -n "$(call signoff_power,tree_unit_900)" || { echo "ir_map: no sign-off power figure for tree_unit_900"; exit 1; }
	$(PYTHON) scripts/ir_map.py --level keener_rfc_900 \
	  --odb $(GRADE_TOP_FINAL)/6_final.odb --spef $(GRADE_TOP_FINAL)/6_final.spef \
	  --workload-mw $(call signoff_power,keener_rfc_900) \
	  --macro-lib $(GRADE_TREE_FINAL)/tree_unit_typical.lib --macro-mw tree_unit=$(call signoff_power,tree_unit_900) \
	  --sources $(KEENER_RFC_SOURCES) --out $(IR_MAP_OUT)/keener_rfc_900

# bad inputs of the scripts that the grade gave options
CI_900_BAD_INPUTS = flat-timing-900-bad-input flat-timing-900-crossing-bad-input ir-map-900-bad-input \
  floorplan-top-900-bad-input
.PHONY: $(CI_900_BAD_INPUTS)

# Canned session summaries stand in for a session, so this needs no build. A
# summary at release 1.0's 1250 ps must fail against the grade's
# configurations with exit code 1, and one at 1111 ps must pass.
FLAT_TIMING_900_PERIOD_MISS = FAIL: func/SS: core_clk period 1250.000 ps in the constraints, 1111.000 ps in signoff/keener_rfc_900.limits.toml
flat-timing-900-bad-input:
	output=$$($(PYTHON) scripts/flat_timing.py --parse-summary tests/cases/flat_timing_func_ss_1250.summary \
	  $(GRADE_CONFIGS)); code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -qxF "$(FLAT_TIMING_900_PERIOD_MISS)"
	$(PYTHON) scripts/flat_timing.py --parse-summary tests/cases/flat_timing_func_ss_1111.summary $(GRADE_CONFIGS)

# A netlist with one register path each way between core_clk and reg_clk, at the
# grade's periods, stands in for the top, so this needs no build. With its
# crossings left to the clocks, the session's warning 1010 must fail with
# exit code 1 and name the setup path into core_clk. With both crossings
# covered by exceptions, the warning must pass as a note.
CROSSING_900_WORK = build/checks/clock_crossing_900
CROSSING_900_SESSION = sta -no_init -no_splash -exit -threads 1 tests/cases/clock_crossing.tcl
CROSSING_900_WARNING = Warning 1010: No common period was found between clocks core_clk and reg_clk.
CROSSING_900_MISS = FAIL: uncovered: $(CROSSING_900_WARNING) The setup path from reg_launch/QN (reg_clk) \
  to core_capture/D (core_clk) is timed by the clocks as a check end in path group core_clk, and 2 more
CROSSING_900_NOTE = note: covered: $(CROSSING_900_WARNING) Accepted, because every path between the clocks is an exception
flat-timing-900-crossing-bad-input:
	for case in covered uncovered; do \
	  mkdir -p $(CROSSING_900_WORK)/$$case && \
	  CROSSING_SDC=tests/cases/clock_crossing_$$case.sdc CROSSING_OUT=$(CROSSING_900_WORK)/$$case \
	    $(CROSSING_900_SESSION) > $(CROSSING_900_WORK)/$$case/sta.log 2>&1 || exit 1; \
	done
	output=$$($(PYTHON) scripts/flat_timing.py --parse-crossings $(CROSSING_900_WORK)/uncovered); \
	  code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -qxF "$(CROSSING_900_MISS)"
	output=$$($(PYTHON) scripts/flat_timing.py --parse-crossings $(CROSSING_900_WORK)/covered); \
	  code=$$?; echo "$$output"; \
	  test $$code -eq 0 && echo "$$output" | grep -qF "$(CROSSING_900_NOTE)"

# Release 1.0's functional constraints on the grade's tree unit must stop the
# IR map on the core_clk period (exit code 2) before any power is computed.
# needs the tree unit (tree_unit-abstract)
IR_MAP_900_PERIOD_MISS = ir_map: error: core_clk period 1250.000 ps in the constraints, 1111.000 ps in the level's limits
ir-map-900-bad-input:
	output=$$($(PYTHON) scripts/ir_map.py --level tree_unit_900 \
	  --odb $(GRADE_TREE_FINAL)/6_final.odb --spef $(GRADE_TREE_FINAL)/6_final.spef \
	  --sdc constraints/tree_unit_func.sdc --workload-mw 1 --out $(IR_MAP_OUT)/bad_input_900); \
	  code=$$?; echo "$$output"; \
	  test $$code -eq 2 && echo "$$output" | grep -qxF "$(IR_MAP_900_PERIOD_MISS)"

# Release 1.0's top, with every staging SRAM at R0 or MY, must fail the
# grade's orientations on exactly the two lower SRAMs. A copy with those two
# mirrored in place must pass them, and fail the default orientations on the
# same two.
# needs release 1.0's top (keener_rfc-eco)
FLOORPLAN_900_WORK = build/checks/floorplan_top_bad_input_900
FLOORPLAN_900_CHECK = MAX_ROUTING_LAYER=M7 $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) \
  scripts/check_floorplan_top.tcl
FLOORPLAN_900_LOWER = ^FAIL: .*, lower on the (west|east), is
floorplan-top-900-bad-input:
	mkdir -p $(FLOORPLAN_900_WORK)
	output=$$(FLOORPLAN_ODB=$(KEENER_RFC_ECO)/6_final.odb FLOORPLAN_SRAM_ORIENTS="$(GRADE_SRAM_ORIENTS)" \
	  $(FLOORPLAN_900_CHECK)); code=$$?; echo "$$output" | grep -E "^(PASS|FAIL|Floorplan)"; \
	  test $$code -eq 1 && test $$(echo "$$output" | grep -c "^FAIL:") -eq 2 \
	  && test $$(echo "$$output" | grep -cE "$(FLOORPLAN_900_LOWER) (R0 \(MX\)|MY \(R180\))$$") -eq 2
	SOURCE_ODB=$(KEENER_RFC_ECO)/6_final.odb MIRRORED_ODB=$(FLOORPLAN_900_WORK)/mirrored_srams.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 tests/cases/floorplan_top_mirrored_srams.tcl
	FLOORPLAN_ODB=$(FLOORPLAN_900_WORK)/mirrored_srams.odb FLOORPLAN_SRAM_ORIENTS="$(GRADE_SRAM_ORIENTS)" \
	  $(FLOORPLAN_900_CHECK)
	output=$$(FLOORPLAN_ODB=$(FLOORPLAN_900_WORK)/mirrored_srams.odb $(FLOORPLAN_900_CHECK)); \
	  code=$$?; echo "$$output" | grep -E "^(PASS|FAIL|Floorplan)"; \
	  test $$code -eq 1 && test $$(echo "$$output" | grep -c "^FAIL:") -eq 2 \
	  && test $$(echo "$$output" | grep -cE "$(FLOORPLAN_900_LOWER) (MX|R180) \(R0 or MY\)$$") -eq 2

# The grade's pin hooks on the grade top's floorplan: a DEF without one pin
# must stop frozen_pins.tcl, the full DEF must place every pin, and a pin
# that is no longer fixed must stop keep_pins.tcl.
# needs the grade's top through its floorplan (keener_rfc_900-floorplan)
PINS_900_WORK = build/checks/frozen_pins_bad_input
pins-900-bad-input:
	mkdir -p $(PINS_900_WORK)
	PINS_ODB=$(KEENER_RFC_900_RESULTS)/2_floorplan.odb PINS_DEF=signoff/frozen/keener_rfc_outline.def \
	  PINS_WORK=$(PINS_900_WORK) $(OPENROAD) -no_init -no_splash -exit -threads 1 \
	  tests/cases/frozen_pins_bad_input.tcl

# bad inputs that need the grade's build, run by make signoff-900
BAD_INPUTS_900_BUILD = ir-map-900-bad-input pins-900-bad-input
.PHONY: pins-900-bad-input bad-inputs-900
bad-inputs-900: $(BAD_INPUTS_900_BUILD)
