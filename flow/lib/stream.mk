# =============================================================================
# stream.mk  GDS of each level from its final DEF
# =============================================================================

ifndef stream_rules_included
stream_rules_included := 1

KLAYOUT          ?= klayout
KLAYOUT_TECH     ?= $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_ALLOW_EMPTY  ?= fakeram.*

# $(call cell_gds,RVT LVT): the layouts of the cells of each flavour
cell_gds = $(foreach vt,$1,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

# -----------------------------------------------------------------------------
# Merge
# -----------------------------------------------------------------------------
# The cells take their layout from the kit's GDS and hardened levels from
# their own. The kit's SRAMs have none and stay empty. A macro that the reader
# could not find in the LEF files is placed without its size, so the merge
# fails on that warning.

stream_env = -rd tech_file=$(KLAYOUT_TECH) \
  -rd lef_files="$(TECH_LEF) $(call cell_lefs,$($1.vts)) $(call macro_lefs,$1)" \
  -rd gds_files="$(call cell_gds,$($1.vts)) $(foreach b,$($1.blocks),$(BUILD)/$b/views/$b.gds)" \
  -rd top=$($1.top) -rd allow_empty='$(GDS_ALLOW_EMPTY)'

define stream_rules
$(BUILD)/$1/final.gds: $(BUILD)/$1/final.def flow/lib/stream.py $(foreach b,$($1.blocks),$(BUILD)/$b/views/$b.gds)
	$$(call run,$(BUILD)/$1/logs/stream,$(KLAYOUT) -zz $(call stream_env,$1) -rd def_file=$$< -rd out_file=$$@ -r flow/lib/stream.py)
	@if grep -q 'Macro not found in LEF' $(BUILD)/$1/logs/stream.log; then \
	  grep 'Macro not found in LEF' $(BUILD)/$1/logs/stream.log | head -n 5; rm -f $$@; exit 1; fi

$(BUILD)/$1/views/$1.gds: $(BUILD)/$1/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

gds-$1: $(BUILD)/$1/final.gds
views-$1: $(BUILD)/$1/views/$1.gds
endef
$(foreach L,$(LEVELS),$(eval $(call stream_rules,$L)))

.PHONY: $(addprefix gds-,$(LEVELS))

endif
