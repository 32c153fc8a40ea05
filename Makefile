# =============================================================================
# Makefile  vireo-oqm build of every level and stage
# =============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

BUILD   := build
THREADS ?= 8

.PHONY: all help clean FORCE
all:

# -----------------------------------------------------------------------------
# Levels
# -----------------------------------------------------------------------------
# Each flow/NAME/level.mk adds NAME to LEVELS and names its sources, macros and
# layout stages. tools/flow.mk then gives every level the same targets:
#
#   make synth-NAME      gate netlist at the slow corner
#   make floorplan-NAME  die, macros, pins, taps, power grid and scan flops
#   make place-NAME      global placement, scan chains, repair, legal placement
#   make views-NAME      abstract LEF, timing model and SDC for the level above
#   make early-NAME      sign-off's early check on the placed DEF
#   make handoff-NAME    every view of the level in build/handoff/NAME
#   make NAME            every stage that the level has scripts for

LEVELS :=
include $(sort $(wildcard flow/*/level.mk))

all: $(LEVELS) $(addprefix gds-,$(LEVELS))

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------
# A stage's stamp holds the digest of its settings and of every input, and is
# rewritten only when that digest changes. A stage therefore runs again when
# the content of an input changes, and never for a new date alone. Each stamp
# rule lists FORCE, so the digest is taken on every call.

# $(call stamp,SETTINGS): the recipe of a stamp rule
stamp = @mkdir -p $(@D); new=$@.$$$$; \
  { printf '%s\n' '$1'; sha256sum $(sort $(filter-out FORCE,$^)); } > $$new; \
  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "new inputs: $@"; fi

FORCE:

# -----------------------------------------------------------------------------
# Tool rules
# -----------------------------------------------------------------------------

include tools/flow.mk
include tools/checks.mk
include tools/equiv.mk
include tools/sim.mk
include tools/handoff.mk
include $(sort $(wildcard flow/*/rules.mk))

# -----------------------------------------------------------------------------
# Sign-off's early check
# -----------------------------------------------------------------------------

early-%: $(BUILD)/%/place.odb
	signoff run signoff/$*.toml --early $(BUILD)/$*/place.def

# -----------------------------------------------------------------------------
# Sign-off of every level
# -----------------------------------------------------------------------------
# Every level built to GDS, sign-off's whole run of the bank and then of the
# top, and the project's own scripts. scripts/signoff_all.sh prints one line
# a check and writes them to build/signoff/summary.txt. It runs outside CI.

.PHONY: signoff
signoff:
	bash scripts/signoff_all.sh

# -----------------------------------------------------------------------------
# Protocol models
# -----------------------------------------------------------------------------

ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
.PHONY: model
model:
	@echo "model/model.mk is missing, so no model can run" >&2; exit 1
endif

# -----------------------------------------------------------------------------
# Unit benches
# -----------------------------------------------------------------------------
# The descriptor store, add tracker and move pool alone

.PHONY: unit-tests
unit-tests:
	OUT=$(BUILD)/units bash tests/top_smoke/run.sh units

# -----------------------------------------------------------------------------
# Housekeeping
# -----------------------------------------------------------------------------

help:
	@echo "levels: $(LEVELS)"
	@for level in $(LEVELS); do \
	  echo "  make synth-$$level floorplan-$$level place-$$level views-$$level early-$$level handoff-$$level"; \
	done
	@echo "  make handoff signoff"

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------
# scripts/ci.sh runs these steps and prints the count of passes and failures.

.PHONY: ci ci-lock ci-floorplan-check
ci:
	bash scripts/ci.sh

ci-lock:
	signoff lock

ci-function-%:
	signoff run signoff/$*.toml --only lock,design,bench --out $(BUILD)/signoff/$*.function

# Line and branch coverage of the bench, and the mutants drawn at the level
ci-mutants-%:
	signoff run signoff/$*.toml --only coverage,mutants --out $(BUILD)/signoff/$*.mutants

# Every stage of each level, the top on the bank's views
ci-layout-oqm_bank:
	$(MAKE) --no-print-directory THREADS=$(THREADS) oqm_bank

ci-layout-vireo_oqm: ci-layout-oqm_bank
	$(MAKE) --no-print-directory THREADS=$(THREADS) views-oqm_bank
	$(MAKE) --no-print-directory THREADS=$(THREADS) vireo_oqm gds-vireo_oqm

ci-early-%:
	$(MAKE) --no-print-directory THREADS=$(THREADS) early-$*

ci-floorplan-check:
	$(MAKE) --no-print-directory THREADS=$(THREADS) check-floorplan

ci-equiv-%:
	$(MAKE) --no-print-directory THREADS=$(THREADS) equiv-$*

# Sign-off's own routing and timing checks on each level's routed layout
ci-routed-%:
	signoff run signoff/$*.toml --only routing,slack --out $(BUILD)/signoff/$*.routed

ci-scan-sim-%:
	$(MAKE) --no-print-directory THREADS=$(THREADS) scan-sim-$*

ci-reset-sim:
	$(MAKE) --no-print-directory THREADS=$(THREADS) reset-sim

# The testbench's entries run with the top at three sizes
ci-entries-sim:
	$(MAKE) --no-print-directory THREADS=$(THREADS) entries-sim

ci-unit-tests:
	$(MAKE) --no-print-directory unit-tests

# The top's static drop with each bank's power spread over its supply pins
ci-ir-layers:
	$(MAKE) --no-print-directory THREADS=$(THREADS) ir-layers
