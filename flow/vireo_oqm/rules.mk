# =============================================================================
# rules.mk  vireo_oqm GDS merge and layout pictures
# =============================================================================

include flow/lib/stream.mk

.PHONY: picture-vireo_oqm

# um a pixel; the final picture is the small one that the README shows
picture_resolution := 0.25
$(BUILD)/vireo_oqm/final.png: picture_resolution := 0.6

$(BUILD)/vireo_oqm/%.png: $(BUILD)/vireo_oqm/%.def flow/vireo_oqm/picture.tcl
	LEF_FILES="$(TECH_LEF) $(call cell_lefs,$(vireo_oqm.vts)) $(call macro_lefs,vireo_oqm)" \
	  DEF=$< IMAGE=$@ RESOLUTION=$(picture_resolution) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/vireo_oqm/picture.tcl > $(@:.png=.picture.log) 2>&1

picture-vireo_oqm: $(BUILD)/vireo_oqm/floorplan.png $(BUILD)/vireo_oqm/place.png $(BUILD)/vireo_oqm/final.png
