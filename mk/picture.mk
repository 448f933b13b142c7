# Layout picture

KEENER_RFC_PICTURE = runs/keener_rfc_layout.png

# Build the final database only when it is missing, so that a picture can be
# drawn from any finished build folder (KEENER_RFC_WORK) without starting the
# flow again.
$(KEENER_RFC_ECO)/6_final.odb:
	$(MAKE) --no-print-directory keener_rfc-eco

.PHONY: keener_rfc-picture
keener_rfc-picture: $(KEENER_RFC_ECO)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(KEENER_RFC_ECO)/6_final.odb IMAGE_PNG=$(KEENER_RFC_PICTURE) \
	  $(OPENROAD) -gui -no_splash -exit -threads $(NUM_CORES) flow/scripts/save_image.tcl

# Release 1.1: the cells that the ECO added to the routed top (red), framed
# with a margin of 8 um, over the unchanged cells (outlines), SRAMs (yellow)
# and tree units (blue). Drawn from a finished build folder, as above.
KEENER_RFC_ECO_PICTURE = runs/keener_rfc_eco_layout.png

.PHONY: keener_rfc_eco-picture
keener_rfc_eco-picture:
	test -s $(KEENER_RFC_ECO)/6_final.odb && test -s $(ECO_RESULTS)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_START_ODB=$(KEENER_RFC_ECO)/6_final.odb \
	  IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_PNG=$(KEENER_RFC_ECO_PICTURE) IMAGE_MARGIN=8 \
	  $(OPENROAD) -gui -no_splash -exit -threads $(NUM_CORES) flow/scripts/save_eco_image.tcl

# 900 MHz grade: the routed top, drawn as release 1.0's from a finished build
# folder (it needs build/keener_rfc_900/results/asap7/keener_rfc/eco/6_final.odb)
KEENER_RFC_900_PICTURE = runs/keener_rfc_900_layout.png

.PHONY: keener_rfc_900-picture
keener_rfc_900-picture:
	test -s $(KEENER_RFC_900_ECO)/6_final.odb
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(KEENER_RFC_900_ECO)/6_final.odb IMAGE_PNG=$(KEENER_RFC_900_PICTURE) \
	  $(OPENROAD) -gui -no_splash -exit -threads $(NUM_CORES) flow/scripts/save_image.tcl
