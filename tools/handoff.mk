# =============================================================================
# handoff.mk  views of every level gathered for chip integration
# =============================================================================
# make handoff-NAME gathers a level's views in build/handoff/NAME/, and make
# handoff every level's and the flat timing reports in build/handoff/flat/.

HANDOFF       := $(BUILD)/handoff
handoff_modes := func shift

mode_sdc.func  = $($1.sdc)
mode_sdc.shift = $($1.shift_sdc)

# The last stage writes its DEF beside its database
$(foreach L,$(LEVELS),$(eval $(call last_stage,$L).def: $(call last_stage,$L).odb ;))

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------
# scripts/handoff_sdc.tcl reads a mode's SDC on the level's last stage in a
# laypnr session at the slow corner and writes it out with write_sdc, each
# port delay resolved against its reference register.

define handoff_sdc_rule
$(BUILD)/$1/views/$1.$2.sdc: $(call last_stage,$1).odb $(call mode_sdc.$2,$1) scripts/handoff_sdc.tcl flow/lib/stage.tcl
	@mkdir -p $$(@D) $(BUILD)/$1/logs
	$$(call run,$(BUILD)/$1/logs/handoff_sdc_$2,env $$(call layout_env,$1,$(lastword $($1.stages))) MODE_SDC=$(call mode_sdc.$2,$1) OUT=$$@ $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/handoff_sdc.tcl)
endef
$(foreach L,$(LEVELS),$(foreach M,$(handoff_modes),$(eval $(call handoff_sdc_rule,$L,$M))))

# -----------------------------------------------------------------------------
# Views of each level
# -----------------------------------------------------------------------------
# Each hand-off file is a copy of one build file, listed as FILE=SOURCE.

handoff_pairs = \
  $1.gds=$(BUILD)/$1/final.gds \
  $1.lef=$(BUILD)/$1/views/$1.lef \
  $(foreach C,$(view_corners),$1$(view_suffix.$C).lib=$(BUILD)/$1/views/$1$(view_suffix.$C).lib) \
  $1.v=$(call last_stage,$1).v \
  $1.spef=$(call last_stage,$1).spef \
  $(foreach M,$(handoff_modes),$1.$M.sdc=$(BUILD)/$1/views/$1.$M.sdc) \
  $1.odb=$(call last_stage,$1).odb \
  $1.def=$(call last_stage,$1).def

handoff_file   = $(HANDOFF)/$1/$(firstword $(subst =, ,$2))
handoff_source = $(lastword $(subst =, ,$1))

define handoff_copy_rule
$(call handoff_file,$1,$2): $(call handoff_source,$2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

define handoff_level_rules
$(foreach P,$(call handoff_pairs,$1),$(eval $(call handoff_copy_rule,$1,$P)))
handoff-$1: $(foreach P,$(call handoff_pairs,$1),$(call handoff_file,$1,$P))
endef
$(foreach L,$(LEVELS),$(eval $(call handoff_level_rules,$L)))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------
# Each mode and corner is timed again when its inputs change. A run whose
# figures miss a limit still hands its reports over, and the hand-off fails
# only when the session ended without its closing line.

flat_runs := $(foreach M,$(flat_modes),$(foreach C,$(flat_corners),$M_$C))

$(HANDOFF)/flat/%/summary.txt: $(flat_inputs) scripts/flat_timing.tcl FORCE
	@if [ ! -s $(BUILD)/flat/$*/summary.txt ] || [ -n "$$(find $(filter-out FORCE,$^) -newer $(BUILD)/flat/$*/summary.txt)" ]; then \
	  $(MAKE) --no-print-directory flat-timing-$(subst _,-,$*) || \
	    grep -q '^flat timing ' $(BUILD)/flat/$*/run.log; \
	fi
	@mkdir -p $(@D)
	cp $(BUILD)/flat/$*/* $(@D)/

.PHONY: handoff handoff-flat $(addprefix handoff-,$(LEVELS))
handoff-flat: $(foreach R,$(flat_runs),$(HANDOFF)/flat/$R/summary.txt)
ifneq ($(wildcard scripts/flat_table.py),)
	$(MAKE) --no-print-directory flat-table
	cp $(BUILD)/flat/table.rst $(HANDOFF)/flat/
endif

handoff: $(addprefix handoff-,$(LEVELS)) handoff-flat
	@find $(HANDOFF) -type f | sort
