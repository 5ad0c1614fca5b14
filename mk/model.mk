# ============================================================================
# model.mk : Murphi protocol models, run outside CI
# ============================================================================

MODEL_SOURCE  := model/murphi
MODEL_OUT     := build/model
MODEL_THREADS := 2
MODEL_SECONDS := 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

MODEL_NAMES   := bank_handoff rmw_pipeline

# Each variant breaks one rule of the specification and must be caught,
# which shows that the checks of its model can fail.
MODEL_VARIANTS := bank_handoff.guard_equal bank_handoff.swap_during_drain \
                  bank_handoff.enable_mid_frame bank_handoff.no_clear_after_mbist \
                  bank_handoff.response_after_reset \
                  rmw_pipeline.no_forward rmw_pipeline.newest_only \
                  rmw_pipeline.oldest_first

edit.bank_handoff.guard_equal          := s/  GUARD   : LATENCY \+ 1;/  GUARD   : LATENCY;/
edit.bank_handoff.swap_during_drain    := s/F_SWAP_WAIT & !drain_busy & !clearing/F_SWAP_WAIT \& !clearing/
edit.bank_handoff.enable_mid_frame     := s/(  enable_request := !enable_request;)/$$1\n  group_enable := enable_request;/
edit.bank_handoff.no_clear_after_mbist := s/  controller := F_CLEAR;\n  start_clear\(\);/  controller := F_IDLE;/
edit.bank_handoff.response_after_reset := s/\n  response_wanted  := false;\n  undefine response_tag;\n  if drain = D_RESPONSE/\n  if drain = D_RESPONSE/
edit.rmw_pipeline.no_forward           := s/FORWARD_DEPTH : 2;/FORWARD_DEPTH : 0;/
edit.rmw_pipeline.newest_only          := s/FORWARD_DEPTH : 2;/FORWARD_DEPTH : 1;/
edit.rmw_pipeline.oldest_first         := s/NEWEST_FIRST  : true;/NEWEST_FIRST  : false;/

MODEL_CAUGHT := $(MODEL_VARIANTS:%=$(MODEL_OUT)/%.caught)

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_OUT)/%.pass) $(MODEL_CAUGHT)
	@grep -h 'states, ' $(MODEL_NAMES:%=$(MODEL_OUT)/%.log)
	@echo "model: $(words $(MODEL_NAMES)) models pass, $(words $(MODEL_VARIANTS)) broken variants caught"

# ----------------------------------------------------------------------------
# models as written
# ----------------------------------------------------------------------------
$(MODEL_OUT)/%.pass: $(MODEL_SOURCE)/%.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) --quiet --threads $(MODEL_THREADS) --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	/usr/bin/time -f 'seconds %e' timeout $(MODEL_SECONDS) $(MODEL_OUT)/$* > $(MODEL_OUT)/$*.log 2>&1; \
	  status=$$?; tail -1 $(MODEL_OUT)/$*.log; \
	  grep -q 'No error found' $(MODEL_OUT)/$*.log && [ $$status -eq 0 ] \
	  || { echo "model $* FAILED, see $(MODEL_OUT)/$*.log"; exit 1; }
	@touch $@

# ----------------------------------------------------------------------------
# broken variants, each must give a counterexample
# ----------------------------------------------------------------------------
$(filter $(MODEL_OUT)/bank_handoff.%,$(MODEL_CAUGHT)): $(MODEL_SOURCE)/bank_handoff.m
$(filter $(MODEL_OUT)/rmw_pipeline.%,$(MODEL_CAUGHT)): $(MODEL_SOURCE)/rmw_pipeline.m

$(MODEL_CAUGHT): $(MODEL_OUT)/%.caught:
	@mkdir -p $(MODEL_OUT)
	perl -0pe '$(edit.$*)' $< > $(MODEL_OUT)/$*.m
	@cmp -s $< $(MODEL_OUT)/$*.m && { echo "variant $* left the model unchanged"; exit 1; } || true
	$(RUMUR) --quiet --threads 1 --output $(MODEL_OUT)/$*.c $(MODEL_OUT)/$*.m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$*.run $(MODEL_OUT)/$*.c -lpthread
	timeout $(MODEL_SECONDS) $(MODEL_OUT)/$*.run > $(MODEL_OUT)/$*.log 2>&1; \
	  grep -q 'error(s) found' $(MODEL_OUT)/$*.log \
	  || { echo "variant $* was not caught"; exit 1; }
	@grep -A2 'error trace for the error' $(MODEL_OUT)/$*.log | grep -v '^\s*$$' | sed -n 2p
	@touch $@
