# =============================================================================
# tools.mk: make recipes that run the team's tools
# =============================================================================

# -----------------------------------------------------------------------------
# Tools
# -----------------------------------------------------------------------------

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# -----------------------------------------------------------------------------
# Synthesis: gatesyn at the slow corner
# -----------------------------------------------------------------------------

SYNTH_TOP     ?= iecc
SYNTH_OUT     ?= build/iecc/synth
SYNTH_SDC     ?= constraints/iecc_func_hi.sdc
SYNTH_THREADS ?= 4
SYNTH_SOURCES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_NETLIST  = $(SYNTH_OUT)/$(SYNTH_TOP)_synth.v

.PHONY: synth synth-report vt-share vt-share-cases equiv-synth equiv-place

synth: $(SYNTH_NETLIST) vt-share

$(SYNTH_OUT)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

# The grade's stamp is rewritten only when the grade changes.
$(SYNTH_OUT)/grade: FORCE
	@mkdir -p $(@D)
	@echo "$(FLOW_GRADE)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_OUT)/files.f $(SYNTH_OUT)/grade $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl
	@echo "synthesis of $(SYNTH_TOP) at grade $(FLOW_GRADE)"
	@rm -rf $(SYNTH_OUT)/stages
	IECC_GRADE=$(FLOW_GRADE) SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_FILES=$(SYNTH_OUT)/files.f SYNTH_SDC=$(SYNTH_SDC) \
	  SYNTH_THREADS=$(SYNTH_THREADS) $(SYNTH) tools/synth.tcl > $(SYNTH_OUT)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(SYNTH_OUT)/synth.log; echo "synthesis failed: see $(SYNTH_OUT)/synth.log"; exit 1; }
	@grep -E '^(Note|Warning): \[FLOW-04[0-2]\]' $(SYNTH_OUT)/synth.log || true

synth-report: $(SYNTH_NETLIST)
	@cat $(SYNTH_OUT)/reports/results.txt
	@head -30 $(SYNTH_OUT)/reports/estimate.txt

vt-share: $(SYNTH_NETLIST)
	@tclsh flow/check/vt_share.tcl $(SYNTH_NETLIST) > $(SYNTH_OUT)/reports/vt_share.txt; \
	  status=$$?; cat $(SYNTH_OUT)/reports/vt_share.txt; exit $$status

# The fabricated netlist must fail the check.
vt-share-cases:
	@if tclsh flow/check/vt_share.tcl tests/cases/vt_share/too_much_slvt.v > build/vt_share_case.log 2>&1; then \
	  echo "tests/cases/vt_share/too_much_slvt.v: passed the SLVT check, but must fail"; exit 1; \
	elif grep -q '^FAIL: SLVT share' build/vt_share_case.log; then \
	  echo "tests/cases/vt_share/too_much_slvt.v: fails the SLVT check, as it must"; \
	else \
	  echo "tests/cases/vt_share/too_much_slvt.v: the SLVT check did not run, see build/vt_share_case.log"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Equivalence: eqcheck against the RTL
# -----------------------------------------------------------------------------

EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 3600

equiv-synth: $(SYNTH_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  tools/equiv.sh $(SYNTH_NETLIST) $(SYNTH_OUT)/files.f build/iecc/equiv/synth $(SYNTH_OUT)/stages

# The last netlist of the CI flow: global placement, with the scan flops
# swapped in and not yet stitched. The scan enable is held at 0.
PLACED_NETLIST = build/iecc/place_global/iecc.v

$(PLACED_NETLIST): build/iecc/place_global/iecc.odb flow/views.tcl
	VIEWS_STAGE=place_global VIEWS_DB=$< VIEWS_DEF=build/iecc/place_global/iecc.def VIEWS_KIND=netlist \
	  VIEWS_CORNER=tt VIEWS_OUT=$@ VIEWS_OUT_PHYSICAL=build/iecc/place_global/iecc_physical.v \
	  $(PNR) -exit -no_init -no_splash -threads 4 -log build/iecc/place_global/netlist.log flow/views.tcl > /dev/null \
	  || { rm -f $@; echo "netlist of global placement failed: see build/iecc/place_global/netlist.log"; exit 1; }

equiv-place: $(PLACED_NETLIST) $(SYNTH_OUT)/files.f
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  tools/equiv.sh $(PLACED_NETLIST) $(SYNTH_OUT)/files.f build/iecc/equiv/place $(SYNTH_OUT)/stages

# -----------------------------------------------------------------------------
# Layout: laypnr for the stages, openroad for pictures, KLayout for the GDS
# -----------------------------------------------------------------------------

include flow/settings.mk

LAYOUT_TOOL  ?= $(PNR)
LAYOUT_RUN    = IECC_GRADE=$(FLOW_GRADE) $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(FLOW_THREADS)

# The router's hold repair also pads ends that already meet the margin; on the
# extracted layout the timing ECO asks it to mend only the ends that miss.
FLOW_HOLD_ARGS ?= -hold_missed_only
export FLOW_HOLD_ARGS
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash
KLAYOUT_RUN   = klayout -zz

.PHONY: floorplan place cts route timing-eco eco final floorplan-check floorplan-check-cases pinfile layout-clean \
        shift-timing-case hold-classes

floorplan: $(FLOW_OUT)/pdn/iecc.odb
place:     $(FLOW_OUT)/place_global/iecc.odb $(FLOW_OUT)/place_global/iecc.png floorplan-check
cts:       $(FLOW_OUT)/cts/iecc.odb
route:     $(FLOW_OUT)/route_detail/iecc.odb
timing-eco: $(FLOW_OUT)/timing_eco/iecc.odb
eco:       $(FLOW_OUT)/eco/iecc.odb
final:     $(FLOW_OUT)/final/iecc.gds $(FLOW_OUT)/final/iecc.png $(FLOW_OUT)/final/timing.txt

# Each stage runs again only when the content of its inputs changes: the stamp
# holds their checksums and is rewritten only when these differ.
define layout_stage
$(FLOW_OUT)/$(1)/inputs.md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum flow/$(1).tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc) $(2); echo "$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SDC_SECOND) $(FLOW_SDC_SHIFT) $(FLOW_PINS) $(FLOW_HOLD_ARGS) grade $(FLOW_GRADE)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(FLOW_OUT)/$(1)/iecc.odb: $(FLOW_OUT)/$(1)/inputs.md5
	@echo "layout stage $(1)"
	@start=$$$$(date +%s); \
	$(LAYOUT_RUN) -log $(FLOW_OUT)/$(1)/$(1).log flow/$(1).tcl > /dev/null \
	  || { rm -f $$@; echo "layout stage $(1) failed: see $(FLOW_OUT)/$(1)/$(1).log"; exit 1; }; \
	echo "layout stage $(1): $$$$(( $$$$(date +%s) - start )) s"
endef

$(eval $(call layout_stage,floorplan,$(FLOW_NETLIST) $(FLOW_SDC)))
$(eval $(call layout_stage,pins,$(FLOW_OUT)/floorplan/iecc.odb $(FLOW_PINS)))
$(eval $(call layout_stage,macros,$(FLOW_OUT)/pins/iecc.odb))
$(eval $(call layout_stage,tapcell,$(FLOW_OUT)/macros/iecc.odb))
$(eval $(call layout_stage,pdn,$(FLOW_OUT)/tapcell/iecc.odb))
$(eval $(call layout_stage,scan_swap,$(FLOW_OUT)/pdn/iecc.odb))
$(eval $(call layout_stage,place_global,$(FLOW_OUT)/scan_swap/iecc.odb))
$(eval $(call layout_stage,scan_stitch,$(FLOW_OUT)/place_global/iecc.odb))
$(eval $(call layout_stage,spares,$(FLOW_OUT)/scan_stitch/iecc.odb))
$(eval $(call layout_stage,place_detail,$(FLOW_OUT)/spares/iecc.odb))
$(eval $(call layout_stage,cts,$(FLOW_OUT)/place_detail/iecc.odb $(FLOW_SDC_SECOND) $(FLOW_SDC_SHIFT)))
$(eval $(call layout_stage,route_global,$(FLOW_OUT)/cts/iecc.odb $(FLOW_SDC_SHIFT)))
$(eval $(call layout_stage,route_detail,$(FLOW_OUT)/route_global/iecc.odb))
$(eval $(call layout_stage,timing_eco,$(FLOW_OUT)/route_detail/iecc.odb))
$(eval $(call layout_stage,eco,$(FLOW_OUT)/timing_eco/iecc.odb))
$(eval $(call layout_stage,finish,$(FLOW_OUT)/eco/iecc.odb))

$(FLOW_OUT)/final/iecc.def: $(FLOW_OUT)/finish/iecc.odb ;

# Final timing at both grades, one mode and corner a session as sign-off
# times them; the finish stage writes the extracted parasitics beside the DEF.
REPORT_MODES   := FUNC_HI FUNC_LO SCAN_SHIFT
REPORT_CORNERS := slow fast
REPORT_FILES   := $(foreach grade,$(GRADES),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
                    $(FLOW_OUT)/final/timing_$(mode)_$(corner)$(call grade_suffix,$(grade)).txt)))

define timing_report
$(FLOW_OUT)/final/timing_$(1)_$(2)$(call grade_suffix,$(3)).txt: $(FLOW_OUT)/final/iecc.def flow/report_timing.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
	IECC_GRADE=$(3) REPORT_MODE=$(1) REPORT_CORNER=$(2) REPORT_DEF=$(FLOW_OUT)/final/iecc.def REPORT_SPEF=$(FLOW_OUT)/final/iecc.spef \
	  REPORT_OUT=$$@ FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 flow/report_timing.tcl \
	  > $(FLOW_OUT)/final/timing_$(1)_$(2)$(call grade_suffix,$(3)).log 2>&1 \
	  || { rm -f $$@; echo "timing report $(1) $(2) at grade $(3) failed: see $(FLOW_OUT)/final/timing_$(1)_$(2)$(call grade_suffix,$(3)).log"; exit 1; }
endef

$(foreach grade,$(GRADES),$(foreach mode,$(REPORT_MODES),$(foreach corner,$(REPORT_CORNERS),\
  $(eval $(call timing_report,$(mode),$(corner),$(grade))))))

$(FLOW_OUT)/final/timing.txt: $(FLOW_OUT)/final/iecc.def flow/report_timing.tcl flow/settings.tcl $(wildcard constraints/*.sdc)
	@$(MAKE) --no-print-directory -j 6 $(REPORT_FILES)
	@for file in $(REPORT_FILES); do head -2 $$file; done > $@
	@cat $@

# Hold buffers of the final layout by the class of their path
hold-classes: $(FLOW_OUT)/finish/iecc.odb
	@HOLD_DB=$< $(LAYOUT_RUN) flow/hold_classes.tcl > $(FLOW_OUT)/finish/hold_classes.log 2>&1 \
	  || { tail -5 $(FLOW_OUT)/finish/hold_classes.log; echo "hold classes failed: see $(FLOW_OUT)/finish/hold_classes.log"; exit 1; }
	@grep -A 8 '^path class' $(FLOW_OUT)/finish/hold_classes.log

# The shift constraints with scan_en held at its port, as release 2.1 held it,
# must fail the final report: the clock gates then pass no scan_clk, and the
# registers behind them are left unclocked and their endpoints unconstrained.
SHIFT_CASE_OUT = $(FLOW_OUT)/checks/shift_port_case
shift-timing-case: $(FLOW_OUT)/final/iecc.def
	@rm -rf $(SHIFT_CASE_OUT); mkdir -p $(SHIFT_CASE_OUT)
	@cp constraints/iecc_grade.sdc constraints/iecc_common.sdc $(SHIFT_CASE_OUT)/
	@sed -f tests/cases/scan/port_scan_en.sed constraints/iecc_scan_shift.sdc > $(SHIFT_CASE_OUT)/iecc_scan_shift.sdc
	@cmp -s constraints/iecc_scan_shift.sdc $(SHIFT_CASE_OUT)/iecc_scan_shift.sdc \
	  && { echo "shift constraints with scan_en at its port: the case changed nothing"; exit 1; } || true
	@if IECC_GRADE=7500 REPORT_MODE=SCAN_SHIFT REPORT_CORNER=slow REPORT_DEF=$(FLOW_OUT)/final/iecc.def \
	    REPORT_SPEF=$(FLOW_OUT)/final/iecc.spef FLOW_SDC_SHIFT=$(SHIFT_CASE_OUT)/iecc_scan_shift.sdc \
	    REPORT_OUT=$(SHIFT_CASE_OUT)/timing.txt FLOW_THREADS=2 openroad -exit -no_init -no_splash -threads 2 \
	    flow/report_timing.tcl > $(SHIFT_CASE_OUT)/timing.log 2>&1; then \
	  echo "shift constraints with scan_en at its port: passed the final report, but must fail"; exit 1; \
	elif grep -q 'SCAN_SHIFT at grade 7500: [1-9][0-9]* unconstrained endpoints' $(SHIFT_CASE_OUT)/timing.log; then \
	  echo "shift constraints with scan_en at its port: fail the final report, as they must ($$(grep -o '[0-9]* unconstrained endpoints' $(SHIFT_CASE_OUT)/timing.log | head -1))"; \
	else \
	  echo "shift constraints with scan_en at its port: the report did not run, see $(SHIFT_CASE_OUT)/timing.log"; exit 1; \
	fi

$(FLOW_OUT)/final/iecc.gds: $(FLOW_OUT)/final/iecc.def flow/merge_gds.py flow/settings.tcl
	FLOW_DEF=$< FLOW_GDS=$@ $(KLAYOUT_RUN) -r flow/merge_gds.py > $(FLOW_OUT)/final/merge_gds.log 2>&1 \
	  || { rm -f $@; echo "GDS merge failed: see $(FLOW_OUT)/final/merge_gds.log"; exit 1; }

$(FLOW_OUT)/%/iecc.png: $(FLOW_OUT)/%/iecc.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@ || { echo "no picture: see $(@D)/picture.log"; exit 1; }

$(FLOW_OUT)/%/iecc.def: $(FLOW_OUT)/%/iecc.odb ;

# -----------------------------------------------------------------------------
# Hand-off views: laypnr on the final database, one session a corner
# -----------------------------------------------------------------------------

VIEWS_STAGE   ?= finish
VIEWS_DIR     ?= $(FLOW_OUT)/views
VIEWS_SDC_DIR ?= constraints
VIEWS_THREADS ?= $(FLOW_THREADS)
VIEWS_MODES   := func_hi func_lo scan_shift
VIEWS_CORNERS := ss tt ff
VIEWS_DB       = $(FLOW_OUT)/$(VIEWS_STAGE)/iecc.odb
VIEWS_DEF      = $(FLOW_OUT)/$(VIEWS_STAGE)/iecc.def
VIEWS_ROUTED   = $(filter $(VIEWS_STAGE),route_detail finish)
VIEWS_LOGS     = $(VIEWS_DIR)/logs
VIEWS_ENV      = VIEWS_STAGE=$(VIEWS_STAGE) VIEWS_DB=$(VIEWS_DB) VIEWS_DEF=$(VIEWS_DEF)
VIEWS_RUN      = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(VIEWS_THREADS)

# The timing views take each input of a gate alone, as sign-off's timer does.
# With laypnr's default, two inputs on one net switch together, which made
# early arcs through such gates up to 14 ps shorter than flat timing (the early
# fall of hrdata in FUNC_HI at SS).
VIEWS_TIMER_SETUP := set_joint_inputs 0

VIEWS_SPEF    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/spef/iecc_$(corner).spef)
VIEWS_NETLIST := $(VIEWS_DIR)/iecc.v $(VIEWS_DIR)/iecc_physical.v

# Timing views by grade
views_sdc_files = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/sdc/iecc_$(mode)$(call grade_suffix,$(1)).sdc)
views_lib_files = $(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
                    $(VIEWS_DIR)/lib/iecc_$(mode)_$(corner)$(call grade_suffix,$(1)).lib))

VIEWS_SDC     := $(foreach grade,$(GRADES),$(call views_sdc_files,$(grade)))
VIEWS_LIB     := $(foreach grade,$(GRADES),$(call views_lib_files,$(grade)))
VIEWS_COMPARE := $(foreach grade,$(GRADES),$(VIEWS_LOGS)/corners$(call grade_suffix,$(grade)).txt)

.PHONY: views views-layout views-parasitics views-timing views-constraints views-clean

views: $(VIEWS_DIR)/iecc.gds views-layout views-parasitics views-timing views-constraints
	@ls -l $(VIEWS_DIR)/iecc.gds $(VIEWS_DIR)/iecc.lef $(VIEWS_NETLIST) $(VIEWS_SPEF) $(VIEWS_LIB) $(VIEWS_SDC)
	@cat $(VIEWS_COMPARE)

views-layout:      $(VIEWS_DIR)/iecc.lef $(VIEWS_NETLIST)
views-parasitics:  $(VIEWS_SPEF)
views-timing:      $(VIEWS_LIB) $(VIEWS_COMPARE)
views-constraints: $(VIEWS_SDC)

views-clean:
	rm -rf $(VIEWS_DIR)

views_fail  = { rm -f $(1); echo "view $(notdir $(1)) failed: see $(2)"; exit 1; }
views_check = test -s $(1) || { rm -f $(1); echo "view $(notdir $(1)) is missing or empty"; exit 1; }

# The layout stamp covers the database and the scripts, and each grade's
# timing stamp the constraints, the grade and the timer settings as well; a
# stamp is rewritten only when its content changes.
$(VIEWS_LOGS)/layout.md5: $(VIEWS_DB) FORCE
	@mkdir -p $(@D)
	@{ md5sum flow/views.tcl flow/settings.tcl flow/extract.tcl $(VIEWS_DB); echo "$(VIEWS_STAGE)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

define views_timing_stamp
$(VIEWS_LOGS)/timing$(call grade_suffix,$(1)).md5: $(VIEWS_LOGS)/layout.md5 $(wildcard $(VIEWS_SDC_DIR)/*.sdc) FORCE
	@{ md5sum $$< $(wildcard $(VIEWS_SDC_DIR)/*.sdc); echo "grade $(1)"; echo "timer $(VIEWS_TIMER_SETUP)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(foreach grade,$(GRADES),$(eval $(call views_timing_stamp,$(grade))))

$(VIEWS_DIR)/iecc.gds: $(FLOW_OUT)/final/iecc.gds
	@mkdir -p $(@D)
	cp $< $@
	@$(call views_check,$@)

$(VIEWS_DIR)/iecc.lef: $(VIEWS_LOGS)/layout.md5 $(FLOW_PINS) flow/check/lef_pins.tcl
	$(VIEWS_ENV) VIEWS_KIND=lef VIEWS_OUT=$@ \
	  $(VIEWS_RUN) -log $(VIEWS_LOGS)/lef.log flow/views.tcl > /dev/null || $(call views_fail,$@,$(VIEWS_LOGS)/lef.log)
	@$(call views_check,$@)
	@tclsh flow/check/lef_pins.tcl $@ $(FLOW_PINS) > $(VIEWS_LOGS)/lef_pins.txt || { cat $(VIEWS_LOGS)/lef_pins.txt; rm -f $@; exit 1; }
	@tail -1 $(VIEWS_LOGS)/lef_pins.txt

$(VIEWS_NETLIST) &: $(VIEWS_LOGS)/layout.md5
	$(VIEWS_ENV) VIEWS_KIND=netlist VIEWS_CORNER=tt VIEWS_OUT=$(VIEWS_DIR)/iecc.v VIEWS_OUT_PHYSICAL=$(VIEWS_DIR)/iecc_physical.v \
	  $(VIEWS_RUN) -log $(VIEWS_LOGS)/netlist.log flow/views.tcl > /dev/null || $(call views_fail,$(VIEWS_NETLIST),$(VIEWS_LOGS)/netlist.log)
	@$(call views_check,$(VIEWS_DIR)/iecc.v)
	@$(call views_check,$(VIEWS_DIR)/iecc_physical.v)

$(VIEWS_DIR)/spef/iecc_%.spef: $(VIEWS_LOGS)/layout.md5
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_KIND=spef VIEWS_CORNER=$* VIEWS_OUT=$@ \
	  $(VIEWS_RUN) -log $(VIEWS_LOGS)/spef_$*.log flow/views.tcl > /dev/null || $(call views_fail,$@,$(VIEWS_LOGS)/spef_$*.log)
	@$(call views_check,$@)

# A routed database is timed with its extracted parasitics, a placed one with
# the placement estimate. The grade sets the periods, bounds and port budgets.
define views_lib
$(VIEWS_DIR)/lib/iecc_$(1)_$(2)$(call grade_suffix,$(3)).lib: $(VIEWS_LOGS)/timing$(call grade_suffix,$(3)).md5 \
    $(if $(VIEWS_ROUTED),$(VIEWS_DIR)/spef/iecc_$(2).spef)
	@mkdir -p $$(@D)
	$(VIEWS_ENV) IECC_GRADE=$(3) VIEWS_KIND=lib VIEWS_CORNER=$(2) VIEWS_SDC=$(VIEWS_SDC_DIR)/iecc_$(1).sdc VIEWS_TIMER_SETUP="$(VIEWS_TIMER_SETUP)" \
	  VIEWS_SPEF=$(if $(VIEWS_ROUTED),$(VIEWS_DIR)/spef/iecc_$(2).spef) VIEWS_OUT=$$@ \
	  $(VIEWS_RUN) -log $(VIEWS_LOGS)/lib_$(1)_$(2)$(call grade_suffix,$(3)).log flow/views.tcl > /dev/null \
	  || $$(call views_fail,$$@,$(VIEWS_LOGS)/lib_$(1)_$(2)$(call grade_suffix,$(3)).log)
	@$$(call views_check,$$@)
endef

$(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_lib,$(mode),$(corner),$(grade))))))

define views_compare
$(VIEWS_LOGS)/corners$(call grade_suffix,$(1)).txt: $(call views_lib_files,$(1))
	IECC_GRADE=$(1) VIEWS_KIND=compare VIEWS_MODES="$(VIEWS_MODES)" \
	  VIEWS_LIB_PATTERN=$(VIEWS_DIR)/lib/iecc_MODE_CORNER$(call grade_suffix,$(1)).lib VIEWS_OUT=$$@ \
	  $(VIEWS_RUN) -log $(VIEWS_LOGS)/compare$(call grade_suffix,$(1)).log flow/views.tcl > /dev/null \
	  || $$(call views_fail,$$@,$(VIEWS_LOGS)/compare$(call grade_suffix,$(1)).log)
	@cat $$@
endef

$(foreach grade,$(GRADES),$(eval $(call views_compare,$(grade))))

define views_sdc
$(VIEWS_DIR)/sdc/iecc_$(1)$(call grade_suffix,$(2)).sdc: $(VIEWS_LOGS)/timing$(call grade_suffix,$(2)).md5 $(VIEWS_DIR)/spef/iecc_tt.spef
	@mkdir -p $$(@D)
	$(VIEWS_ENV) IECC_GRADE=$(2) VIEWS_KIND=sdc VIEWS_SDC=$(VIEWS_SDC_DIR)/iecc_$(1).sdc VIEWS_SPEF=$(VIEWS_DIR)/spef/iecc_tt.spef \
	  VIEWS_OUT=$$@ $(VIEWS_RUN) -log $(VIEWS_LOGS)/sdc_$(1)$(call grade_suffix,$(2)).log flow/views.tcl > /dev/null \
	  || $$(call views_fail,$$@,$(VIEWS_LOGS)/sdc_$(1)$(call grade_suffix,$(2)).log)
	@$$(call views_check,$$@)
endef

$(foreach grade,$(GRADES),$(foreach mode,$(VIEWS_MODES),$(eval $(call views_sdc,$(mode),$(grade)))))

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

FLOOR_CHECK_STAGE ?= place_global

floorplan-check: $(FLOW_OUT)/$(FLOOR_CHECK_STAGE)/iecc.odb
	CHECK_DB=$< $(LAYOUT_RUN) flow/check_floorplan.tcl

# Each case must fail the check on a target, not for want of running.
floorplan-check-cases:
	@mkdir -p $(FLOW_OUT)
	@for case in tests/cases/floorplan/*.def; do \
	  if CHECK_DEF=$$case $(LAYOUT_RUN) flow/check_floorplan.tcl > $(FLOW_OUT)/check_case.log 2>&1; then \
	    echo "$$case: passed the floorplan check, but must fail"; exit 1; \
	  elif ! grep -q "^FAIL " $(FLOW_OUT)/check_case.log; then \
	    echo "$$case: the floorplan check did not run: see $(FLOW_OUT)/check_case.log"; exit 1; \
	  else \
	    echo "$$case: fails the floorplan check, as it must ($$(grep -c '^FAIL ' $(FLOW_OUT)/check_case.log) faults)"; \
	  fi; \
	done

pinfile:
	python3 flow/make_pins.py rtl/iecc.sv -o flow/iecc.pins

layout-clean:
	rm -rf $(addprefix $(FLOW_OUT)/,$(FLOW_STAGES) final)

FORCE:
