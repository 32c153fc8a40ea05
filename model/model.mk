# =============================================================================
# model.mk  Murphi protocol model runs
# =============================================================================

MODEL_DIR     := $(BUILD)/model
MODEL_RUMUR   := rumur --threads 4 --deadlock-detection stuck
MODEL_CC      := cc -std=gnu11 -O2 -mcx16
MODEL_SECONDS := 300

.PHONY: model model-faults

# -----------------------------------------------------------------------------
# Runs: source model, then the constants a run sets
# -----------------------------------------------------------------------------

messages_standing_pool       := oqm_messages SCOPE_RUN=0 MOVE_CREDITS=1
messages_standing_types      := oqm_messages SCOPE_RUN=1 MOVE_CREDITS=1
messages_asked_pool          := oqm_messages SCOPE_RUN=0 MOVE_CREDITS=1 CREDIT_RULE=CREDITS_ASKED MI_REQ_LAG=false
messages_asked_types         := oqm_messages SCOPE_RUN=1 MOVE_CREDITS=1 CREDIT_RULE=CREDITS_ASKED MI_REQ_LAG=false
pipeline                     := oqm_bank_pipe

# Pool of two shared places, exchange scope
messages_standing_exchange   := oqm_messages SCOPE_RUN=2 SHARED=2 CORES=3 MOVE_CREDITS=1
messages_asked_exchange      := oqm_messages SCOPE_RUN=2 SHARED=2 CORES=3 MOVE_CREDITS=1 CREDIT_RULE=CREDITS_ASKED MI_REQ_LAG=false

MODEL_RUNS := messages_standing_pool messages_standing_types messages_asked_pool messages_asked_types pipeline \
              messages_standing_exchange messages_asked_exchange

# Faults, each with a line its counterexample must print
fault_early_free             := oqm_messages MOVE_CREDITS=1 FAULT=FAULT_EARLY_FREE
fault_no_exchange            := oqm_messages MOVE_CREDITS=1 FAULT=FAULT_NO_EXCHANGE
fault_no_forward             := oqm_bank_pipe FAULT=FAULT_NO_FORWARD
fault_valid_tail             := oqm_bank_pipe FAULT=FAULT_VALID_TAIL
fault_reserve_by_entry       := oqm_messages SCOPE_RUN=2 SHARED=2 CORES=3 MOVE_CREDITS=1 CREDIT_RULE=CREDITS_ASKED MI_REQ_LAG=false FAULT=FAULT_RESERVE_BY_ENTRY

fault_early_free_error       := move grants counted on both sides
fault_no_exchange_error      := work in flight and no step to take it on
fault_no_forward_error       := front of a list is its head
fault_valid_tail_error       := front of a list is its head
fault_reserve_by_entry_error := joined out of order

MODEL_FAULTS := fault_early_free fault_no_exchange fault_no_forward fault_valid_tail fault_reserve_by_entry

# -----------------------------------------------------------------------------
# Build and run one checker
# -----------------------------------------------------------------------------

# Each constant is set in a copy of the model, and a setting that matches no
# line stops the run, so a renamed constant cannot go unnoticed.
$(MODEL_DIR)/%.log: model/oqm_messages.m model/oqm_bank_pipe.m FORCE
	@command -v rumur > /dev/null || { echo "rumur is missing (apt-get install -y rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_DIR)
	cp model/$(word 1,$($*)).m $(MODEL_DIR)/$*.m
	@for setting in $(wordlist 2,20,$($*)); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^\(  $$name: *\)[^;]*;/\1$$value;/" $(MODEL_DIR)/$*.m; \
	  grep -q "^  $$name: *$$value;" $(MODEL_DIR)/$*.m || { echo "no constant $$name in $(word 1,$($*)).m" >&2; exit 1; }; \
	done
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$*.c $(MODEL_DIR)/$*.m
	$(MODEL_CC) -o $(MODEL_DIR)/$* $(MODEL_DIR)/$*.c -lpthread
	@status=0; /usr/bin/time -f "wall %e s, memory %M KB" timeout $(MODEL_SECONDS) $(MODEL_DIR)/$* > $@.part 2>&1 || status=$$?; \
	grep -v "states explored" $@.part > $@; rm $@.part; \
	echo "exit $$status" >> $@; \
	grep -A2 "^State Space Explored" $@ | tail -1 || true; tail -2 $@ | head -1

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# Every correct model must end in time with no error, no unhit cover and exit 0
model: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_RUNS)))
	@failed=0; for run in $(MODEL_RUNS); do \
	  log=$(MODEL_DIR)/$$run.log; \
	  if grep -q "^exit 0$$" $$log && grep -q "No error found" $$log; then echo "PASS $$run"; \
	  else echo "FAIL $$run (see $$log)"; failed=1; fi; \
	done; exit $$failed

# Every broken model must be caught with its own counterexample
model-faults: $(addprefix $(MODEL_DIR)/,$(addsuffix .log,$(MODEL_FAULTS)))
	@failed=0; for run in $(MODEL_FAULTS); do \
	  log=$(MODEL_DIR)/$$run.log; \
	  case $$run in \
	    fault_early_free) expect="$(fault_early_free_error)";; \
	    fault_no_exchange) expect="$(fault_no_exchange_error)";; \
	    fault_no_forward) expect="$(fault_no_forward_error)";; \
	    fault_valid_tail) expect="$(fault_valid_tail_error)";; \
	    fault_reserve_by_entry) expect="$(fault_reserve_by_entry_error)";; \
	  esac; \
	  if grep -q "^exit 1$$" $$log && grep -q "$$expect" $$log; then echo "CAUGHT $$run: $$expect"; \
	  else echo "MISSED $$run (see $$log)"; failed=1; fi; \
	done; exit $$failed
