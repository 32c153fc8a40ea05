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
