# =============================================================================
# eco_tools.mk: synthesis and four-state run of the release 1.2 RTL
# =============================================================================

ECO_SYNTH_OUT  = $(ECO_OUT)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_OUT)/iecc_synth.v
ECO_FOUR_STATE = $(ECO_OUT)/four_state

.PHONY: eco-synth eco-four-state-check

# -----------------------------------------------------------------------------
# Synthesis: the same script and constraints as the frozen netlist
# -----------------------------------------------------------------------------

$(ECO_SYNTH_OUT)/files.f: eco/design.json $(ECO_SRC)/patched
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("eco/design.json"))["files"]))' > $@

$(ECO_SYNTH_NETLIST): $(ECO_SYNTH_OUT)/files.f $(wildcard constraints/*.sdc) tools/synth.tcl
	@echo "synthesis of the release 1.2 RTL"
	@rm -rf $(ECO_SYNTH_OUT)/stages
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(ECO_SYNTH_OUT) SYNTH_FILES=$(ECO_SYNTH_OUT)/files.f SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl > $(ECO_SYNTH_OUT)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_SYNTH_OUT)/synth.log; echo "synthesis failed: see $(ECO_SYNTH_OUT)/synth.log"; exit 1; }

eco-synth: $(ECO_SYNTH_NETLIST)
	@tclsh flow/check/vt_share.tcl $(ECO_SYNTH_NETLIST)

# -----------------------------------------------------------------------------
# Four-state run of the release 1.2 RTL
# -----------------------------------------------------------------------------

$(ECO_FOUR_STATE)/files.f: eco/design.json $(ECO_SRC)/patched
	@mkdir -p $(@D)
	{ ls rtl/models/*.sv; \
	  echo $(FOUR_STATE_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  echo $(FOUR_STATE_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v; \
	  python3 -c 'import json; d = json.load(open("eco/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'; \
	  echo tests/cases/four_state/iecc_four_state.sv; } > $@

eco-four-state-check: $(ECO_FOUR_STATE)/files.f
	@status=0; \
	for run in $(FOUR_STATE_RUNS); do \
	  args=$$(echo "+test=$$run" | sed 's/,/ +/g'); \
	  $(SIM) sim -f $< --timescale 1ns/1ps --top iecc_four_state $$args +period_ns=1.066667 \
	    > $(ECO_FOUR_STATE)/$$run.log 2>&1; \
	  if grep -q '^FOUR STATE PASS' $(ECO_FOUR_STATE)/$$run.log; then echo "four-state $$run (release 1.2 RTL): pass"; \
	  else echo "four-state $$run (release 1.2 RTL): FAIL, see $(ECO_FOUR_STATE)/$$run.log"; status=1; fi; \
	done; exit $$status
