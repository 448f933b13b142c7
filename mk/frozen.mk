# Outline and pins DEFs

# The outline, pins and hard macros of the tree unit and the top, written
# from release 1.0's final databases, which must be built first (make
# tree_unit-abstract keener_rfc-eco). The DEFs are kept in signoff/frozen, so
# nothing here rebuilds a database. The macros are written because the
# sign-off command refuses a [frozen] start that holds no cell. The top's core
# is the whole die while its rows fill only the spine, so its DEF gets a
# full-width row at the bottom and at the top to carry the core.
OUTLINE_DEF = $(OPENROAD) -python -exit -threads 1 scripts/write_outline_def.py
FROZEN_TREE_UNIT_ODB = build/tree_unit/results/asap7/tree_unit/eco/6_final.odb
FROZEN_TOP_ODB = build/keener_rfc/results/asap7/keener_rfc/eco/6_final.odb

.PHONY: frozen-outlines
frozen-outlines:
	$(OUTLINE_DEF) --macros --odb $(FROZEN_TREE_UNIT_ODB) --def signoff/frozen/tree_unit_outline.def
	$(OUTLINE_DEF) --macros --odb $(FROZEN_TOP_ODB) --def signoff/frozen/keener_rfc_outline.def

# The top's M7 band table and bump table of release 1.0, written by the same
# recipes as make handoff-1.0 writes them, so that the grade's hand-off can
# compare its own with them byte for byte without building the 1.0 top.
FROZEN_TOP_DEF = $(FROZEN_TOP_ODB:.odb=.def)
.PHONY: frozen-tables
frozen-tables:
	BANDS_ODB=$(FROZEN_TOP_ODB) BANDS_TABLE=signoff/frozen/keener_rfc_m7_bands.csv \
	  M7_BAND_PERIOD=$(call flow_setting,$(KEENER_RFC_ECO_ORFS),M7_BAND_PERIOD) \
	  M7_BAND_TRACKS=$(call flow_setting,$(KEENER_RFC_ECO_ORFS),M7_BAND_TRACKS) \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 scripts/m7_bands.tcl
	$(PYTHON) scripts/write_bumps.py --def $(FROZEN_TOP_DEF) --out signoff/frozen/keener_rfc_bumps.csv

# A tree unit whose clock pin lost its shapes must fail the read-back and
# leave no DEF behind
OUTLINE_BAD_DIR = build/frozen
OUTLINE_BAD_MISS = write_outline_def: miss: pin core_clk has no placed shape
.PHONY: frozen-outlines-bad-input
frozen-outlines-bad-input:
	mkdir -p $(OUTLINE_BAD_DIR)
	OUTLINE_SOURCE_ODB=$(FROZEN_TREE_UNIT_ODB) OUTLINE_UNPLACED_PIN=core_clk \
	  OUTLINE_BAD_ODB=$(OUTLINE_BAD_DIR)/tree_unit_unplaced_pin.odb \
	  $(OPENROAD) -no_init -no_splash -exit -threads 1 tests/cases/outline_unplaced_pin.tcl
	output=$$($(OUTLINE_DEF) --macros --odb $(OUTLINE_BAD_DIR)/tree_unit_unplaced_pin.odb \
	  --def $(OUTLINE_BAD_DIR)/tree_unit_unplaced_pin.def 2>&1); \
	  code=$$?; echo "$$output"; \
	  test $$code -eq 1 && echo "$$output" | grep -qxF "$(OUTLINE_BAD_MISS)"
	test ! -e $(OUTLINE_BAD_DIR)/tree_unit_unplaced_pin.def -a ! -e $(OUTLINE_BAD_DIR)/tree_unit_unplaced_pin.def.new
