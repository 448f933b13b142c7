# Hand-off views

HANDOFF ?= $(ROOT)/build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = tree_unit keener_rfc
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v $(level).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
  keener_rfc_m7_bands.csv keener_rfc_bumps.csv keener_rfc_power_plan.txt keener_rfc.sources.toml

# one flow setting, read in the recipe: $(1) is the flow command, $(2) the name
flow_setting = $$($(1) -s print-$(2) | sed -n 's/^$(2): //p')

# top abstract and timing views
# As for the tree unit, each corner is written in a session of its own and
# from an SDC without set_driving_cell, because the chip drives the pins. The
# flow's typical corner has no tree unit view, so that session gets it added.
KEENER_RFC_TYPICAL_LIBS = $(call flow_setting,$(KEENER_RFC_ECO_ORFS),TYPICAL_LIB_FILES) \
  $(TREE_VIEWS_DIR)/tree_unit_typical.lib

# $(1) is the top's final results, $(2) its flow command
define top_abstract
	cp $(1)/6_final.odb $(1)/6_abstract.odb
	cp $(1)/6_final.spef $(1)/6_abstract.spef
	grep -v '^set_driving_cell' $(1)/6_final.sdc > $(1)/6_abstract.sdc
	$(2) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=slow
	$(2) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=fast
	$(2) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=typical \
	  TYPICAL_LIB_FILES="$(KEENER_RFC_TYPICAL_LIBS)"
endef

$(KEENER_RFC_ECO)/keener_rfc.lef: $(KEENER_RFC_ECO)/6_final.gds
	$(call top_abstract,$(KEENER_RFC_ECO),$(KEENER_RFC_ECO_ORFS))

.PHONY: keener_rfc-abstract
keener_rfc-abstract: keener_rfc-eco
	$(MAKE) --no-print-directory $(KEENER_RFC_ECO)/keener_rfc.lef

# abstract and timing views of the 800 MHz grade's changed top, as for 1.0
$(ECO_RESULTS)/keener_rfc.lef: $(ECO_RESULTS)/6_final.gds
	$(call top_abstract,$(ECO_RESULTS),$(ECO_ORFS))

.PHONY: keener_rfc_eco-abstract
keener_rfc_eco-abstract: keener_rfc_eco-final
	$(MAKE) --no-print-directory $(ECO_RESULTS)/keener_rfc.lef

# copy rules of one level: $(1) is the level, $(2) its repaired results, $(3)
# the folder it goes to
define handoff_level
	@echo "handoff: $(1) from $(2)"
	cp $(2)/6_final.gds $(3)/$(1).gds
	cp $(2)/6_final.v $(3)/$(1).v
	cp $(2)/6_final.spef $(3)/$(1).spef
	for corner in $(HANDOFF_CORNERS); do cp $(2)/$(1)_$$corner.lib $(3)/ || exit 1; done
endef

# power plan from the built straps: $(1) is the tree unit's repaired results,
# $(2) the top's, $(3) the folder it goes to
define handoff_power_plan
	STRAP_ODB=$(1)/6_final.odb STRAP_TABLE=$(1)/6_final_straps.csv \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/strap_table.tcl
	STRAP_ODB=$(2)/6_final.odb STRAP_TABLE=$(2)/6_final_straps.csv \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/strap_table.tcl
	$(PYTHON) $(ROOT)/flow/keener_rfc/bump_plan.py --built-straps $(2)/6_final_straps.csv \
	  --built-straps-unit $(1)/6_final_straps.csv --plan $(3)/keener_rfc_power_plan.txt
endef

# mode SDC of one level: $(1) is the level, $(2) its repaired results, $(3)
# the mode, $(4) the level's flow command, $(5) the folder it goes to
# The mode SDCs call the sign-off tool's procedures, so the timer's own state
# is written out instead, with the reference pins of the port budgets. A fresh
# session must read it back to the same worst setup and hold slack at SS.
define handoff_sdc
	MODE_SDC_NAME=$(1)_$(3) MODE_SDC_STEP=write MODE_SDC_READ=$(ROOT)/constraints/$(1)_$(3).sdc \
	  MODE_SDC_WRITE=$(5)/$(1)_$(3).sdc MODE_SDC_SLACK=$(2)/handoff_$(3).slack \
	  MODE_SDC_ODB=$(2)/6_final.odb MODE_SDC_SPEF=$(2)/6_final.spef \
	  MODE_SDC_LIBS="$(call flow_setting,$(4),SLOW_LIB_FILES)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/write_mode_sdc.tcl
	MODE_SDC_NAME=$(1)_$(3) MODE_SDC_STEP=check MODE_SDC_READ=$(5)/$(1)_$(3).sdc \
	  MODE_SDC_SLACK=$(2)/handoff_$(3).slack \
	  MODE_SDC_ODB=$(2)/6_final.odb MODE_SDC_SPEF=$(2)/6_final.spef \
	  MODE_SDC_LIBS="$(call flow_setting,$(4),SLOW_LIB_FILES)" \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/write_mode_sdc.tcl
endef

# make handoff writes the views of release 1.0 (handoff-1.0) and, in a
# folder of their own, those of the changed top of release 1.4 (handoff-eco).
.PHONY: handoff
handoff: handoff-eco

# Start from an empty folder so that no view of an earlier build is left in
# it, and fail when any promised file is missing or empty.
.PHONY: handoff-1.0
handoff-1.0: tree_unit-abstract keener_rfc-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_level,tree_unit,$(TREE_UNIT_ECO),$(HANDOFF))
	$(call handoff_level,keener_rfc,$(KEENER_RFC_ECO),$(HANDOFF))

# The flow's abstract of the top obstructs all of M7, so the reserved bands
# are cut out of it, as found on the track grid of the final database.
	cp $(TREE_UNIT_ECO)/tree_unit.lef $(HANDOFF)/tree_unit.lef
	BANDS_ODB=$(KEENER_RFC_ECO)/6_final.odb BANDS_TABLE=$(HANDOFF)/keener_rfc_m7_bands.csv \
	  M7_BAND_PERIOD=$(call flow_setting,$(KEENER_RFC_ECO_ORFS),M7_BAND_PERIOD) \
	  M7_BAND_TRACKS=$(call flow_setting,$(KEENER_RFC_ECO_ORFS),M7_BAND_TRACKS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/m7_bands.tcl
	$(PYTHON) $(ROOT)/scripts/open_m7_bands.py --bands $(HANDOFF)/keener_rfc_m7_bands.csv \
	  --lef $(KEENER_RFC_ECO)/keener_rfc.lef --out $(HANDOFF)/keener_rfc.lef

	$(call handoff_sdc,tree_unit,$(TREE_UNIT_ECO),func,$(TREE_UNIT_ECO_ORFS),$(HANDOFF))
	$(call handoff_sdc,tree_unit,$(TREE_UNIT_ECO),shift,$(TREE_UNIT_ECO_ORFS),$(HANDOFF))
	$(call handoff_sdc,keener_rfc,$(KEENER_RFC_ECO),func,$(KEENER_RFC_ECO_ORFS),$(HANDOFF))
	$(call handoff_sdc,keener_rfc,$(KEENER_RFC_ECO),shift,$(KEENER_RFC_ECO_ORFS),$(HANDOFF))

	$(PYTHON) $(ROOT)/scripts/write_bumps.py --def $(KEENER_RFC_ECO)/6_final.def \
	  --out $(HANDOFF)/keener_rfc_bumps.csv
	cp $(KEENER_RFC_SOURCES) $(HANDOFF)/keener_rfc.sources.toml

# The bump and strap plan is measured from the supply wires of both final
# databases, so it shows the grid as built.
	$(call handoff_power_plan,$(TREE_UNIT_ECO),$(KEENER_RFC_ECO),$(HANDOFF))

	@cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# Release 1.4 at 800 MHz: the changed top's views beside 1.0's, in a folder of their own
# under the same names, with its own M7 bands and bumps. The tree unit's views,
# the bump sources and the power plan are those of 1.0, since the ECO changes
# no pin, strap or tree unit.
HANDOFF_ECO = $(HANDOFF)/release_1_4
HANDOFF_ECO_FILES = keener_rfc.gds keener_rfc.lef keener_rfc.v keener_rfc.spef \
  $(foreach corner,$(HANDOFF_CORNERS),keener_rfc_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),keener_rfc_$(mode).sdc) keener_rfc_m7_bands.csv keener_rfc_bumps.csv
.PHONY: handoff-eco
handoff-eco: handoff-1.0 keener_rfc_eco-abstract
	rm -rf $(HANDOFF_ECO)
	mkdir -p $(HANDOFF_ECO)
	$(call handoff_level,keener_rfc,$(ECO_RESULTS),$(HANDOFF_ECO))
	BANDS_ODB=$(ECO_RESULTS)/6_final.odb BANDS_TABLE=$(HANDOFF_ECO)/keener_rfc_m7_bands.csv \
	  M7_BAND_PERIOD=$(call flow_setting,$(ECO_ORFS),M7_BAND_PERIOD) \
	  M7_BAND_TRACKS=$(call flow_setting,$(ECO_ORFS),M7_BAND_TRACKS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_CORES) $(ROOT)/scripts/m7_bands.tcl
	$(PYTHON) $(ROOT)/scripts/open_m7_bands.py --bands $(HANDOFF_ECO)/keener_rfc_m7_bands.csv \
	  --lef $(ECO_RESULTS)/keener_rfc.lef --out $(HANDOFF_ECO)/keener_rfc.lef
	$(call handoff_sdc,keener_rfc,$(ECO_RESULTS),func,$(ECO_ORFS),$(HANDOFF_ECO))
	$(call handoff_sdc,keener_rfc,$(ECO_RESULTS),shift,$(ECO_ORFS),$(HANDOFF_ECO))
	$(PYTHON) $(ROOT)/scripts/write_bumps.py --def $(ECO_RESULTS)/6_final.def \
	  --out $(HANDOFF_ECO)/keener_rfc_bumps.csv
	cmp $(HANDOFF)/keener_rfc_bumps.csv $(HANDOFF_ECO)/keener_rfc_bumps.csv
	@cd $(HANDOFF_ECO) && for file in $(HANDOFF_ECO_FILES); do \
	  test -s $$file || { echo "handoff: release_1_4/$$file is missing or empty"; exit 1; }; done
	@echo "handoff: $(words $(HANDOFF_ECO_FILES)) files of release 1.4 in $(HANDOFF_ECO)"

# An abstract that obstructs all of M7 must fail the band check, and the same
# abstract with the bands cut out must pass.
.PHONY: m7-bands-bad-input
m7-bands-bad-input:
	mkdir -p build/checks
	$(PYTHON) scripts/open_m7_bands.py --bands tests/cases/m7_bands_small.csv \
	  --lef tests/cases/m7_obs_closed.lef; test $$? -eq 1
	$(PYTHON) scripts/open_m7_bands.py --bands tests/cases/m7_bands_small.csv \
	  --lef tests/cases/m7_obs_closed.lef --out build/checks/m7_obs_open.lef

# A strap table with two widths on one layer of one net must stop the plan.
# The case stands for both levels.
.PHONY: plan-bad-input
plan-bad-input:
	mkdir -p build/checks
	output=$$($(PYTHON) flow/keener_rfc/bump_plan.py --built-straps tests/cases/strap_table_two_widths.csv \
	  --built-straps-unit tests/cases/strap_table_two_widths.csv --plan build/checks/power_plan_two_widths.txt 2>&1); \
	  code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -q "error: keener_rfc M9 VDD (stripe, over core) has straps of 2 widths"
