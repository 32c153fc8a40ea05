# =============================================================================
# flow.mk  synthesis and layout rules for every level
# =============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Kit
# -----------------------------------------------------------------------------
# Corners: slow is SS with the largest RC, typical TT, fast FF with the least
# RC. The kit has one set of extraction rules for all three.

KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call kit_libs,SS,RVT LVT): the Liberty files of these flavours at SS, TT or FF
kit_libs = $(foreach vt,$2, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_$1_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_$1_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_$1_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_$1_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_$1_nldm_211120.lib.gz)
slow_libs    = $(call kit_libs,SS,$1)
typical_libs = $(call kit_libs,TT,$1)
fast_libs    = $(call kit_libs,FF,$1)

# $(call cell_lefs,RVT LVT): the cell LEF of each flavour
cell_lefs = $(foreach vt,$1,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

# Views of the kit's macros and of the hardened levels below level $1. A kit
# macro has one Liberty view for every corner; a level has one a corner,
# $(call macro_libs,LEVEL,CORNER), slow if no corner is named.
view_suffix.slow    :=
view_suffix.typical := _typical
view_suffix.fast    := _fast
macro_lefs = $(foreach m,$($1.macros),$(PLATFORM_DIR)/lef/$m.lef) \
             $(foreach b,$($1.blocks),$(BUILD)/$b/views/$b.lef)
macro_libs = $(foreach m,$($1.macros),$(KIT_LIBS)/$m.lib) \
             $(foreach b,$($1.blocks),$(BUILD)/$b/views/$b$(view_suffix.$(or $2,slow)).lib)

# Defaults that a level.mk may set otherwise
$(foreach L,$(LEVELS),$(eval $L.top       ?= $L))
$(foreach L,$(LEVELS),$(eval $L.sdc       ?= constraints/$L.func.sdc))
$(foreach L,$(LEVELS),$(eval $L.synth_vts ?= RVT))
$(foreach L,$(LEVELS),$(eval $L.parameters ?=))
$(foreach L,$(LEVELS),$(eval $L.defines   ?=))
$(foreach L,$(LEVELS),$(eval $L.vts       ?= RVT LVT SLVT))

# The stage that feeds stage $2 of level $1: synth before the first layout stage
stage_pairs = $(join synth $($1.stages),$(addprefix >,$($1.stages)))
previous    = $(patsubst %>$2,%,$(filter %>$2,$(call stage_pairs,$1)))
stage_input = $(if $(filter synth,$(call previous,$1,$2)),$(BUILD)/$1/synth.v,$(BUILD)/$1/$(call previous,$1,$2).odb)

# $(call run,NAME,COMMAND): run a tool into NAME.log and NAME.time, and show the log's end if it fails.
# Runs on one level wait for each other, so that two builds never write one database at once.
run = @echo "run $(notdir $1): $1.log"; \
  flock $(dir $1)../flow.lock /usr/bin/time -f '%e s, %M kB' -o $1.time $2 > $1.log 2>&1 || { tail -n 40 $1.log; exit 1; }

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------
# gatesyn at the slow corner. The SDC sources sign-off's port-budget helper, so
# /opt/signoff is opened to it.

synth_env = LEVEL=$1 TOP=$($1.top) BUILD_DIR=$(BUILD)/$1 THREADS=$(THREADS) \
  RTL_FILES="$($1.rtl)" SDC=$($1.sdc) SDC_DIR=/opt/signoff \
  LIB_FILES="$(call slow_libs,$($1.synth_vts)) $(call macro_libs,$1)" \
  LEF_FILES="$(TECH_LEF) $(call cell_lefs,$($1.synth_vts)) $(call macro_lefs,$1)" \
  DONT_USE="$($1.synth_dont_use)" PARAMETERS="$($1.parameters)" DEFINES="$($1.defines)"

# Headers beside a level's RTL, which its files include
rtl_headers = $(sort $(wildcard $(addsuffix *.vh,$(sort $(dir $($1.rtl))))))

define synth_rules
$(BUILD)/$1/synth.stamp: $($1.rtl) $(call rtl_headers,$1) $($1.sdc) $(call macro_libs,$1)
synth-$1: $(BUILD)/$1/synth.v
endef
$(foreach L,$(LEVELS),$(eval $(call synth_rules,$L)))

$(BUILD)/%/synth.stamp: tools/synth.tcl FORCE
	$(call stamp,top=$($*.top) parameters=$($*.parameters) defines=$($*.defines) vts=$($*.synth_vts) dont_use=$($*.synth_dont_use) tool=$(shell $(GATESYN) --version 2>&1 | head -n 1))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call run,$(@D)/logs/synth,env $(call synth_env,$*) $(GATESYN) tools/synth.tcl)
	@grep -h 'cells\|slack' $(@D)/reports/synth.summary

# Elaboration alone, to see whether the RTL of a level compiles
elab-%: FORCE
	@mkdir -p $(BUILD)/$*/logs
	$(call run,$(BUILD)/$*/logs/elab,$(GATESYN) elab --top $($*.top) $(addprefix -G ,$($*.parameters)) $(addprefix -D ,$($*.defines)) $(foreach f,$(call slow_libs,$($*.synth_vts)) $(call macro_libs,$*),--lib $f) -o $(BUILD)/$*/elab.v $($*.rtl))
	@echo "$* elaborates: $(BUILD)/$*/elab.v"

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------
# Stage S of level L runs flow/L/S.tcl on the result of the stage before it and
# leaves build/L/S.odb and build/L/S.def. The scripts read their inputs from the
# environment below.

layout_env = LEVEL=$1 TOP=$($1.top) STAGE=$2 BUILD_DIR=$(BUILD)/$1 \
  LEVEL_DIR=flow/$1 FLOW_LIB=flow/lib HOOKS_DIR=tools/hooks PLATFORM_DIR=$(PLATFORM_DIR) \
  STAGE_INPUT=$(call stage_input,$1,$2) SDC=$($1.sdc) SHIFT_SDC=$($1.shift_sdc) \
  LIB_FILES="$(call slow_libs,$($1.vts)) $(call macro_libs,$1)" \
  TYPICAL_LIB_FILES="$(call typical_libs,$($1.vts)) $(call macro_libs,$1,typical)" \
  FAST_LIB_FILES="$(call fast_libs,$($1.vts)) $(call macro_libs,$1,fast)" \
  LEF_FILES="$(TECH_LEF) $(call cell_lefs,$($1.vts)) $(call macro_lefs,$1)"

define stage_rules
$(BUILD)/$1/$2.stamp: $(call stage_input,$1,$2) flow/$1/$2.tcl flow/$1/setup.tcl $($1.sdc) $($1.shift_sdc) \
                      $($1.$2.inputs) $(call macro_lefs,$1) $(wildcard flow/lib/*.tcl tools/hooks/*.tcl)
$2-$1: $(BUILD)/$1/$2.odb
endef
$(foreach L,$(LEVELS),$(foreach S,$($L.stages),$(eval $(call stage_rules,$L,$S))))

$(BUILD)/%.stamp: FORCE
	$(call stamp,vts=$($(*D).vts) tool=$(shell $(LAYPNR) -version 2>&1 | tail -n 1))

$(BUILD)/%.odb: $(BUILD)/%.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call run,$(@D)/logs/$(*F),env $(call layout_env,$(*D),$(*F)) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/$(*D)/$(*F).tcl)
	@cat $(@D)/logs/$(*F).time $(@D)/reports/$(*F).summary 2>/dev/null || true

# -----------------------------------------------------------------------------
# Views for the level above
# -----------------------------------------------------------------------------
# The views come from the level's last stage. The abstract closes every layer
# that the level uses. Each timing model is written in a session that loads
# its own corner alone, from an SDC without set_driving_cell: with several
# corners loaded the fast model takes the slow clock-to-output, and the clock
# port's driving cell would be counted into every arc.

view_corners := slow typical fast
last_stage    = $(BUILD)/$1/$(lastword $($1.stages))

define views_rules
$(BUILD)/$1/views/$1.sdc: $($1.sdc)
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(BUILD)/$1/views/lef.stamp: $(call last_stage,$1).odb flow/lib/views.tcl flow/lib/stage.tcl FORCE
	$$(call stamp,abstract)

$(BUILD)/$1/views/$1.lef: $(BUILD)/$1/views/lef.stamp
	$$(call run,$(BUILD)/$1/logs/abstract,env $$(call layout_env,$1,$(lastword $($1.stages))) VIEW=abstract $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl)

$(BUILD)/$1/views/lib.stamp: $(call last_stage,$1).odb $(BUILD)/$1/views/$1.sdc flow/lib/views.tcl flow/lib/stage.tcl \
                             $(foreach C,$(view_corners),$(call macro_libs,$1,$C)) FORCE
	$$(call stamp,timing)

views-$1: $(BUILD)/$1/views/$1.lef $(BUILD)/$1/views/$1.sdc \
          $(foreach C,$(view_corners),$(BUILD)/$1/views/$1$(view_suffix.$C).lib)
endef

define timing_view_rule
$(BUILD)/$1/views/$1$(view_suffix.$2).lib: $(BUILD)/$1/views/lib.stamp
	$$(call run,$(BUILD)/$1/logs/timing_model_$2,env $$(call layout_env,$1,$(lastword $($1.stages))) VIEW=timing CORNER=$2 SDC=$(BUILD)/$1/views/$1.sdc $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl)
endef

$(foreach L,$(LEVELS),$(eval $(call views_rules,$L)))
$(foreach L,$(LEVELS),$(foreach C,$(view_corners),$(eval $(call timing_view_rule,$L,$C))))

# -----------------------------------------------------------------------------
# Whole levels
# -----------------------------------------------------------------------------

$(foreach L,$(LEVELS),$(eval $L: $(BUILD)/$L/$(lastword $($L.stages)).odb))

.PHONY: $(LEVELS) $(foreach L,$(LEVELS),synth-$L views-$L $(addsuffix -$L,$($L.stages)))
