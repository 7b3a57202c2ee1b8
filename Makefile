# =============================================================================
# Makefile: build, check and sign off the iecc block
# =============================================================================

SHELL          := /bin/bash
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/iecc.toml
SIGNOFF_CONFIG_8533 := signoff/iecc_8533.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

include flow/grade.mk
include tools/tools.mk
include flow/checks.mk
include tools/own_checks.mk
include tools/unit_benches.mk
include model/model.mk

.PHONY: ci ci-lanes ci-lane-checks ci-lane-phase ci-lane-interlock function function-8533 early signoff gap-report \
        power-breakdown power-breakdown-case layout-picture views-commit vt-share-layout own-checks own-check-cases \
        clock-phase-check clock-phase-check-cases clock-phase-short-cases clock-phase-interlock-cases \
        clock-phase-grade-case lef-pins-cases regs-release-2.2-source clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Three lanes run side by side, each job of a lane after the one before it.
# The two clock-phase builds take longest and each needs its own build
# folder, so they start at once in lanes of their own. Their compiler runs
# with -j 4 but spends most of its time on one file. The other jobs share
# the third lane with at most CI_LANE_THREADS threads, which keeps the sum
# at 14 cores.
CI_OUT          := build/ci
CI_LANES        := 3
CI_LANE_THREADS := 6
CI_ARGS          = SIGNOFF_CORES=$(CI_LANE_THREADS) FLOW_THREADS=$(CI_LANE_THREADS)

# Jobs and their goals
CI_PHASE_JOBS     := $(foreach grade,$(GRADES),clock-phase-short-case-$(grade)) clock-phase-grade-case
CI_INTERLOCK_JOBS := $(foreach grade,$(GRADES),clock-phase-interlock-case-$(grade))
CI_CHECK_JOBS     := function function-8533 place equiv-place early unit-benches own-cases
CI_JOBS           := $(CI_PHASE_JOBS) $(CI_INTERLOCK_JOBS) $(CI_CHECK_JOBS)

$(foreach job,$(CI_JOBS),$(eval CI_GOALS_$(job) := $(job)))
CI_GOALS_unit-benches := unit-benches-grades unit-benches-case
CI_GOALS_own-cases    := power-breakdown-case vt-share-cases floorplan-check-cases clock-tree-check-cases scan-shift-check-cases \
                         four-state-check-cases lef-pins-cases

# Words of a list with .WAIT between them
in_turn = $(firstword $(1)) $(foreach word,$(wordlist 2,$(words $(1)),$(1)),.WAIT $(word))

# Every job runs, and ci fails if any failed or was left out for a failed
# prerequisite. The table at the end gives each job's verdict and time.
ci:
	@rm -rf $(CI_OUT); mkdir -p $(CI_OUT)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory --jobs=$(CI_LANES) --keep-going --output-sync=target ci-lanes; status=$$?; \
	echo "ci jobs:"; \
	for job in $(CI_JOBS); do \
	  code=; seconds=; verdict="not run"; \
	  [ -s $(CI_OUT)/$$job.status ] && read code seconds < $(CI_OUT)/$$job.status; \
	  if [ "$$code" = 0 ]; then verdict=pass; elif [ -n "$$code" ]; then verdict=FAIL; else status=1; fi; \
	  printf '  %-32s %-8s %5s s\n' $$job "$$verdict" "$$seconds"; \
	done; \
	echo "ci: $$([ $$status = 0 ] && echo pass || echo FAIL) after $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-lanes: ci-lane-phase ci-lane-interlock ci-lane-checks
ci-lane-phase:     $(call in_turn,$(CI_PHASE_JOBS:%=ci-job-%))
ci-lane-interlock: $(call in_turn,$(CI_INTERLOCK_JOBS:%=ci-job-%))
ci-lane-checks:    $(call in_turn,$(CI_CHECK_JOBS:%=ci-job-%))

ci-job-equiv-place ci-job-early: ci-job-place

# The job's log is printed whole when it ends, with its verdict and time.
$(CI_JOBS:%=ci-job-%): ci-job-%:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $(CI_ARGS) $(CI_GOALS_$*) > $(CI_OUT)/$*.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(CI_OUT)/$*.status
	@read code seconds < $(CI_OUT)/$*.status; \
	echo "==== $*"; cat $(CI_OUT)/$*.log; \
	if [ $$code = 0 ]; then echo "==== $*: pass, $$seconds s"; \
	else echo "==== $*: FAIL, $$seconds s, see $(CI_OUT)/$*.log"; fi; \
	exit $$code

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function

# The bench at the LPDDR5X-8533 clocks
function-8533:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_8533) -j $(SIGNOFF_CORES) --only lock,design,bench \
	  --out $(SIGNOFF_OUT)/function_8533

early: $(FLOW_OUT)/place_global/iecc.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early

own-check-cases: power-breakdown-case vt-share-cases floorplan-check-cases clock-tree-check-cases scan-shift-check-cases \
                 four-state-check-cases clock-phase-check-cases lef-pins-cases

clock_phase_args = $(call grade_periods,$(1)) +least_phase_ns=$(call grade_least_phase,$(1))
# The periods are plusargs, so one build serves both grades.
clock_phase_out  = $(call grade_known,$(1))build/clock_phase

# ctl_clk phases and the mux gate interlock over the rate-change and reset
# runs; a forced short pulse and overlapping gate enables must fail
clock-phase-check:
	CLOCK_PHASE_OUT=$(call clock_phase_out,$(GRADE)) tests/cases/clock_phase/run.sh $(call clock_phase_args,$(GRADE))

# Runs that share a build folder go one after another: the short-phase and
# grade cases use that of the check, the interlock cases one of their own.
clock-phase-check-cases: clock-phase-short-cases clock-phase-interlock-cases
clock-phase-short-cases: $(call in_turn,$(GRADES:%=clock-phase-short-case-%) clock-phase-grade-case)
clock-phase-interlock-cases: $(call in_turn,$(GRADES:%=clock-phase-interlock-case-%))

clock-phase-short-case-%: SHORT_LOG = build/clock_phase_case$(call grade_suffix,$*).log
clock-phase-short-case-%:
	@if CLOCK_PHASE_OUT=$(call clock_phase_out,$*) tests/cases/clock_phase/run.sh $(call clock_phase_args,$*) +glitch_ns=3000 \
	    > $(SHORT_LOG) 2>&1; then \
	  echo "forced short phase$(call grade_label,$*): passed the clock-phase check, but must fail"; exit 1; \
	elif grep -q '^CLOCK PHASE FAIL: [1-9][0-9]* phases under' $(SHORT_LOG); then \
	  echo "forced short phase$(call grade_label,$*): fails the clock-phase check, as it must"; \
	else \
	  echo "forced short phase$(call grade_label,$*): the check did not run, see $(SHORT_LOG)"; exit 1; \
	fi

clock-phase-interlock-case-%: INTERLOCK_LOG = build/clock_phase_interlock_case$(call grade_suffix,$*).log
clock-phase-interlock-case-%:
	@if CLOCK_PHASE_OUT=build/clock_phase_interlock \
	    tests/cases/clock_phase/run.sh --interlock-case $(call clock_phase_args,$*) > $(INTERLOCK_LOG) 2>&1; then \
	  echo "gate enables overlapping$(call grade_label,$*): passed the clock-phase check, but must fail"; exit 1; \
	elif grep -q '^CLOCK PHASE FAIL: [1-9][0-9]* interlock violations' $(INTERLOCK_LOG); then \
	  echo "gate enables overlapping$(call grade_label,$*): fails the clock-phase check, as it must"; \
	else \
	  echo "gate enables overlapping$(call grade_label,$*): the check did not run, see $(INTERLOCK_LOG)"; exit 1; \
	fi

# A low phase of 0.45 ns lies between the least phases of the two grades, so
# it must fail at 7500 and pass at 8533. Each run must see it as its shortest
# low phase, or the pulse missed the measured ck_hi phases.
GRADE_CASE_PULSE := +glitch_ns=3000 +glitch_width_ns=0.45

clock-phase-grade-case:
	@if CLOCK_PHASE_OUT=$(call clock_phase_out,7500) tests/cases/clock_phase/run.sh $(call clock_phase_args,7500) \
	    $(GRADE_CASE_PULSE) > build/clock_phase_grade_case.log 2>&1; then \
	  echo "0.45 ns phase at grade 7500: passed the clock-phase check, but must fail"; exit 1; \
	elif grep -q '^CLOCK PHASE FAIL: [1-9][0-9]* phases under 0.480 ns$$' build/clock_phase_grade_case.log \
	    && [ "$$(grep -c 'shortest low 0.450 ns' build/clock_phase_grade_case.log)" = 2 ]; then \
	  echo "0.45 ns phase at grade 7500: fails the clock-phase check, as it must"; \
	else \
	  echo "0.45 ns phase at grade 7500: the check did not run as set, see build/clock_phase_grade_case.log"; exit 1; \
	fi
	@if ! CLOCK_PHASE_OUT=$(call clock_phase_out,8533) tests/cases/clock_phase/run.sh $(call clock_phase_args,8533) \
	    $(GRADE_CASE_PULSE) > build/clock_phase_grade_case_8533.log 2>&1; then \
	  echo "0.45 ns phase at grade 8533: fails the clock-phase check, but must pass, see build/clock_phase_grade_case_8533.log"; exit 1; \
	elif [ "$$(grep -c 'shortest low 0.450 ns' build/clock_phase_grade_case_8533.log)" = 2 ]; then \
	  echo "0.45 ns phase at grade 8533: passes the clock-phase check, as it must"; \
	else \
	  echo "0.45 ns phase at grade 8533: the pulse was not measured, see build/clock_phase_grade_case_8533.log"; exit 1; \
	fi

# The hand-off abstract must place every pin where the pin file does; a pin
# moved by one pitch must fail
lef-pins-cases:
	@mkdir -p build
	@if tclsh flow/check/lef_pins.tcl tests/cases/views/moved_pin.lef tests/cases/views/moved_pin.pins > build/lef_pins_case.log 2>&1; then \
	  echo "tests/cases/views/moved_pin.lef: passed the LEF pin check, but must fail"; exit 1; \
	elif grep -q '^FAIL: pin us_req_ready stands' build/lef_pins_case.log; then \
	  echo "tests/cases/views/moved_pin.lef: fails the LEF pin check, as it must"; \
	else \
	  echo "tests/cases/views/moved_pin.lef: the LEF pin check did not run, see build/lef_pins_case.log"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The layout, its own checks and views, then the sign-off of the same layout at
# the base grade and at LPDDR5X-8533; both runs always take place.
signoff: final own-checks views
	@status=0; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(SIGNOFF) run $(SIGNOFF_CONFIG_8533) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	exit $$status

# Ends of the final layout at LPDDR5X-8533 that fail or lie within a margin,
# by class, on the parasitics of the last sign-off run of that grade
GAP_OUT            = $(FLOW_OUT)/gap_8533
GAP_PARASITICS     = $(SIGNOFF_OUT)/iecc_8533/parasitics
GAP_SETUP_MARGIN   = 50
GAP_HOLD_MARGIN    = 20

# Sign-off power of each configuration by kind and unit; it needs make signoff.
power-breakdown:
	@for config in iecc iecc_8533; do \
	  echo "$$config"; python3 flow/power_breakdown.py $(SIGNOFF_OUT)/$$config || exit 1; echo; \
	done

# A table that does not add up to the check's totals must fail.
POWER_CASE_OUT := build/power_breakdown_case

power-breakdown-case:
	@rm -rf $(POWER_CASE_OUT); mkdir -p $(POWER_CASE_OUT)/power
	@printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\nu_a/q_reg\tDFFHQNx1_ASAP7_75t_R\t0.001\t0\t0\t0.001\n' \
	  > $(POWER_CASE_OUT)/power/instances.tsv
	@echo '{"figures": {"power_mw": 3.0, "macro_power_mw": 1.0}}' > $(POWER_CASE_OUT)/report.json
	@if python3 flow/power_breakdown.py $(POWER_CASE_OUT) > $(POWER_CASE_OUT)/run.log 2>&1; then \
	  echo "1 mW of instances against 2 mW outside the macros: passed the power breakdown, but must fail"; exit 1; \
	elif grep -q '^instances sum to 1.000 mW outside the macros, the check gives 2.000' $(POWER_CASE_OUT)/run.log; then \
	  echo "1 mW of instances against 2 mW outside the macros: fails the power breakdown, as it must"; \
	else \
	  echo "power breakdown case failed for another reason: see $(POWER_CASE_OUT)/run.log"; exit 1; \
	fi

gap-report: $(FLOW_OUT)/final/iecc.def
	@test -s $(GAP_PARASITICS)/SS.spef && test -s $(GAP_PARASITICS)/FF.spef \
	  || { echo "no sign-off parasitics in $(GAP_PARASITICS): run make signoff first"; exit 1; }
	@rm -rf $(GAP_OUT); mkdir -p $(GAP_OUT)
	@status=0; \
	for mode in FUNC_HI FUNC_LO SCAN_SHIFT; do \
	  for corner in slow fast; do \
	    spef=$(GAP_PARASITICS)/$$([ $$corner = slow ] && echo SS || echo FF).spef; \
	    IECC_GRADE=8533 GAP_MODE=$$mode GAP_CORNER=$$corner GAP_SPEF=$$spef GAP_DEF=$< GAP_OUT=$(GAP_OUT) \
	      GAP_SETUP_MARGIN_PS=$(GAP_SETUP_MARGIN) GAP_HOLD_MARGIN_PS=$(GAP_HOLD_MARGIN) FLOW_THREADS=2 \
	      openroad -exit -no_init -no_splash -threads 2 flow/gap.tcl > $(GAP_OUT)/$${mode}_$$corner.log 2>&1 & \
	  done; \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	grep -h '^gap ' $(GAP_OUT)/*.log; \
	[ $$status = 0 ] || { echo "gap report failed: see $(GAP_OUT)/*.log"; exit 1; }
	python3 flow/gap_classes.py $(GAP_OUT) $< --setup-margin $(GAP_SETUP_MARGIN) --hold-margin $(GAP_HOLD_MARGIN) \
	  > $(GAP_OUT)/classes.txt || { cat $(GAP_OUT)/classes.txt; exit 1; }
	@cat $(GAP_OUT)/classes.txt

# The integrator's views are committed, so that sign-off can hold them against
# views rebuilt from a clean checkout. GDS, SPEF and netlists stay in build/.
views-commit: views-layout views-timing views-constraints
	@mkdir -p views/lef views/lib views/sdc
	rm -f views/lef/*.lef views/lib/*.lib views/sdc/*.sdc
	cp $(VIEWS_DIR)/iecc.lef views/lef/
	cp $(VIEWS_LIB) views/lib/
	cp $(VIEWS_SDC) views/sdc/
	@ls -l views/lef views/lib views/sdc

# The register unit of release 2.2, whose command word can move within the
# crossing bound before the ctl_clk side takes it: the bad input of the
# register unit bench's command word check. Written from the repository's
# history and committed, so that the check's case runs without it.
REGS_RELEASE_2_2 := tests/cases/periph/iecc_regs_release_2_2.sv

regs-release-2.2-source:
	{ echo '// Generated by make regs-release-2.2-source: rtl/iecc_regs.sv of release 2.2 (commit 66697da), unchanged below this line'; \
	  git show 66697da:rtl/iecc_regs.sv; } > $(REGS_RELEASE_2_2).new && mv $(REGS_RELEASE_2_2).new $(REGS_RELEASE_2_2)

# The README's picture and a larger one for the run records, both committed and
# made from the final layout
layout-picture: $(FLOW_OUT)/final/iecc.def flow/picture.tcl
	@rm -f doc/iecc_layout.png runs/iecc_layout_large.png
	PICTURE_DEF=$< PICTURE_PNG=$(abspath doc/iecc_layout.png) PICTURE_WIDTH=800 \
	  $(PICTURE_RUN) flow/picture.tcl > build/layout_picture.log 2>&1
	PICTURE_DEF=$< PICTURE_PNG=$(abspath runs/iecc_layout_large.png) PICTURE_WIDTH=1600 \
	  $(PICTURE_RUN) flow/picture.tcl >> build/layout_picture.log 2>&1
	@test -s doc/iecc_layout.png || { echo "no picture: see build/layout_picture.log"; exit 1; }
	@test -s runs/iecc_layout_large.png || { echo "no large picture: see build/layout_picture.log"; exit 1; }

# The layout checks read the routed layout, the clock tree with its extracted parasitics.
OWN_LAYOUT = CLOCK_CHECK_STAGE=final SCAN_CHECK_STAGE=final FLOOR_CHECK_STAGE=finish \
             CHECK_SPEF=$(FLOW_OUT)/final/iecc.spef CHECK_OUT=$(FLOW_OUT)/checks/final

# The SLVT share of the delivered block: the routed netlist, with its clock tree
# and the timing ECO's threshold swaps
vt-share-layout: $(FLOW_OUT)/final/iecc.def
	@mkdir -p $(FLOW_OUT)/checks/final
	@tclsh flow/check/vt_share.tcl $(FLOW_OUT)/final/iecc.v > $(FLOW_OUT)/checks/final/vt_share.txt; \
	  status=$$?; cat $(FLOW_OUT)/checks/final/vt_share.txt; exit $$status

own-checks: vt-share-layout four-state-check clock-phase-check
	$(MAKE) floorplan-check clock-tree-check scan-shift-check $(OWN_LAYOUT)

clean:
	rm -rf build/iecc build/signoff
