# =============================================================================
# own_checks.mk: four-state check in the simulator
# =============================================================================

FOUR_STATE_FILES   := build/four_state/files.f
four_state_out      = build/four_state$(call grade_suffix,$(1))
FOUR_STATE_OUT      = $(call four_state_out,$(GRADE))
FOUR_STATE_RUNS    := regs reset_ctl,seed=5 rate_switch,seed=4
FOUR_STATE_CELLS    = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
FOUR_STATE_THREADS ?= 4
FOUR_STATE_SIM      = $(SIM) sim -f $(FOUR_STATE_FILES) --threads $(FOUR_STATE_THREADS) \
                      --build-threads $(FOUR_STATE_THREADS) --timescale 1ns/1ps --top iecc_four_state

.PHONY: four-state-check four-state-check-cases

$(FOUR_STATE_FILES): design.json
	@mkdir -p $(@D)
	{ ls rtl/models/*.sv; \
	  echo $(FOUR_STATE_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  echo $(FOUR_STATE_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v; \
	  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  echo tests/cases/four_state/iecc_four_state.sv; } > $@

# Every run must end with the line FOUR STATE PASS.
four-state-check: $(FOUR_STATE_FILES)
	@mkdir -p $(FOUR_STATE_OUT)
	@status=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	  $(FOUR_STATE_SIM) $$args $(call grade_periods,$(GRADE)) > $(FOUR_STATE_OUT)/$$run.log 2>&1; \
	  if grep -q '^FOUR STATE PASS' $(FOUR_STATE_OUT)/$$run.log; then echo "four-state $$run: pass"; \
	  else echo "four-state $$run: FAIL, see $(FOUR_STATE_OUT)/$$run.log"; status=1; fi; \
	done; exit $$status

# An unknown forced onto irq must fail the check at every grade.
four-state-check-cases: $(foreach grade,$(GRADES),four-state-check-case-$(grade))

four-state-check-case-%: FORCED_X_LOG = $(call four_state_out,$*)/forced_x.log
four-state-check-case-%: $(FOUR_STATE_FILES)
	@mkdir -p $(call four_state_out,$*)
	@$(FOUR_STATE_SIM) +test=regs +force_x_ns=1500 $(call grade_periods,$*) > $(FORCED_X_LOG) 2>&1; \
	if grep -q '^FOUR STATE PASS' $(FORCED_X_LOG); then \
	  echo "forced unknown on irq$(call grade_label,$*): passed the four-state check, but must fail"; exit 1; \
	elif grep -q '^FOUR STATE: irq is' $(FORCED_X_LOG); then \
	  echo "forced unknown on irq$(call grade_label,$*): fails the four-state check, as it must"; \
	else \
	  echo "forced unknown on irq$(call grade_label,$*): the check did not run, see $(FORCED_X_LOG)"; exit 1; \
	fi
