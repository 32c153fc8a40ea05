# =============================================================================
# flow.mk  synthesis and layout rules for every level
# =============================================================================

GATESYN      ?= gatesyn
LAYPNR       ?= laypnr
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# -----------------------------------------------------------------------------
# Kit at the slow corner
# -----------------------------------------------------------------------------

KIT_LIBS := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# $(call slow_libs,RVT LVT): the slow-corner Liberty files of these flavours
slow_libs = $(foreach vt,$1, \
  $(KIT_LIBS)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIBS)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIBS)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)

# $(call cell_lefs,RVT LVT): the cell LEF of each flavour
cell_lefs = $(foreach vt,$1,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

# Views of the kit's macros and of the hardened levels below level $1
macro_lefs = $(foreach m,$($1.macros),$(PLATFORM_DIR)/lef/$m.lef) \
             $(foreach b,$($1.blocks),$(BUILD)/$b/views/$b.lef)
macro_libs = $(foreach m,$($1.macros),$(KIT_LIBS)/$m.lib) \
             $(foreach b,$($1.blocks),$(BUILD)/$b/views/$b.lib)

# Defaults that a level.mk may set otherwise
$(foreach L,$(LEVELS),$(eval $L.top       ?= $L))
$(foreach L,$(LEVELS),$(eval $L.sdc       ?= constraints/$L.func.sdc))
$(foreach L,$(LEVELS),$(eval $L.synth_vts ?= RVT))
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
  DONT_USE="$($1.synth_dont_use)"

define synth_rules
$(BUILD)/$1/synth.stamp: $($1.rtl) $($1.sdc) $(call macro_libs,$1)
synth-$1: $(BUILD)/$1/synth.v
endef
$(foreach L,$(LEVELS),$(eval $(call synth_rules,$L)))

$(BUILD)/%/synth.stamp: tools/synth.tcl FORCE
	$(call stamp,top=$($*.top) vts=$($*.synth_vts) dont_use=$($*.synth_dont_use) tool=$(shell $(GATESYN) --version 2>&1 | head -n 1))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call run,$(@D)/logs/synth,env $(call synth_env,$*) $(GATESYN) tools/synth.tcl)
	@grep -h 'cells\|slack' $(@D)/reports/synth.summary

# Elaboration alone, to see whether the RTL of a level compiles
elab-%: FORCE
	@mkdir -p $(BUILD)/$*/logs
	$(call run,$(BUILD)/$*/logs/elab,$(GATESYN) elab --top $($*.top) $(foreach f,$(call slow_libs,$($*.synth_vts)) $(call macro_libs,$*),--lib $f) -o $(BUILD)/$*/elab.v $($*.rtl))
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
# The abstract comes from the floorplan, whose pins and outline are final. The
# timing model comes from the placement, in a session of one corner, with an SDC
# that has no set_driving_cell: otherwise the clock port's driver is counted
# into every arc.

define views_rules
$(BUILD)/$1/views/$1.sdc: $($1.sdc)
	@mkdir -p $$(@D)
	grep -v '^ *set_driving_cell' $$< > $$@

$(BUILD)/$1/views/lef.stamp: $(BUILD)/$1/floorplan.odb flow/lib/views.tcl flow/lib/stage.tcl FORCE
	$$(call stamp,abstract)

$(BUILD)/$1/views/$1.lef: $(BUILD)/$1/views/lef.stamp
	$$(call run,$(BUILD)/$1/logs/abstract,env $$(call layout_env,$1,floorplan) VIEW=abstract $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl)

$(BUILD)/$1/views/lib.stamp: $(BUILD)/$1/place.odb $(BUILD)/$1/views/$1.sdc flow/lib/views.tcl flow/lib/stage.tcl FORCE
	$$(call stamp,timing)

$(BUILD)/$1/views/$1.lib: $(BUILD)/$1/views/lib.stamp
	$$(call run,$(BUILD)/$1/logs/timing_model,env $$(call layout_env,$1,place) VIEW=timing SDC=$(BUILD)/$1/views/$1.sdc $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit flow/lib/views.tcl)

views-$1: $(BUILD)/$1/views/$1.lef $(BUILD)/$1/views/$1.lib $(BUILD)/$1/views/$1.sdc
endef
$(foreach L,$(LEVELS),$(eval $(call views_rules,$L)))

# -----------------------------------------------------------------------------
# Whole levels
# -----------------------------------------------------------------------------

$(foreach L,$(LEVELS),$(eval $L: $(BUILD)/$L/$(lastword $($L.stages)).odb))

.PHONY: $(LEVELS) $(foreach L,$(LEVELS),synth-$L views-$L $(addsuffix -$L,$($L.stages)))
