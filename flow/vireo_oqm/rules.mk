# =============================================================================
# rules.mk  vireo_oqm layout pictures
# =============================================================================

.PHONY: picture-vireo_oqm

$(BUILD)/vireo_oqm/%.png: $(BUILD)/vireo_oqm/%.def flow/vireo_oqm/picture.tcl
	LEF_FILES="$(TECH_LEF) $(call cell_lefs,$(vireo_oqm.vts)) $(call macro_lefs,vireo_oqm)" \
	  DEF=$< IMAGE=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/vireo_oqm/picture.tcl > $(@:.png=.picture.log) 2>&1

picture-vireo_oqm: $(BUILD)/vireo_oqm/floorplan.png $(BUILD)/vireo_oqm/place.png
