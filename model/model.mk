# =============================================================================
# model.mk: Murphi protocol models, make model and model-faults
# =============================================================================

MODEL_DIR     := model
MODEL_OUT     := build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300
RUMUR         ?= rumur
MODEL_CC      ?= cc
MODEL_CFLAGS  := -O2 -mcx16

MODELS := iecc_msg iecc_sched

# Each fault names a model and the switch turned off in its copy.
MODEL_FAULTS := \
  iecc_msg:FIX_FETCH_RULE \
  iecc_msg:FIX_READ_BLOCKS_WRITE \
  iecc_msg:FIX_HOLD_TO_CHECK \
  iecc_msg:FIX_RMW_PIN \
  iecc_msg:FIX_WRITE_PIN \
  iecc_msg:FIX_FILL_MASK \
  iecc_msg:FIX_FORWARD_DIRTY \
  iecc_msg:FIX_WRITEBACK_MASK \
  iecc_msg:FIX_FLUSH_WAITS_FILL \
  iecc_msg:FIX_FLUSH_BEFORE_RESET \
  iecc_sched:FIX_WRITE_PIN \
  iecc_sched:FIX_WRITE_WAITS_READ \
  iecc_sched:FIX_FILL_DIRTY_BYPASS \
  iecc_sched:FIX_FILL_READ_BYPASS

RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuck --max-errors 1

.PHONY: model model-faults

# ----------------------------------------------------------------------------
# Models as written
# ----------------------------------------------------------------------------

model: $(MODELS:%=$(MODEL_OUT)/%.log)

$(MODEL_OUT)/%.log: $(MODEL_DIR)/%.m
	@mkdir -p $(MODEL_OUT)
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_OUT)/$*.c $<
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_OUT)/$* $(MODEL_OUT)/$*.c -lpthread
	@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_OUT)/$* > $@.tmp 2>&1; rc=$$?; \
	echo "wall time: $$(( $$(date +%s) - start )) s, exit $$rc" >> $@.tmp; \
	grep -A3 '^State Space Explored' $@.tmp | tail -2; tail -1 $@.tmp; \
	if [ $$rc -ne 0 ] || ! grep -q 'No error found' $@.tmp; then \
	  echo "model $* FAILED, see $@.tmp"; exit 1; fi; \
	mv $@.tmp $@

# ----------------------------------------------------------------------------
# Faulted copies, each must fail
# ----------------------------------------------------------------------------

model-faults:
	@mkdir -p $(MODEL_OUT)/faults
	@status=0; \
	for fault in $(MODEL_FAULTS); do \
	  name=$${fault%%:*}; switch=$${fault#*:}; \
	  base=$(MODEL_OUT)/faults/$$name.$$switch; \
	  sed -E "s/^( *$$switch *: *)true;/\1false;/" $(MODEL_DIR)/$$name.m > $$base.m; \
	  if cmp -s $(MODEL_DIR)/$$name.m $$base.m; then \
	    echo "$$fault: switch not found"; status=1; continue; fi; \
	  $(RUMUR) $(RUMUR_FLAGS) --output $$base.c $$base.m && \
	  $(MODEL_CC) $(MODEL_CFLAGS) -o $$base $$base.c -lpthread || { status=1; continue; }; \
	  timeout $(MODEL_TIMEOUT) $$base > $$base.log 2>&1; rc=$$?; \
	  if grep -q 'No error found' $$base.log || [ $$rc -eq 124 ]; then \
	    echo "$$fault: NOT SEEN TO FAIL"; status=1; \
	  else \
	    echo "$$fault: fails as expected: $$(sed -n '/error trace for the error/{n;n;p;q}' $$base.log | sed 's/^[[:space:]]*//')"; \
	  fi; \
	done; exit $$status
