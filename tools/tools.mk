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

.PHONY: synth synth-report vt-share vt-share-cases equiv-synth

synth: $(SYNTH_NETLIST) vt-share

$(SYNTH_OUT)/files.f: design.json
	@mkdir -p $(@D)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $@

$(SYNTH_NETLIST): $(SYNTH_OUT)/files.f $(SYNTH_SOURCES) $(wildcard constraints/*.sdc) tools/synth.tcl
	@echo "synthesis of $(SYNTH_TOP)"
	@rm -rf $(SYNTH_OUT)/stages
	SYNTH_TOP=$(SYNTH_TOP) SYNTH_OUT=$(SYNTH_OUT) SYNTH_FILES=$(SYNTH_OUT)/files.f SYNTH_SDC=$(SYNTH_SDC) \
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
	@if tclsh flow/check/vt_share.tcl tests/cases/vt_share/too_much_slvt.v > /dev/null; then \
	  echo "tests/cases/vt_share/too_much_slvt.v: passed the SLVT check, but must fail"; exit 1; \
	else \
	  echo "tests/cases/vt_share/too_much_slvt.v: fails the SLVT check, as it must"; \
	fi

# -----------------------------------------------------------------------------
# Equivalence: eqcheck against the RTL
# -----------------------------------------------------------------------------

EQUIV_THREADS  ?= 4
EQUIV_BUDGET_S ?= 3600

equiv-synth: $(SYNTH_NETLIST)
	SYNTH=$(SYNTH) EQUIV=$(EQUIV) EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  tools/equiv.sh $(SYNTH_NETLIST) $(SYNTH_OUT)/files.f build/iecc/equiv/synth $(SYNTH_OUT)/stages

# -----------------------------------------------------------------------------
# Layout: laypnr for the stages, openroad for pictures, KLayout for the GDS
# -----------------------------------------------------------------------------

include flow/settings.mk

LAYOUT_TOOL  ?= $(PNR)
LAYOUT_RUN    = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(FLOW_THREADS)
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_init -no_splash
KLAYOUT_RUN   = klayout -zz

.PHONY: floorplan place cts route final floorplan-check floorplan-check-cases pinfile layout-clean

floorplan: $(FLOW_OUT)/pdn/iecc.odb
place:     $(FLOW_OUT)/place_global/iecc.odb $(FLOW_OUT)/place_global/iecc.png floorplan-check
cts:       $(FLOW_OUT)/cts/iecc.odb
route:     $(FLOW_OUT)/route_detail/iecc.odb
final:     $(FLOW_OUT)/final/iecc.gds $(FLOW_OUT)/final/iecc.png

# Each stage runs again only when the content of its inputs changes: the stamp
# holds their checksums and is rewritten only when these differ.
define layout_stage
$(FLOW_OUT)/$(1)/inputs.md5: $(2) FORCE
	@mkdir -p $$(@D)
	@{ md5sum flow/$(1).tcl $(FLOW_COMMON) $(2); echo "$(FLOW_NETLIST) $(FLOW_SDC) $(FLOW_SDC_SECOND) $(FLOW_SDC_SHIFT) $(FLOW_PINS)"; } > $$@.new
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
$(eval $(call layout_stage,place_detail,$(FLOW_OUT)/scan_stitch/iecc.odb))
$(eval $(call layout_stage,cts,$(FLOW_OUT)/place_detail/iecc.odb $(FLOW_SDC_SECOND) $(FLOW_SDC_SHIFT)))
$(eval $(call layout_stage,route_global,$(FLOW_OUT)/cts/iecc.odb))
$(eval $(call layout_stage,route_detail,$(FLOW_OUT)/route_global/iecc.odb))
$(eval $(call layout_stage,finish,$(FLOW_OUT)/route_detail/iecc.odb))

$(FLOW_OUT)/final/iecc.def: $(FLOW_OUT)/finish/iecc.odb ;

$(FLOW_OUT)/final/iecc.gds: $(FLOW_OUT)/final/iecc.def flow/merge_gds.py flow/settings.tcl
	FLOW_DEF=$< FLOW_GDS=$@ $(KLAYOUT_RUN) -r flow/merge_gds.py > $(FLOW_OUT)/final/merge_gds.log 2>&1 \
	  || { rm -f $@; echo "GDS merge failed: see $(FLOW_OUT)/final/merge_gds.log"; exit 1; }

$(FLOW_OUT)/%/iecc.png: $(FLOW_OUT)/%/iecc.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) PICTURE_WIDTH=$(FLOW_PICTURE_WIDTH) \
	  $(PICTURE_RUN) flow/picture.tcl > $(@D)/picture.log 2>&1
	@test -s $@ || { echo "no picture: see $(@D)/picture.log"; exit 1; }

$(FLOW_OUT)/%/iecc.def: $(FLOW_OUT)/%/iecc.odb ;

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

FLOOR_CHECK_STAGE ?= place_global

floorplan-check: $(FLOW_OUT)/$(FLOOR_CHECK_STAGE)/iecc.odb
	CHECK_DB=$< $(LAYOUT_RUN) flow/check_floorplan.tcl

# Each case must fail the check.
floorplan-check-cases:
	@for case in tests/cases/floorplan/*.def; do \
	  if CHECK_DEF=$$case $(LAYOUT_RUN) flow/check_floorplan.tcl > $(FLOW_OUT)/check_case.log 2>&1; then \
	    echo "$$case: passed the floorplan check, but must fail"; exit 1; \
	  else \
	    echo "$$case: fails the floorplan check, as it must"; \
	  fi; \
	done

pinfile:
	python3 flow/make_pins.py rtl/iecc.sv -o flow/iecc.pins

layout-clean:
	rm -rf $(addprefix $(FLOW_OUT)/,$(FLOW_STAGES) final)

FORCE:
