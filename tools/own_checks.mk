# =============================================================================
# own_checks.mk: four-state check in the simulator
# =============================================================================

FOUR_STATE_OUT  := build/four_state
FOUR_STATE_RUNS := regs reset_ctl,seed=5 rate_switch,seed=4
FOUR_STATE_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell

.PHONY: four-state-check four-state-check-cases

$(FOUR_STATE_OUT)/files.f: design.json
	@mkdir -p $(@D)
	{ ls rtl/models/*.sv; \
	  echo $(FOUR_STATE_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  echo $(FOUR_STATE_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v; \
	  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  echo tests/cases/four_state/iecc_four_state.sv; } > $@

# Every run must end with the line FOUR STATE PASS.
four-state-check: $(FOUR_STATE_OUT)/files.f
	@status=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	  $(SIM) sim -f $< --timescale 1ns/1ps --top iecc_four_state $$args +period_ns=1.066667 \
	    > $(FOUR_STATE_OUT)/$$run.log 2>&1; \
	  if grep -q '^FOUR STATE PASS' $(FOUR_STATE_OUT)/$$run.log; then echo "four-state $$run: pass"; \
	  else echo "four-state $$run: FAIL, see $(FOUR_STATE_OUT)/$$run.log"; status=1; fi; \
	done; exit $$status

# An unknown forced onto irq must fail the check.
four-state-check-cases: $(FOUR_STATE_OUT)/files.f
	@$(SIM) sim -f $< --timescale 1ns/1ps --top iecc_four_state +test=regs +force_x_ns=1500 +period_ns=1.066667 \
	  > $(FOUR_STATE_OUT)/forced_x.log 2>&1; \
	if grep -q '^FOUR STATE PASS' $(FOUR_STATE_OUT)/forced_x.log; then \
	  echo "forced unknown on irq: passed the four-state check, but must fail"; exit 1; \
	elif grep -q '^FOUR STATE: irq is' $(FOUR_STATE_OUT)/forced_x.log; then \
	  echo "forced unknown on irq: fails the four-state check, as it must"; \
	else \
	  echo "forced unknown on irq: the check did not run, see $(FOUR_STATE_OUT)/forced_x.log"; exit 1; \
	fi
