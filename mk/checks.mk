# Checks, CI and sign-off

SIGNOFF_OUT = build/signoff_ci
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants

# specification model
.PHONY: model-test
model-test:
	$(PYTHON) model/keener_rfc_model.py --self-test
	$(PYTHON) model/generate_cases.py --check

# function checks of each level
.PHONY: function-keener_rfc function-tree_unit
function-keener_rfc:
	signoff run signoff/keener_rfc.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/keener_rfc
function-tree_unit:
	signoff run signoff/tree_unit.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/tree_unit
# the 800 MHz grade's patched copy's function
.PHONY: function-keener_rfc_eco
function-keener_rfc_eco: eco-source
	signoff run signoff/keener_rfc_eco.toml --only $(SIGNOFF_FUNCTION) -j $(NUM_CORES) \
	  --out $(SIGNOFF_OUT)/keener_rfc_eco

# four-state reset simulation
.PHONY: xcheck
xcheck:
	$(PYTHON) scripts/xcheck.py

# register port's view of the core reset, on the 800 MHz grade's copy and on
# a copy without the view's synchronizer, where it must fail
RESET_VIEW_BEFORE = build/checks/reset_view_before
.PHONY: reset-view reset-view-bad-input
reset-view: eco-source
	$(PYTHON) scripts/reset_view.py --design $(ECO_COPY)/design.json --work build/checks/reset_view
reset-view-bad-input:
	rm -rf $(RESET_VIEW_BEFORE)/source
	mkdir -p $(RESET_VIEW_BEFORE)/source
	cp -r rtl tb model $(RESET_VIEW_BEFORE)/source/
	for patch in $(filter-out eco/core_reset_view_rtl.patch,$(ECO_PATCHES)); do \
	  patch -s -p1 --no-backup-if-mismatch -d $(RESET_VIEW_BEFORE)/source < $$patch || exit 1; done
	$(PYTHON) eco/describe.py design.json $(RESET_VIEW_BEFORE)/source $(RESET_VIEW_BEFORE)/source/design.json
	output=$$($(PYTHON) scripts/reset_view.py --design $(RESET_VIEW_BEFORE)/source/design.json \
	  --work $(RESET_VIEW_BEFORE)/work); code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -q "^error: [0-9]* changes between reg_clk edges$$"

# the bench against faults: each patch in tests/cases breaks one line of
# the RTL in a copy of the 800 MHz grade's sources, and the named run of the
# sign-off command's bench check must fail on it. The bad input is the
# unbroken copy's report from function-keener_rfc_eco, where the check must
# fail.
BENCH_FAULTS = fault_pixel_ready fault_request_reset
BENCH_FAULT_RUN_fault_pixel_ready = test=workload
BENCH_FAULT_RUN_fault_request_reset = test=reg_reset
.PHONY: bench-faults bench-faults-bad-input $(addprefix bench-,$(BENCH_FAULTS))
bench-faults: $(addprefix bench-,$(BENCH_FAULTS))
$(addprefix bench-,$(BENCH_FAULTS)): bench-%: tests/cases/%.patch
	rm -rf build/faults/$*
	mkdir -p build/faults/$*/source
	cp -r rtl tb model build/faults/$*/source/
	for patch in $(ECO_PATCHES) tests/cases/$*.patch; do \
	  patch -s -p1 --no-backup-if-mismatch -d build/faults/$*/source < $$patch || exit 1; done
	$(PYTHON) eco/describe.py design.json build/faults/$*/source build/faults/$*/source/design.json
	-signoff run tests/cases/bench_fault.toml -D copy=build/faults/$*/source --only bench \
	  -j $(NUM_CORES) --out build/faults/$*/signoff
	$(PYTHON) scripts/bench_fault.py --report build/faults/$*/signoff/report.json \
	  --run $(BENCH_FAULT_RUN_$*) --fault $*
bench-faults-bad-input: function-keener_rfc_eco
	output=$$($(PYTHON) scripts/bench_fault.py --report $(SIGNOFF_OUT)/keener_rfc_eco/report.json \
	  --run test=workload --fault "no fault"); code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -q "^error: test=workload passed with no fault$$"

# constraints and taps before routing
.PHONY: early-tree_unit early-keener_rfc
early-tree_unit: ci-tree-place
	signoff run signoff/tree_unit.toml --early $(TREE_UNIT_RESULTS)/3_place.odb \
	  --out $(SIGNOFF_OUT)/tree_unit.early
early-keener_rfc: TREE_VIEWS_DIR = $(TREE_UNIT_RESULTS)
early-keener_rfc: ci-tree-views
	$(KEENER_RFC_ORFS) -j1 synth
	signoff run signoff/keener_rfc.toml --early $(KEENER_RFC_RESULTS)/1_2_yosys.v \
	  --out $(SIGNOFF_OUT)/keener_rfc.early

# interim tree unit views from the placed database, one corner a session,
# so that the top can be synthesized without a routed tree unit
.PHONY: ci-tree-views
ci-tree-views: ci-tree-place
	$(TREE_UNIT_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=slow
	$(TREE_UNIT_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=fast
	$(TREE_UNIT_ORFS) do-generate_abstract ABSTRACT_SOURCE=3_place CORNERS=typical

# everything that CI runs
.PHONY: ci
ci: model-test xcheck reset-view reset-view-bad-input bench-faults bench-faults-bad-input ir-map-bad-input flat-timing-bad-input bump-plan-bad-input m7-bands-bad-input plan-bad-input function-tree_unit function-keener_rfc function-keener_rfc_eco early-tree_unit early-keener_rfc \
  ci-900
	@echo "ci: every check passed"

# every level to GDS, then the sign-off command and the own scripts; run
# with make -k so that one failure does not hide the next. SIGNOFF_ARGS =
# --release makes each level's one sign-off run its release run.
SIGNOFF_ARGS ?=
.PHONY: signoff signoff-tree_unit signoff-keener_rfc own-checks
signoff-tree_unit: tree_unit-abstract
	signoff run signoff/tree_unit.toml $(SIGNOFF_ARGS) -j $(NUM_CORES)
signoff-keener_rfc: tree_unit-abstract keener_rfc-eco
	signoff run signoff/keener_rfc.toml $(SIGNOFF_ARGS) -j $(NUM_CORES)

# the 800 MHz grade's changed top, with the patched copy's design description
.PHONY: signoff-keener_rfc_eco
signoff-keener_rfc_eco: tree_unit-abstract keener_rfc_eco-final eco-source
	signoff run signoff/keener_rfc_eco.toml $(SIGNOFF_ARGS) -j $(NUM_CORES)

# own checks, each a target of its own so that make -k runs them all
OWN_CHECKS = own-xcheck own-slvt own-scan-tree_unit own-scan-keener_rfc \
  own-floorplan-keener_rfc flat-timing ir-maps
.PHONY: own-checks $(OWN_CHECKS)
own-checks: $(OWN_CHECKS)

# the same own checks on the 800 MHz grade's changed top
OWN_CHECKS_ECO = own-xcheck-eco own-slvt-eco own-scan-keener_rfc_eco \
  own-floorplan-keener_rfc_eco flat-timing-eco ir-map-keener_rfc_eco reset-view
.PHONY: own-checks-eco $(OWN_CHECKS_ECO)
own-checks-eco: $(OWN_CHECKS_ECO)
own-xcheck-eco: eco-source
	$(PYTHON) scripts/xcheck.py --design $(ECO_COPY)/design.json --work build/checks/xcheck_eco
own-slvt-eco: tree_unit-abstract keener_rfc_eco-final
	$(PYTHON) scripts/slvt_share.py $(TREE_UNIT_ECO)/6_final.v $(ECO_RESULTS)/6_final.v \
	  --work build/checks/slvt_share_eco
own-scan-keener_rfc_eco: tree_unit-abstract keener_rfc_eco-final
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v \
	  --netlist $(TREE_UNIT_ECO)/6_final.v --chains 23 --work build/checks/scan_shift_keener_rfc_eco
own-floorplan-keener_rfc_eco: keener_rfc_eco-final
	FLOORPLAN_ODB=$(ECO_RESULTS)/6_final.odb MAX_ROUTING_LAYER=M7 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan_top.tcl
flat-timing-eco: tree_unit-abstract keener_rfc_eco-final
	$(PYTHON) scripts/flat_timing.py --tree-netlist $(TREE_UNIT_ECO)/6_final.v \
	  --tree-spef $(TREE_UNIT_ECO)/6_final.spef --top-netlist $(ECO_RESULTS)/6_final.v \
	  --top-spef $(ECO_RESULTS)/6_final.spef --out build/checks/flat_timing_eco
ir-map-keener_rfc_eco: tree_unit-abstract keener_rfc_eco-final
	@test -n "$(call signoff_power,keener_rfc_eco)" || { echo "ir_map: no sign-off power figure for keener_rfc_eco"; exit 1; }
	$(PYTHON) scripts/ir_map.py --level keener_rfc \
	  --odb $(ECO_RESULTS)/6_final.odb --spef $(ECO_RESULTS)/6_final.spef \
	  --workload-mw $(call signoff_power,keener_rfc_eco) \
	  --macro-lib $(TREE_UNIT_ECO)/tree_unit_typical.lib --macro-mw tree_unit=$(call signoff_power,tree_unit) \
	  --sources $(KEENER_RFC_SOURCES) --out $(IR_MAP_OUT)/keener_rfc_eco
own-xcheck:
	$(PYTHON) scripts/xcheck.py
own-slvt: tree_unit-abstract keener_rfc-eco
	$(PYTHON) scripts/slvt_share.py $(TREE_UNIT_ECO)/6_final.v $(KEENER_RFC_ECO)/6_final.v
own-scan-tree_unit: tree_unit-abstract
	$(PYTHON) scripts/scan_shift.py --netlist $(TREE_UNIT_ECO)/6_final.v --chains 4 \
	  --work build/checks/scan_shift_tree_unit
own-scan-keener_rfc: tree_unit-abstract keener_rfc-eco
	$(PYTHON) scripts/scan_shift.py --netlist $(KEENER_RFC_ECO)/6_final.v \
	  --netlist $(TREE_UNIT_ECO)/6_final.v --chains 23 --work build/checks/scan_shift_keener_rfc
own-floorplan-keener_rfc: keener_rfc-eco
	FLOORPLAN_ODB=$(KEENER_RFC_ECO)/6_final.odb MAX_ROUTING_LAYER=M7 \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_floorplan_top.tcl

# flat timing across the hierarchy, one sta session for each mode and corner
FLAT_TIMING_INPUTS = --tree-netlist $(TREE_UNIT_ECO)/6_final.v --tree-spef $(TREE_UNIT_ECO)/6_final.spef \
  --top-netlist $(KEENER_RFC_ECO)/6_final.v --top-spef $(KEENER_RFC_ECO)/6_final.spef
flat-timing: tree_unit-abstract keener_rfc-eco
	$(PYTHON) scripts/flat_timing.py $(FLAT_TIMING_INPUTS) --out build/checks/flat_timing

# Canned electrical reports stand in for a session, so this needs no build. A
# slew violator must fail with exit code 1 and name the pin, a report without
# one of its sections must stop as unreadable (exit code 2), and a clean
# report must pass.
FLAT_TIMING_SLEW_MISS = FAIL: func/SS: max slew 358.71 ps at u_tree_3/hold2828/A (limit 320.00 ps)
.PHONY: flat-timing-bad-input
flat-timing-bad-input:
	output=$$($(PYTHON) scripts/flat_timing.py --parse-report tests/cases/flat_timing_slew_violator.rpt); \
	  code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -qxF "$(FLAT_TIMING_SLEW_MISS)"
	$(PYTHON) scripts/flat_timing.py --parse-report tests/cases/flat_timing_missing_section.rpt; test $$? -eq 2
	$(PYTHON) scripts/flat_timing.py --parse-report tests/cases/flat_timing_clean.rpt

# IR maps at 1.25 times the workload's power, one per rail and level. The
# workload's power is the figure of each level's last sign-off run.
IR_MAP_OUT = build/ir_map
signoff_power = $(shell $(PYTHON) -c "import json; print(json.load(open('build/signoff/$(1)/report.json'))['figures']['power_mw'])" 2>/dev/null)
ir-maps: ir-map-tree_unit ir-map-keener_rfc
.PHONY: ir-maps ir-map-tree_unit ir-map-keener_rfc ir-map-bad-input
ir-map-tree_unit: tree_unit-abstract
	@test -n "$(call signoff_power,tree_unit)" || { echo "ir_map: no sign-off power figure for tree_unit"; exit 1; }
	$(PYTHON) scripts/ir_map.py --level tree_unit \
	  --odb $(TREE_UNIT_ECO)/6_final.odb --spef $(TREE_UNIT_ECO)/6_final.spef \
	  --workload-mw $(call signoff_power,tree_unit) --out $(IR_MAP_OUT)/tree_unit
ir-map-keener_rfc: tree_unit-abstract keener_rfc-eco
	@test -n "$(call signoff_power,keener_rfc)" || { echo "ir_map: no sign-off power figure for keener_rfc"; exit 1; }
	$(PYTHON) scripts/ir_map.py --level keener_rfc \
	  --odb $(KEENER_RFC_ECO)/6_final.odb --spef $(KEENER_RFC_ECO)/6_final.spef \
	  --workload-mw $(call signoff_power,keener_rfc) \
	  --macro-lib $(TREE_UNIT_ECO)/tree_unit_typical.lib --macro-mw tree_unit=$(call signoff_power,tree_unit) \
	  --sources $(KEENER_RFC_SOURCES) --out $(IR_MAP_OUT)/keener_rfc

# A pad with no strap of its rail under it must stop the bump plan.
.PHONY: bump-plan-bad-input
bump-plan-bad-input:
	mkdir -p build/checks
	output=$$($(PYTHON) flow/keener_rfc/bump_plan.py --die 0 0 289.278 360.720 \
	  --straps tests/cases/m9_straps_gap.csv --sources build/checks/bump_plan_gap.toml 2>&1); \
	  code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -q "error: no VDD strap on M9 under the pad at (44.639, 30.360)"

# A sources file without VSS bumps must stop the script with an input error
# (exit code 2) before OpenROAD starts, so this needs no build.
ir-map-bad-input:
	$(PYTHON) scripts/ir_map.py --level keener_rfc --odb build/none.odb --spef build/none.spef \
	  --workload-mw 1 --sources tests/cases/ir_map_no_vss.sources.toml \
	  --out $(IR_MAP_OUT)/bad_input; test $$? -eq 2

# The top's sign-off runs after the tree unit's, whatever its verdict, since
# its levels check reads the tree unit's report, and the own checks run after
# both, since the IR maps take the workload's power from them. The 800 MHz
# grade's ECO starts from the routed 1.0 top of the same build and runs beside the
# top's sign-off; its own sign-off runs beside the 1.0 own checks, and its own
# checks come last, since its IR map takes the power of its sign-off run.
signoff:
	status=0; \
	$(MAKE) --no-print-directory -k signoff-tree_unit keener_rfc-eco || status=1; \
	$(MAKE) --no-print-directory -k signoff-keener_rfc keener_rfc_eco-final || status=1; \
	$(MAKE) --no-print-directory -k own-checks signoff-keener_rfc_eco || status=1; \
	$(MAKE) --no-print-directory -k own-checks-eco || status=1; \
	exit $$status
