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
