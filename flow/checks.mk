# =============================================================================
# checks.mk: own checks of the clock tree, scan chains and timing views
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

VIEWS_FLAT_OUT     ?= $(CHECK_OUT)/views_flat
VIEWS_FLAT_JOBS    ?= 4
VIEWS_FLAT_RUN      = sta -exit -no_init -no_splash -threads 1 flow/check/liberty_flat.tcl

CLOCK_CASE         := tests/cases/clock_tree/long_clock_path
SCAN_CASE          := tests/cases/scan/small_chains.v
VIEWS_FLAT_CASE    := tests/cases/views/raise_clock_to_output.awk

.PHONY: clock-tree-check clock-tree-check-cases scan-shift-check scan-shift-check-cases views-flat-check views-flat-check-case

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

# -----------------------------------------------------------------------------
# Liberty views against flat timing
# -----------------------------------------------------------------------------

# One session a view, each on one thread: the flat netlist with its parasitics,
# then the view's cell alone under the same boundary. The views come from
# make views and are not rebuilt here.
views_flat_name = $(1)_$(2)$(call grade_suffix,$(3))
views_flat_run  = IECC_GRADE=$(3) VIEW_CORNER=$(2) VIEW_LIB=$(4) VIEW_NETLIST=$(VIEWS_DIR)/iecc.v \
                  VIEW_SPEF=$(VIEWS_DIR)/spef/iecc_$(2).spef VIEW_SDC=$(VIEWS_SDC_DIR)/iecc_$(1).sdc CHECK_WORK=$(5) \
                  $(VIEWS_FLAT_RUN) > $(5).log 2>&1

define views_flat_view
views-flat-check-$(call views_flat_name,$(1),$(2),$(3)):
	@mkdir -p $(VIEWS_FLAT_OUT)
	@$(call views_flat_run,$(1),$(2),$(3),$(VIEWS_DIR)/lib/iecc_$(call views_flat_name,$(1),$(2),$(3)).lib,$(VIEWS_FLAT_OUT)/$(call views_flat_name,$(1),$(2),$(3)))
endef

VIEWS_FLAT_NAMES := $(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                      $(call views_flat_name,$(mode),$(corner),$(grade)))))

$(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_flat_view,$(mode),$(corner),$(grade))))))

.PHONY: $(addprefix views-flat-check-,$(VIEWS_FLAT_NAMES))

# Every view of both grades gives one line, and a view that ends without it
# has failed to run.
views-flat-check:
	@mkdir -p $(VIEWS_FLAT_OUT)
	@rm -f $(addprefix $(VIEWS_FLAT_OUT)/,$(addsuffix .log,$(VIEWS_FLAT_NAMES)))
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(VIEWS_FLAT_JOBS) $(addprefix views-flat-check-,$(VIEWS_FLAT_NAMES)) > /dev/null 2>&1; \
	status=$$?; \
	for name in $(VIEWS_FLAT_NAMES); do \
	  grep -h -E '^(PASS|FAIL)  ' $(VIEWS_FLAT_OUT)/$$name.log 2> /dev/null \
	    || { echo "FAIL  $$name: the check ended without its figures, see $(VIEWS_FLAT_OUT)/$$name.log"; status=1; }; \
	done; \
	echo "views against flat timing: $$(( $$(date +%s) - start )) s, logs in $(VIEWS_FLAT_OUT)"; \
	exit $$status

# The base grade's FUNC_HI view at SS with the late clock-to-output of
# ds_cmd_valid raised by 30 ps must fail on exactly that arc, which the
# wrapper's late derate shows as about 31.5 ps.
VIEWS_FLAT_CASE_OUT = $(VIEWS_FLAT_OUT)/case
VIEWS_FLAT_CASE_LIB = $(VIEWS_FLAT_CASE_OUT)/iecc_func_hi_ss_raised.lib

views-flat-check-case:
	@mkdir -p $(VIEWS_FLAT_CASE_OUT)
	@awk -f $(VIEWS_FLAT_CASE) $(VIEWS_DIR)/lib/iecc_func_hi_ss.lib > $(VIEWS_FLAT_CASE_LIB) \
	  || { echo "$(VIEWS_FLAT_CASE): no raised copy of $(VIEWS_DIR)/lib/iecc_func_hi_ss.lib"; exit 1; }
	@if $(call views_flat_run,func_hi,ss,7500,$(VIEWS_FLAT_CASE_LIB),$(VIEWS_FLAT_CASE_OUT)/raised); then \
	  echo "$(VIEWS_FLAT_CASE_LIB): passed the check against flat timing, but must fail"; exit 1; \
	fi; \
	log=$(VIEWS_FLAT_CASE_OUT)/raised.log; \
	if [ "$$(grep -c -E '^beyond  ds_cmd_valid +late  (rise|fall) ck_hi\^ .* view-flat +\+3[0-3]\.[0-9]{2} ps  pessimistic$$' $$log)" = 2 ]; then \
	  grep -E '^beyond  ds_cmd_valid ' $$log; grep -E '^FAIL  ' $$log; \
	  echo "$(VIEWS_FLAT_CASE_LIB): fails the check on the raised arc, as it must"; \
	else \
	  tail -30 $$log; echo "$(VIEWS_FLAT_CASE_LIB): did not fail on the raised arc, see $$log"; exit 1; \
	fi
