# =============================================================================
# checks.mk: own checks of the clock tree and the scan chains
# =============================================================================

SHELL              := /bin/bash
FLOW_OUT           ?= build/iecc
CHECK_OUT          ?= $(FLOW_OUT)/checks

CLOCK_CHECK_STAGE  ?= cts
CLOCK_CHECK_DEF    ?= $(FLOW_OUT)/$(CLOCK_CHECK_STAGE)/iecc.def
CLOCK_CHECK_JOBS   ?= 3
CLOCK_CHECK_RUN     = CHECK_JOBS=$(CLOCK_CHECK_JOBS) openroad -exit -no_init -no_splash -threads 1 flow/check_clock_tree.tcl

SCAN_CHECK_STAGE   ?= cts
SCAN_CHECK_DEF     ?= $(FLOW_OUT)/$(SCAN_CHECK_STAGE)/iecc.def
SCAN_CHECK_THREADS ?= 4
SCAN_CHECK_RUN      = python3 flow/check_scan_shift.py --threads $(SCAN_CHECK_THREADS)

CLOCK_CASE         := tests/cases/clock_tree/long_clock_path
SCAN_CASE          := tests/cases/scan/small_chains.v

.PHONY: clock-tree-check clock-tree-check-cases scan-shift-check scan-shift-check-cases

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# The mode constraints take their periods from the grade in IECC_GRADE.
clock-tree-check: CLOCK_TREE_LOG = $(CHECK_OUT)/clock_tree$(call grade_suffix,$(GRADE)).log
clock-tree-check: $(CLOCK_CHECK_DEF)
	@mkdir -p $(CHECK_OUT)
	@IECC_GRADE=$(GRADE) CHECK_DEF=$< $(CLOCK_CHECK_RUN) > $(CLOCK_TREE_LOG) 2>&1; \
	  status=$$?; sed -n '/^mode  *corner/,$$p' $(CLOCK_TREE_LOG); \
	  grep -q '^mode  *corner' $(CLOCK_TREE_LOG) || tail -20 $(CLOCK_TREE_LOG); \
	  echo "log: $(CLOCK_TREE_LOG)"; exit $$status

# The case's port registers hang 14 buffers below a register at the mux, so
# insertion, skew and port latency miss their targets in both modes and at
# every grade.
clock-tree-check-cases: $(foreach grade,$(GRADES),clock-tree-check-case-$(grade))

clock-tree-check-case-%: CLOCK_CASE_LOG = $(CHECK_OUT)/clock_tree_case$(call grade_suffix,$*).log
clock-tree-check-case-%:
	@mkdir -p $(CHECK_OUT)
	@if IECC_GRADE=$* CHECK_DEF=$(CLOCK_CASE).def CHECK_SDC_FUNC_HI=$(CLOCK_CASE)_hi.sdc CHECK_SDC_FUNC_LO=$(CLOCK_CASE)_lo.sdc \
	    CHECK_CORNERS=SS $(CLOCK_CHECK_RUN) > $(CLOCK_CASE_LOG) 2>&1; then \
	  echo "$(CLOCK_CASE).def$(call grade_label,$*): passed the clock-tree check, but must fail"; exit 1; \
	fi; \
	if grep -q 'clock-tree targets missed' $(CLOCK_CASE_LOG); then \
	  grep -E '^(FUNC|FAIL)' $(CLOCK_CASE_LOG) | grep -E 'FAIL'; \
	  echo "$(CLOCK_CASE).def$(call grade_label,$*): fails the clock-tree check, as it must"; \
	else \
	  tail -20 $(CLOCK_CASE_LOG); \
	  echo "$(CLOCK_CASE).def$(call grade_label,$*): the check did not run to its figures"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Scan shift
# -----------------------------------------------------------------------------

scan-shift-check: $(SCAN_CHECK_DEF)
	@mkdir -p $(CHECK_OUT)
	@$(SCAN_CHECK_RUN) --def $< --work $(CHECK_OUT)/scan_shift | tee $(CHECK_OUT)/scan_shift.log; \
	  exit $${PIPESTATUS[0]}

# The intact case must pass. The same netlist with one SI rewired, and with
# one flop's clock taken from a data input, must fail.
scan-shift-check-cases:
	@mkdir -p $(CHECK_OUT)/scan_cases
	@$(SCAN_CHECK_RUN) --netlist $(SCAN_CASE) --work $(CHECK_OUT)/scan_cases/intact \
	    > $(CHECK_OUT)/scan_cases/intact.log 2>&1 \
	  && echo "$(SCAN_CASE): passes the scan shift check, as it must" \
	  || { tail -20 $(CHECK_OUT)/scan_cases/intact.log; echo "$(SCAN_CASE): fails the scan shift check, but must pass"; exit 1; }
	@if $(SCAN_CHECK_RUN) --netlist $(SCAN_CASE) --work $(CHECK_OUT)/scan_cases/broken --break \
	    > $(CHECK_OUT)/scan_cases/broken.log 2>&1; then \
	  echo "$(SCAN_CASE) with one SI rewired: passed the scan shift check, but must fail"; exit 1; \
	elif grep -q 'feeds 2 scan inputs' $(CHECK_OUT)/scan_cases/broken.log; then \
	  grep -E '^(broken copy|FAIL)' $(CHECK_OUT)/scan_cases/broken.log; \
	  echo "$(SCAN_CASE) with one SI rewired: fails the scan shift check, as it must"; \
	else \
	  tail -20 $(CHECK_OUT)/scan_cases/broken.log; echo "$(SCAN_CASE) with one SI rewired: failed for another reason"; exit 1; \
	fi
	@sed -f tests/cases/scan/stopped_clock.sed $(SCAN_CASE) > $(CHECK_OUT)/scan_cases/stopped_clock.v
	@if $(SCAN_CHECK_RUN) --netlist $(CHECK_OUT)/scan_cases/stopped_clock.v --work $(CHECK_OUT)/scan_cases/stopped_clock \
	    > $(CHECK_OUT)/scan_cases/stopped_clock.log 2>&1; then \
	  echo "$(SCAN_CASE) with a stopped clock: passed the scan shift check, but must fail"; exit 1; \
	elif grep -q 'bits wrong' $(CHECK_OUT)/scan_cases/stopped_clock.log; then \
	  grep -E '^FAIL' $(CHECK_OUT)/scan_cases/stopped_clock.log; \
	  echo "$(SCAN_CASE) with a stopped clock: fails the scan shift check, as it must"; \
	else \
	  tail -20 $(CHECK_OUT)/scan_cases/stopped_clock.log; echo "$(SCAN_CASE) with a stopped clock: failed for another reason"; exit 1; \
	fi
