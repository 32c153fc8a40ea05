# =============================================================================
# rules.mk  vireo_oqm GDS merge and layout pictures
# =============================================================================

include flow/lib/stream.mk

.PHONY: picture-vireo_oqm picture-overview-vireo_oqm

# um a pixel; the final picture is drawn coarser
picture_resolution := 0.25
$(BUILD)/vireo_oqm/final.png: picture_resolution := 0.6

$(BUILD)/vireo_oqm/%.png: $(BUILD)/vireo_oqm/%.def flow/vireo_oqm/picture.tcl
	LEF_FILES="$(TECH_LEF) $(call cell_lefs,$(vireo_oqm.vts)) $(call macro_lefs,vireo_oqm)" \
	  DEF=$< IMAGE=$@ RESOLUTION=$(picture_resolution) QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/vireo_oqm/picture.tcl > $(@:.png=.picture.log) 2>&1

# The README's overview: banks, SRAMs, cell density and the clock trunk,
# drawn from the final DEF without its wiring
overview_width := 1000

$(BUILD)/vireo_oqm/overview.png: $(BUILD)/vireo_oqm/final.def flow/vireo_oqm/overview.py
	$(KLAYOUT) -zz -rd def_file=$< -rd out_file=$@ -rd width=$(overview_width) \
	  -rd lef_files="$(TECH_LEF) $(call cell_lefs,$(vireo_oqm.vts)) $(call macro_lefs,vireo_oqm)" \
	  -r flow/vireo_oqm/overview.py > $(@:.png=.log) 2>&1 || { tail -n 20 $(@:.png=.log); exit 1; }

picture-overview-vireo_oqm: $(BUILD)/vireo_oqm/overview.png

picture-vireo_oqm: $(BUILD)/vireo_oqm/floorplan.png $(BUILD)/vireo_oqm/place.png $(BUILD)/vireo_oqm/final.png \
                   $(BUILD)/vireo_oqm/overview.png
