# =============================================================================
# checks.mk  floorplan and scan check of each placed level
# =============================================================================
# scripts/check_floorplan.tcl runs in laypnr on a level's placed database and
# exits 1 if any target fails; the failed lines are shown.

.PHONY: check-floorplan

check-floorplan-%: $(BUILD)/%/place.odb scripts/check_floorplan.tcl signoff/%.limits.toml FORCE
	@mkdir -p $(BUILD)/$*/logs
	@log=$(BUILD)/$*/logs/check_floorplan.log; status=0; \
	  env LEVEL=$* DATABASE=$< $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/check_floorplan.tcl \
	    > $$log 2>&1 || status=$$?; \
	  grep -E '^(FAIL|floorplan check)' $$log || tail -n 20 $$log; \
	  exit $$status

check-floorplan: $(addprefix check-floorplan-,$(LEVELS))

# =============================================================================
# Flat timing and the project's own measures
# =============================================================================
# scripts/flat_timing.tcl times the top flat with every instance of its
# hardened blocks, from the final netlist and SPEF of each level, in one laypnr
# session for each mode and corner with that corner's Liberty alone.
# scripts/measure_level.tcl measures a level's last database. Both print
# MEASURE lines and exit 1 on any failure. The limits are the specification's.
# scripts/flat_table.py gathers the flat summaries into build/flat/table.rst.

.PHONY: flat-timing flat-table

FLAT_SKEW_LIMIT      ?= 120
PARTITION_SKEW_LIMIT ?= 60
INSERTION_LIMIT      ?= 650
HOLD_BUFFER_LIMIT    ?= 7
SLVT_LIMIT           ?= 25
CHANNEL_LIMIT        ?= 12

# Typical runs too, for the bank clock arrivals given to integration. The
# kit's SRAM views are one typical Liberty, read at every corner.
flat_modes   := func shift
flat_corners := slow typical fast
FLAT_CLOCK   ?= clk

# The top is the level that holds hardened blocks
flat_top    = $(firstword $(foreach L,$(LEVELS),$(if $($L.blocks),$L)))
flat_blocks = $($(flat_top).blocks)
flat_vts    = $(sort $(foreach L,$(flat_top) $(flat_blocks),$($L.vts)))
flat_macros = $(sort $(foreach L,$(flat_top) $(flat_blocks),$($L.macros)))
flat_libs   = $(call $1_libs,$(flat_vts)) $(foreach m,$(flat_macros),$(KIT_LIBS)/$m.lib)
flat_sdc.func  = $($(flat_top).sdc)
flat_sdc.shift = $($(flat_top).shift_sdc)

# The last stage writes the netlist and the parasitics beside its database
$(foreach L,$(LEVELS),$(eval $(call last_stage,$L).v $(call last_stage,$L).spef: $(call last_stage,$L).odb ;))

# FLAT_ESTIMATE=1 lets the top go without extracted parasitics, or take
# estimated ones from FLAT_TOP_SPEF, and marks every result as an estimate.
FLAT_ESTIMATE    ?= 0
FLAT_TOP_NETLIST ?= $(call last_stage,$(flat_top)).v
FLAT_TOP_SPEF    ?= $(call last_stage,$(flat_top)).spef
FLAT_BLOCK_NETLISTS ?= $(foreach b,$(flat_blocks),$(call last_stage,$b).v)
FLAT_BLOCK_SPEFS    ?= $(foreach b,$(flat_blocks),$(call last_stage,$b).spef)
flat_inputs = $(FLAT_TOP_NETLIST) $(if $(filter 1,$(FLAT_ESTIMATE)),,$(FLAT_TOP_SPEF)) \
              $(FLAT_BLOCK_NETLISTS) $(FLAT_BLOCK_SPEFS)

flat_env = MODE=$1 CORNER=$2 TOP=$($(flat_top).top) CLOCK=$(FLAT_CLOCK) OUT_DIR=$(BUILD)/flat/$1_$2 \
  LIB_FILES="$(call flat_libs,$2)" SDC=$(flat_sdc.$1) ESTIMATE=$(FLAT_ESTIMATE) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) BLOCKS="$(foreach b,$(flat_blocks),$($b.top))" \
  BLOCK_NETLISTS="$(FLAT_BLOCK_NETLISTS)" BLOCK_SPEFS="$(FLAT_BLOCK_SPEFS)" \
  SKEW_LIMIT=$(FLAT_SKEW_LIMIT) PARTITION_SKEW_LIMIT=$(PARTITION_SKEW_LIMIT) INSERTION_LIMIT=$(INSERTION_LIMIT)

define flat_rule
.PHONY: flat-timing-$1-$2
flat-timing-$1-$2: $(flat_inputs) scripts/flat_timing.tcl $(flat_sdc.$1) FORCE
	@mkdir -p $(BUILD)/flat/$1_$2
	@log=$(BUILD)/flat/$1_$2/run.log; status=0; \
	  env $$(call flat_env,$1,$2) $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/flat_timing.tcl \
	    > $$$$log 2>&1 || status=$$$$?; \
	  grep -E '^(MEASURE|FAIL|ESTIMATE|INFO)' $$$$log || tail -n 20 $$$$log; \
	  exit $$$$status
endef
$(foreach M,$(flat_modes),$(foreach C,$(flat_corners),$(eval $(call flat_rule,$M,$C))))

# Every mode and corner, one session at a time; the target fails if any run does
flat-timing:
	@status=0; \
	  for run in $(foreach M,$(flat_modes),$(foreach C,$(flat_corners),$M-$C)); do \
	    $(MAKE) --no-print-directory flat-timing-$$run || status=1; \
	  done; \
	  exit $$status

# Every mode and corner as a column, whether it ran or not
flat-table: scripts/flat_table.py FORCE
	@mkdir -p $(BUILD)/flat
	@table=$(BUILD)/flat/table.rst; \
	  python3 scripts/flat_table.py --modes "$(flat_modes)" --corners "$(flat_corners)" $(BUILD)/flat \
	    > $$table.new || { rm -f $$table.new; exit 1; }; \
	  mv $$table.new $$table; \
	  echo "flat table: $$table"

# Hold buffers and SLVT share at every level, channels where a level holds
# hardened blocks. MEASURE_STAGE=S measures another stage's database.
define measure_rule
.PHONY: measure-$1
measure-$1: $(BUILD)/$1/$(or $(MEASURE_STAGE),$(lastword $($1.stages))).odb scripts/measure_level.tcl FORCE
	@mkdir -p $(BUILD)/$1/measure
	@log=$(BUILD)/$1/measure/run.log; status=0; \
	  env LEVEL=$1 DATABASE=$$< OUT_DIR=$(BUILD)/$1/measure \
	    MEASURES="hold_buffer_area slvt_share $(if $($1.blocks),channel_width)" \
	    HOLD_BUFFER_LIMIT=$(HOLD_BUFFER_LIMIT) SLVT_LIMIT=$(SLVT_LIMIT) CHANNEL_LIMIT=$(CHANNEL_LIMIT) \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/measure_level.tcl > $$$$log 2>&1 || status=$$$$?; \
	  grep -E '^(MEASURE|FAIL)' $$$$log || tail -n 20 $$$$log; \
	  exit $$$$status
endef
$(foreach L,$(LEVELS),$(eval $(call measure_rule,$L)))

# =============================================================================
# Static drop by layer
# =============================================================================
# scripts/ir_layers.tcl solves the top's static drop in laypnr from its bump
# squares, with the share of each layer group, and adds the bank's drop from
# its own sign-off report. Every instance draws the workload's power: from the
# top's per-instance power of a sign-off run when IR_INSTANCES exists, or else
# the layout tool's at IR_ACTIVITY scaled to the top's total in
# IR_FIGURES (IR_POWER=instances or scaled forces one). Each bank draws its own
# power_mw from IR_FIGURES. The target exits 1 if the top is over its share,
# or the bank's report gives more than the bank's share or a sum over the
# total. IR_REQUIRE_BANK=1 also fails when the bank's report is missing.

IR_LIMIT        ?= 1.5
IR_BANK_LIMIT   ?= 1.0
IR_TOTAL_LIMIT  ?= 2.5
IR_POWER        ?= auto
IR_ACTIVITY     ?= 0.2
IR_REQUIRE_BANK ?= 0
IR_FIGURES      ?= runs/signoff.csv
IR_MACRO_POWER  ?= signoff/vireo_oqm.limits.toml signoff/vireo_oqm.toml
IR_INSTANCES    ?= $(BUILD)/signoff/vireo_oqm/power/instances.tsv
IR_BANK_REPORT  ?= $(BUILD)/signoff/oqm_bank/report.json
IR_DATABASE     ?= $(BUILD)/vireo_oqm/final.odb
IR_SPEF         ?= $(BUILD)/vireo_oqm/final.spef
IR_BANK_LIB     ?= $(BUILD)/oqm_bank/views/oqm_bank_typical.lib
IR_OUT          ?= $(BUILD)/vireo_oqm/ir

.PHONY: ir-layers
ir-layers: $(IR_DATABASE) scripts/ir_layers.tcl scripts/bump_sources.py FORCE
	@mkdir -p $(IR_OUT)
	@python3 scripts/bump_sources.py $(IR_OUT)
	@log=$(IR_OUT)/run.log; status=0; \
	  env $(call layout_env,vireo_oqm,final) DATABASE=$< SPEF=$(IR_SPEF) OUT=$(IR_OUT) BANK_LIB=$(IR_BANK_LIB) \
	    POWER=$(IR_POWER) ACTIVITY=$(IR_ACTIVITY) INSTANCES=$(IR_INSTANCES) FIGURES=$(IR_FIGURES) \
	    MACRO_POWER_FILES="$(IR_MACRO_POWER)" BANK_REPORT=$(IR_BANK_REPORT) REQUIRE_BANK=$(IR_REQUIRE_BANK) \
	    LIMIT=$(IR_LIMIT) BANK_LIMIT=$(IR_BANK_LIMIT) TOTAL_LIMIT=$(IR_TOTAL_LIMIT) \
	    $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/ir_layers.tcl > $$log 2>&1 || status=$$?; \
	  grep -E '^(IR|FAIL)' $$log || tail -n 20 $$log; \
	  [ $$status -ne 0 ] || ! grep -q '^FAIL' $$log || status=1; \
	  exit $$status
