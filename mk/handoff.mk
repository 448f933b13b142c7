# Hand-off views

HANDOFF ?= $(ROOT)/build/handoff
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_LEVELS = tree_unit keener_rfc
HANDOFF_FILES = $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v $(level).spef \
  $(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).lib) \
  $(level).sdc $(foreach mode,$(HANDOFF_MODES),$(level)_$(mode).sdc)) \
  keener_rfc_bumps.csv keener_rfc.sources.toml

# top abstract and timing views
# As for the tree unit, each corner is written in a session of its own and
# from an SDC without set_driving_cell, because the chip drives the pins. The
# flow's typical corner has no tree unit view, so that session gets it added.
KEENER_RFC_TYPICAL_LIBS = $$($(KEENER_RFC_ECO_ORFS) -s print-TYPICAL_LIB_FILES | sed -n 's/^TYPICAL_LIB_FILES: //p') \
  $(TREE_VIEWS_DIR)/tree_unit_typical.lib

$(KEENER_RFC_ECO)/keener_rfc.lef: $(KEENER_RFC_ECO)/6_final.gds
	cp $(KEENER_RFC_ECO)/6_final.odb $(KEENER_RFC_ECO)/6_abstract.odb
	cp $(KEENER_RFC_ECO)/6_final.spef $(KEENER_RFC_ECO)/6_abstract.spef
	grep -v '^set_driving_cell' $(KEENER_RFC_ECO)/6_final.sdc > $(KEENER_RFC_ECO)/6_abstract.sdc
	$(KEENER_RFC_ECO_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=slow
	$(KEENER_RFC_ECO_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=fast
	$(KEENER_RFC_ECO_ORFS) do-generate_abstract ABSTRACT_SOURCE=6_abstract CORNERS=typical \
	  TYPICAL_LIB_FILES="$(KEENER_RFC_TYPICAL_LIBS)"

.PHONY: keener_rfc-abstract
keener_rfc-abstract: keener_rfc-eco
	$(MAKE) --no-print-directory $(KEENER_RFC_ECO)/keener_rfc.lef

# copy rules of one level: $(1) is the level, $(2) its repaired results
define handoff_level
	@echo "handoff: $(1) from $(2)"
	cp $(2)/6_final.gds $(HANDOFF)/$(1).gds
	cp $(2)/$(1).lef $(HANDOFF)/$(1).lef
	cp $(2)/6_final.v $(HANDOFF)/$(1).v
	cp $(2)/6_final.spef $(HANDOFF)/$(1).spef
	for corner in $(HANDOFF_CORNERS); do cp $(2)/$(1)_$$corner.lib $(HANDOFF)/ || exit 1; done
	cp $(ROOT)/constraints/$(1).sdc $(foreach mode,$(HANDOFF_MODES),$(ROOT)/constraints/$(1)_$(mode).sdc) $(HANDOFF)/
endef

# Start from an empty folder so that no view of an earlier build is left in
# it, and fail when any promised file is missing or empty.
.PHONY: handoff
handoff: tree_unit-abstract keener_rfc-abstract
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	$(call handoff_level,tree_unit,$(TREE_UNIT_ECO))
	$(call handoff_level,keener_rfc,$(KEENER_RFC_ECO))
	$(PYTHON) $(ROOT)/scripts/write_bumps.py --def $(KEENER_RFC_ECO)/6_final.def \
	  --out $(HANDOFF)/keener_rfc_bumps.csv
	cp $(KEENER_RFC_SOURCES) $(HANDOFF)/keener_rfc.sources.toml
	@cd $(HANDOFF) && for file in $(HANDOFF_FILES); do \
	  test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"
