# =============================================================================
# Makefile: build, check and sign off the iecc block
# =============================================================================

SHELL          := /bin/bash
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/iecc.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_CORES  ?= 8
SIGNOFF_FLAGS  ?=

include tools/tools.mk
include flow/checks.mk
include tools/own_checks.mk
include model/model.mk

.PHONY: ci function early signoff layout-picture views-commit own-checks own-check-cases clock-phase-check clock-phase-check-cases lef-pins-cases clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: function place equiv-place early own-check-cases

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/function

early: $(FLOW_OUT)/place_global/iecc.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early

own-check-cases: vt-share-cases floorplan-check-cases clock-tree-check-cases scan-shift-check-cases \
                 four-state-check-cases clock-phase-check-cases lef-pins-cases

# ctl_clk phases and the mux gate interlock over the rate-change and reset
# runs; a forced short pulse and overlapping gate enables must fail
clock-phase-check:
	tests/cases/clock_phase/run.sh

clock-phase-check-cases:
	@if tests/cases/clock_phase/run.sh +glitch_ns=3000 > build/clock_phase_case.log 2>&1; then \
	  echo "forced short phase: passed the clock-phase check, but must fail"; exit 1; \
	elif grep -q '^CLOCK PHASE FAIL: [1-9][0-9]* phases under' build/clock_phase_case.log; then \
	  echo "forced short phase: fails the clock-phase check, as it must"; \
	else \
	  echo "forced short phase: the check did not run, see build/clock_phase_case.log"; exit 1; \
	fi
	@if tests/cases/clock_phase/run.sh --interlock-case > build/clock_phase_interlock_case.log 2>&1; then \
	  echo "gate enables overlapping: passed the clock-phase check, but must fail"; exit 1; \
	elif grep -q '^CLOCK PHASE FAIL: [1-9][0-9]* interlock violations' build/clock_phase_interlock_case.log; then \
	  echo "gate enables overlapping: fails the clock-phase check, as it must"; \
	else \
	  echo "gate enables overlapping: the check did not run, see build/clock_phase_interlock_case.log"; exit 1; \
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

# The layout, its own checks and views, then the sign-off configuration.
signoff: final own-checks views
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The integrator's views are committed, so that sign-off can hold them against
# views rebuilt from a clean checkout. GDS, SPEF and netlists stay in build/.
views-commit: views-layout views-timing views-constraints
	@mkdir -p views/lef views/lib views/sdc
	rm -f views/lef/*.lef views/lib/*.lib views/sdc/*.sdc
	cp $(VIEWS_DIR)/iecc.lef views/lef/
	cp $(VIEWS_LIB) views/lib/
	cp $(VIEWS_SDC) views/sdc/
	@ls -l views/lef views/lib views/sdc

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

own-checks: vt-share four-state-check clock-phase-check
	$(MAKE) floorplan-check clock-tree-check scan-shift-check $(OWN_LAYOUT)

clean:
	rm -rf build/iecc build/signoff
