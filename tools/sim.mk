# =============================================================================
# sim.mk  poppy scan shift and reset simulations
# =============================================================================

POPPY       ?= poppy
SCAN_SEED   ?= 1

# -----------------------------------------------------------------------------
# Kit cell models
# -----------------------------------------------------------------------------
# The kit models its cells at RVT alone. The run-time copies for LVT and SLVT
# take the cells' names of their flavour and leave out the shared primitives.

SIM_CELLS  := $(BUILD)/sim/cells
KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
sim_cells  := $(SIM_CELLS)/asap7_rvt.v $(SIM_CELLS)/asap7_lvt.v $(SIM_CELLS)/asap7_slvt.v

$(SIM_CELLS)/asap7_rvt.v: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v) $(KIT_MODELS)/empty.v
	@mkdir -p $(@D)
	cat $^ > $@

$(SIM_CELLS)/asap7_lvt.v: $(SIM_CELLS)/asap7_rvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@

$(SIM_CELLS)/asap7_slvt.v: $(SIM_CELLS)/asap7_rvt.v
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $@

sim_models = $(foreach m,$1,tb/models/$m.v)

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------
# The level's last layout stage, flat with the netlists of its hardened
# blocks. A stage without a netlist of its own gets one written from its
# database. The chains, their lengths and inversions are traced from the
# netlists before the run. SCAN_NETLIST=FILE simulates another netlist.

scan_stage   = $(firstword $(foreach s,final route place,$(if $(wildcard $(BUILD)/$1/$s.odb),$s)))
scan_netlist = $(if $(wildcard $(BUILD)/$1/$(call scan_stage,$1).v),$(BUILD)/$1/$(call scan_stage,$1).v,$(BUILD)/$1/scan/layout.v)
scan_clocks  = $(shell sed -n 's/^ *create_clock .*get_ports *{\{0,1\}\([A-Za-z_0-9]*\).*/\1/p' $($1.sdc))
scan_macros  = $($1.macros) $(foreach b,$($1.blocks),$($b.macros))

# $(call scan_layout_netlist,LEVEL): writes the netlist of a stage that has none
scan_layout_netlist = \
  if [ ! -f $(BUILD)/$1/$(call scan_stage,$1).v ]; then \
    mkdir -p $(BUILD)/$1/scan; \
    echo "scan-sim: netlist of $(BUILD)/$1/$(call scan_stage,$1).odb"; \
    env DATABASE=$(BUILD)/$1/$(call scan_stage,$1).odb NETLIST=$(BUILD)/$1/scan/layout.v \
      $(LAYPNR) -no_init -no_splash -threads $(THREADS) -exit scripts/write_netlist.tcl \
      > $(BUILD)/$1/scan/layout.log 2>&1 || { tail -n 20 $(BUILD)/$1/scan/layout.log; exit 1; }; \
  fi

.PHONY: scan-sim
scan-sim: $(addprefix scan-sim-,$(LEVELS))

scan-sim-%: $(sim_cells) FORCE
	@test -n "$(call scan_stage,$*)" || { echo "scan-sim-$*: no placed, routed or final database in $(BUILD)/$*" >&2; exit 1; }
	@$(if $(SCAN_NETLIST),true,$(call scan_layout_netlist,$*))
	@$(foreach b,$($*.blocks),$(call scan_layout_netlist,$b);)
	@mkdir -p $(BUILD)/$*/scan
	@echo "scan-sim-$*: $(or $(SCAN_NETLIST),$(call scan_netlist,$*)) $(foreach b,$($*.blocks),$(call scan_netlist,$b))"
	tclsh scripts/scan_chains.tcl $($*.top) $(BUILD)/$*/scan "$(call scan_clocks,$*)" \
	  $(sim_cells) $(call sim_models,$(call scan_macros,$*)) \
	  $(or $(SCAN_NETLIST),$(call scan_netlist,$*)) $(foreach b,$($*.blocks),$(call scan_netlist,$b))
	@log=$(BUILD)/$*/scan/shift.log; status=0; \
	  /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/$*/scan/shift.time \
	    $(POPPY) sim --top scan_shift_tb -nospecify --threads $(THREADS) -I $(BUILD)/$*/scan \
	    $(sim_cells) $(call sim_models,$(call scan_macros,$*)) \
	    $(or $(SCAN_NETLIST),$(call scan_netlist,$*)) $(foreach b,$($*.blocks),$(call scan_netlist,$b)) \
	    tests/scan/scan_shift_tb.sv +seed=$(SCAN_SEED) > $$log 2>&1 || status=$$?; \
	  { grep '^SCAN MISMATCH' $$log | head -n 20; grep -E '^chain|SCAN (PASS|FAIL)' $$log; } || true; \
	  echo "scan-sim-$*: exit $$status, $$(tail -n 1 $(BUILD)/$*/scan/shift.time)"; \
	  test $$status -eq 0 && grep -q '^SCAN PASS' $$log

# -----------------------------------------------------------------------------
# Reset from an unknown start
# -----------------------------------------------------------------------------
# The RTL of every level together, with the banks' size from the RTL's header
# as the testbench's, and a check bound into every clock gate. RESET_REPLACE=FILES
# takes these files in place of the RTL files of the same names.

reset_top     = $(firstword $(foreach L,$(LEVELS),$(if $($L.blocks),$L)))
reset_rtl     = $(filter-out $(addprefix %/,$(notdir $(RESET_REPLACE))),$(sort $(foreach L,$(LEVELS),$($L.rtl)))) $(RESET_REPLACE)
reset_entries = $(strip $(shell sed -n 's/^ *`define *OQM_ENTRIES_PER_BANK *\([0-9]*\).*/\1/p' rtl/oqm_config.vh))

.PHONY: reset-sim
reset-sim: $(SIM_CELLS)/asap7_rvt.v FORCE
	@mkdir -p $(BUILD)/reset
	@log=$(BUILD)/reset/reset.log; status=0; \
	  /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/reset/reset.time \
	    $(POPPY) sim --top reset_x_tb --threads $(THREADS) -G ENTRIES_PER_BANK=$(reset_entries) \
	    $(reset_rtl) $(SIM_CELLS)/asap7_rvt.v $(call sim_models,$(sort $(foreach L,$(LEVELS),$($L.macros)))) \
	    tests/reset/clock_gate_reset_check.sv tests/reset/reset_x_tb.sv > $$log 2>&1 || status=$$?; \
	  { grep '^RESET X' $$log | head -n 20; grep -E 'RESET (PASS|FAIL)' $$log; } || true; \
	  echo "reset-sim: exit $$status, $$(tail -n 1 $(BUILD)/reset/reset.time)"; \
	  test $$status -eq 0 && grep -q '^RESET PASS' $$log

# -----------------------------------------------------------------------------
# Bank size
# -----------------------------------------------------------------------------
# The testbench's entries run on the RTL of every level, once as sign-off
# builds it and once at each of ENTRIES_SIZES, set by the RTL header's macro.

ENTRIES_SIZES ?= 384 1024
ENTRIES_SEED  ?= 1

entries_rtl   = $(sort $(foreach L,$(LEVELS),$($L.rtl)))
entries_files = $(entries_rtl) $(SIM_CELLS)/asap7_rvt.v $(call sim_models,$(sort $(foreach L,$(LEVELS),$($L.macros)))) \
                tb/oqm_ref_model.sv tb/vireo_oqm_tb.sv

# $(call entries_run,NAME,SIZE,OPTIONS): one run into build/entries/NAME.log
entries_run = log=$(BUILD)/entries/$1.log; run=0; \
  /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/entries/$1.time \
    $(POPPY) sim --threads $(THREADS) $3 $(entries_files) \
    +test=entries +seed=$(ENTRIES_SEED) +entries=$2 > $$log 2>&1 || run=$$?; \
  grep '^ERROR' $$log | head -n 10 || true; \
  if [ $$run -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
    echo "entries-sim $1: PASS, $$(tail -n 1 $(BUILD)/entries/$1.time)"; \
  else \
    echo "entries-sim $1: FAIL, exit $$run, $$(grep -h 'BENCH FAIL' $$log | head -n 1)"; status=1; \
  fi

.PHONY: entries-sim
entries-sim: $(SIM_CELLS)/asap7_rvt.v FORCE
	@mkdir -p $(BUILD)/entries
	@status=0; \
	  $(call entries_run,default,$(reset_entries),--top vireo_oqm_tb); \
	  $(foreach size,$(ENTRIES_SIZES),$(call entries_run,$(size),$(size),--top vireo_oqm_tb -D OQM_ENTRIES_PER_BANK=$(size));) \
	  test $$status -eq 0

# -----------------------------------------------------------------------------
# Latency corner
# -----------------------------------------------------------------------------
# The testbench's latency_corner run on the RTL of every level, as sign-off
# builds it; the latency run ends with the same cases

LATENCY_SEED ?= 1

.PHONY: latency-corner
latency-corner: $(SIM_CELLS)/asap7_rvt.v FORCE
	@mkdir -p $(BUILD)/latency
	@log=$(BUILD)/latency/corner.log; run=0; \
	  /usr/bin/time -f '%e s, %M kB' -o $(BUILD)/latency/corner.time \
	    $(POPPY) sim --top vireo_oqm_tb --threads $(THREADS) $(entries_files) \
	    +test=latency_corner +seed=$(LATENCY_SEED) > $$log 2>&1 || run=$$?; \
	  grep -E '^ERROR|^latency_corner' $$log | head -n 12 || true; \
	  if [ $$run -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "latency-corner: PASS, $$(tail -n 1 $(BUILD)/latency/corner.time)"; \
	  else \
	    echo "latency-corner: FAIL, exit $$run, $$(grep -h 'BENCH FAIL' $$log | head -n 1)"; exit 1; \
	  fi
