# =============================================================================
# unit_benches.mk: unit testbenches at either speed grade
# =============================================================================

UNIT_PERIPH_BENCHES := clk_ctrl mapper regs rf
UNIT_BENCHES        := $(UNIT_PERIPH_BENCHES) iecc_dp_smoke
UNIT_BENCH_FILES    := build/unit_benches/files.f
UNIT_BENCH_THREADS  ?= 1
UNIT_BENCH_TIMEOUT  ?= 300
UNIT_BENCH_CELLS     = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
UNIT_BENCH_RTL      := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
unit_bench_out       = build/unit_benches$(call grade_suffix,$(1))
unit_bench_args      = $(call grade_periods,$(1)) +least_phase_ns=$(call grade_least_phase,$(1)) \
                       +crossing_bound_ns=$(call grade_crossing_bound,$(1))

UNIT_BENCH_SIM = $(SIM) sim -f $(UNIT_BENCH_FILES) --threads $(UNIT_BENCH_THREADS) \
                 --build-threads $(UNIT_BENCH_THREADS) --timescale 1ns/1ps

# -----------------------------------------------------------------------------
# Pass lines
# -----------------------------------------------------------------------------

UNIT_BENCH_PASS_clk_ctrl      := CLK_CTRL PASS
UNIT_BENCH_PASS_mapper        := MAPPER PASS: [0-9]+ indices checked
UNIT_BENCH_PASS_regs          := REGS PASS
UNIT_BENCH_PASS_rf            := RF PASS
UNIT_BENCH_PASS_iecc_dp_smoke := SMOKE PASS

# -----------------------------------------------------------------------------
# One run and its verdict
# -----------------------------------------------------------------------------

# Arguments: bench, grade, folder, command. A bench passes only on exit 0 with
# its own pass line in the log. The recipe itself ends well, so that every
# bench runs and the summary reports each one.
define unit_bench_run
mkdir -p $(3); rm -f $(3)/verdict; \
timeout $(UNIT_BENCH_TIMEOUT) $(4) > $(3)/run.log 2>&1; status=$$?; \
if [ $$status = 124 ]; then verdict=FAIL; reason="timed out after $(UNIT_BENCH_TIMEOUT) s"; \
elif [ $$status != 0 ]; then verdict=FAIL; reason="exit $$status"; \
elif ! grep -qxE '$(UNIT_BENCH_PASS_$(1))' $(3)/run.log; then verdict=FAIL; reason="no pass line"; \
else verdict=PASS; reason=; fi; \
printf '%-14s %-5s %-5s %s%s\n' $(1) $(2) $$verdict $(3)/run.log "$${reason:+  ($$reason)}" > $(3)/verdict
endef

# Arguments: folder, grade, benches. One line a bench, and a false status if
# any bench failed or left no verdict.
define unit_bench_summary
status=0; \
for bench in $(3); do \
  verdict=$(1)/$$bench/verdict; \
  if [ -s $$verdict ]; then cat $$verdict; else printf '%-14s %-5s %-5s %s\n' $$bench $(2) FAIL "no verdict in $(1)/$$bench"; fi; \
  [ "$$(awk '{print $$3}' $$verdict 2>/dev/null)" = PASS ] || status=1; \
done; \
[ $$status = 0 ]
endef

# -----------------------------------------------------------------------------
# Builds
# -----------------------------------------------------------------------------

$(UNIT_BENCH_FILES): design.json
	@mkdir -p $(@D)
	@{ ls rtl/models/*.sv; \
	  echo $(UNIT_BENCH_CELLS)/asap7sc7p5t_SEQ_RVT_TT_220101.v; \
	  echo $(UNIT_BENCH_CELLS)/asap7sc7p5t_SIMPLE_RVT_TT_201020.v; \
	  echo $(UNIT_BENCH_RTL) | tr ' ' '\n'; } > $@

# The smoke test goes through its own script, which judges the run.
UNIT_BENCH_SMOKE = $(UNIT_BENCH_SIM) tests/cases/datapath/iecc_dp_smoke_tb.sv --top iecc_dp_smoke_tb
unit_bench_smoke = env SMOKE_OUT=$(1) SMOKE_SIM="$(UNIT_BENCH_SMOKE)" tests/cases/datapath/run.sh

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

.PHONY: unit-benches unit-benches-grades unit-benches-case

unit-benches: unit-benches-$(GRADE)

unit-benches-grades: $(foreach grade,$(GRADES),unit-benches-$(grade))

# Targets unit-bench-GRADE-NAME
unit-bench-%: BENCH_GRADE = $(word 3,$(subst -, ,$@))
unit-bench-%: BENCH_NAME  = $(word 4,$(subst -, ,$@))
unit-bench-%: BENCH_OUT   = $(call unit_bench_out,$(BENCH_GRADE))/$(BENCH_NAME)

unit-bench-%: $(UNIT_BENCH_FILES)
	@$(call unit_bench_run,$(BENCH_NAME),$(BENCH_GRADE),$(BENCH_OUT),$(UNIT_BENCH_SIM) \
	  tests/cases/periph/$(BENCH_NAME)_tb.sv --top $(BENCH_NAME)_tb $(call unit_bench_args,$(BENCH_GRADE)))

unit-bench-%-iecc_dp_smoke: $(UNIT_BENCH_FILES)
	@$(call unit_bench_run,iecc_dp_smoke,$*,$(BENCH_OUT),$(call unit_bench_smoke,$(BENCH_OUT)) \
	  $(call unit_bench_args,$*))

unit-benches-%: $(foreach bench,$(UNIT_BENCHES),unit-bench-%-$(bench))
	@$(call unit_bench_summary,$(call unit_bench_out,$*),$*,$(UNIT_BENCHES))

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# The clock mux bench at the LPDDR5X-8533 clocks, held to the base grade's
# least phase of 0.480 ns, must fail on that phase alone. The smoke test,
# told to expect a wrong first bit in its one read of granule 5000, must fail
# on that read alone and with a false exit status.
UNIT_CASE_OUT   := build/unit_benches_case
UNIT_CASE_SMOKE := $(UNIT_CASE_OUT)/iecc_dp_smoke

# The register unit bench on release 2.2's register unit, at either grade,
# must fail on its command word check alone: the FUNC_LO sweep reports
# failing cases, every error line is the check's, and the bench counts as
# many errors as the check has misses.
UNIT_CASE_REGS_RTL   := tests/cases/periph/iecc_regs_release_2_2.sv
UNIT_CASE_REGS_FILES := $(UNIT_CASE_OUT)/files_release_2_2.f
unit_case_regs_out    = $(UNIT_CASE_OUT)/release_2_2$(call grade_suffix,$(1))

$(UNIT_CASE_REGS_FILES): $(UNIT_BENCH_FILES) $(UNIT_CASE_REGS_RTL)
	@mkdir -p $(@D)
	@sed 's#^rtl/iecc_regs.sv$$#$(UNIT_CASE_REGS_RTL)#' $< > $@
	@grep -qx '$(UNIT_CASE_REGS_RTL)' $@ && ! grep -qx 'rtl/iecc_regs.sv' $@ \
	  || { rm -f $@; echo "$@: rtl/iecc_regs.sv not replaced by $(UNIT_CASE_REGS_RTL)"; exit 1; }

# Arguments: grade
define unit_case_regs
$(call unit_bench_run,regs,$(1),$(call unit_case_regs_out,$(1))/regs,$(SIM) sim -f $(UNIT_CASE_REGS_FILES) \
  --threads $(UNIT_BENCH_THREADS) --build-threads $(UNIT_BENCH_THREADS) --timescale 1ns/1ps \
  tests/cases/periph/regs_tb.sv --top regs_tb $(call unit_bench_args,$(1)))
log=$(call unit_case_regs_out,$(1))/regs/run.log; \
what="release 2.2's register unit$(call grade_label,$(1))"; \
misses=$$(sed -nE 's/^command_take: [0-9]+ takes over the bench, .*, ([0-9]+) within the bound$$/\1/p' $$log); \
failed=$$(grep -m1 '^command_take at ctl_clk ' $$log | sed -nE 's/^command_take at ctl_clk [0-9.]+ ns: ([0-9]+) of [0-9]+ cases .*/\1/p'); \
lines=$$(grep -c '^ERROR' $$log); \
if ( $(call unit_bench_summary,$(call unit_case_regs_out,$(1)),$(1),regs) ) > /dev/null; then \
  echo "$$what: passed the register unit bench, but must fail"; exit 1; \
elif grep -q '(exit [1-9][0-9]*)$$' $(call unit_case_regs_out,$(1))/regs/verdict \
    && [ -n "$$misses" ] && [ "$$misses" -gt 0 ] && [ -n "$$failed" ] && [ "$$failed" -gt 0 ] \
    && grep -qx "REGS FAIL: $$misses errors" $$log \
    && [ "$$lines" -gt 0 ] && ! grep '^ERROR' $$log | grep -qv ' command_take: take at '; then \
  echo "$$what: fails the command word check in $$failed FUNC_LO cases, $$misses takes in all, with a false exit status, as it must"; \
else \
  echo "$$what: the register unit bench did not fail on the command word check alone, see $$log"; exit 1; \
fi
endef

unit-benches-case: $(UNIT_BENCH_FILES) $(UNIT_CASE_REGS_FILES)
	@$(call unit_bench_run,clk_ctrl,8533,$(UNIT_CASE_OUT)/clk_ctrl,$(UNIT_BENCH_SIM) tests/cases/periph/clk_ctrl_tb.sv \
	  --top clk_ctrl_tb $(call grade_periods,8533) +least_phase_ns=$(call grade_least_phase,7500))
	@if ( $(call unit_bench_summary,$(UNIT_CASE_OUT),8533,clk_ctrl) ); then \
	  echo "8533 clocks against a 0.480 ns phase: passed the clk_ctrl bench, but must fail"; exit 1; \
	elif grep -q 'ctl_clk phase below 0.480 ns$$' $(UNIT_CASE_OUT)/clk_ctrl/run.log \
	    && grep -qx 'CLK_CTRL FAIL: 1 errors' $(UNIT_CASE_OUT)/clk_ctrl/run.log; then \
	  echo "8533 clocks against a 0.480 ns phase: fails the clk_ctrl bench, as it must"; \
	else \
	  echo "8533 clocks against a 0.480 ns phase: the bench did not fail on the phase alone, see $(UNIT_CASE_OUT)/clk_ctrl/run.log"; exit 1; \
	fi
	@$(call unit_bench_run,iecc_dp_smoke,7500,$(UNIT_CASE_SMOKE),$(call unit_bench_smoke,$(UNIT_CASE_SMOKE)) \
	  $(call unit_bench_args,7500) +wrong_granule=5000)
	@if ( $(call unit_bench_summary,$(UNIT_CASE_OUT),7500,iecc_dp_smoke) ); then \
	  echo "a wrong bit expected in granule 5000: passed the smoke test, but must fail"; exit 1; \
	elif grep -q '(exit [1-9][0-9]*)$$' $(UNIT_CASE_SMOKE)/verdict \
	    && [ "$$(grep -c '^ERROR' $(UNIT_CASE_SMOKE)/run.log)" = 1 ] \
	    && grep -qE '^ERROR: cycle [0-9]+ G 5000 beat 0 ' $(UNIT_CASE_SMOKE)/run.log \
	    && grep -qx 'SMOKE FAIL: 1 errors' $(UNIT_CASE_SMOKE)/run.log; then \
	  echo "a wrong bit expected in granule 5000: fails the smoke test with a false exit status, as it must"; \
	else \
	  echo "a wrong bit expected in granule 5000: the smoke test did not fail on that read alone, see $(UNIT_CASE_SMOKE)/run.log"; exit 1; \
	fi
	@$(call unit_case_regs,7500)
	@$(call unit_case_regs,8533)
