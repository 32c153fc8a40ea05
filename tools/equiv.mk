# =============================================================================
# equiv.mk  eqcheck proof of each level's last netlist
# =============================================================================

EQUIV_WALL_S       ?= 3600
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_SCAN_HOLD    ?= scan_en

# The last layout stage present. A hardened block below the level is read
# from its Liberty view, as in synthesis, so it is a box in both designs.
# EQUIV_NETLIST=FILE proves another netlist of the level.
equiv_stage    = $(firstword $(foreach s,final route place,$(if $(wildcard $(BUILD)/$1/$s.odb),$s)))
equiv_clocks   = $(shell sed -n 's/^ *create_clock .*get_ports *{\{0,1\}\([A-Za-z_0-9]*\).*/\1/p' $($1.sdc))
equiv_libs     = $(call slow_libs,$($1.vts)) $(call macro_libs,$1)

.PHONY: equiv
equiv: $(addprefix equiv-,$(LEVELS))

equiv-%: FORCE
	@test -n "$(call equiv_stage,$*)" || { echo "equiv-$*: no placed, routed or final database in $(BUILD)/$*" >&2; exit 1; }
	@echo "equiv-$*: last stage $(call equiv_stage,$*)"
	@env $(call synth_env,$*) \
	  WORK_DIR=$(BUILD)/$*/equiv FLOW_SYNTH=$(BUILD)/$*/synth.v \
	  NETLIST=$(or $(EQUIV_NETLIST),$(BUILD)/$*/$(call equiv_stage,$*).v) NETLIST_GIVEN=$(EQUIV_NETLIST) \
	  DATABASE=$(BUILD)/$*/$(call equiv_stage,$*).odb WRITE_NETLIST=scripts/write_netlist.tcl \
	  REF_LIB_FILES="$(call equiv_libs,$*)" \
	  CLOCKS="$(call equiv_clocks,$*)" SCAN_OUTPUTS="$(EQUIV_SCAN_OUTPUTS)" SCAN_HOLD="$(EQUIV_SCAN_HOLD)" \
	  WALL_S=$(EQUIV_WALL_S) \
	  tools/equiv.sh
