# =============================================================================
# eco.mk: release 1.2 sources, spare-cell patch and its sign-off
# =============================================================================

ECO_OUT       ?= build/eco
ECO_SRC        = $(ECO_OUT)/src
ECO_START_DEF  = build/iecc/final/iecc.def
ECO_START_GDS  = build/iecc/final/iecc.gds
ECO_CONFIG    := signoff/iecc_eco.toml
ECO_THREADS   ?= $(FLOW_THREADS)

# The patch is routed on M2 to M4; the mask check fails on any other layer.
ECO_BOTTOM_LAYER := M2
ECO_TOP_LAYER    := M4
ECO_MASKS        := V1 M2 V2 M3 V3 M4

ECO_ENV = FLOW_OUT=$(ECO_OUT) FLOW_THREADS=$(ECO_THREADS)
ECO_RUN = $(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(ECO_THREADS)

.PHONY: eco-sources eco-layout eco-check-cases eco-views eco-views-commit eco-own-checks eco-signoff eco-bench

# -----------------------------------------------------------------------------
# Patched sources
# -----------------------------------------------------------------------------

# The frozen RTL and bench stay as they are; release 1.2 builds from a patched copy.
$(ECO_SRC)/patched: $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv) eco/rtl.patch eco/tb.patch
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	patch -p1 -s -d $(ECO_SRC) < eco/rtl.patch
	patch -p1 -s -d $(ECO_SRC) < eco/tb.patch
	touch $@

eco-sources: $(ECO_SRC)/patched

# -----------------------------------------------------------------------------
# Patch stages on the release 1.1 layout
# -----------------------------------------------------------------------------

# A stage runs again only when the content of its inputs changes.
define eco_stage
$(ECO_OUT)/$(1)/inputs.md5: $(2) FORCE
	@mkdir -p $$(@D)
	@md5sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

ECO_CONNECT_INPUTS  = $(ECO_START_DEF) eco/spare_connect.tcl flow/settings.tcl
ECO_ROUTE_INPUTS    = $(ECO_OUT)/connect/iecc.def $(ECO_OUT)/connect/changed_nets.txt eco/spare_route.tcl
ECO_SPLICE_INPUTS   = $(ECO_OUT)/connect/iecc.def $(ECO_OUT)/route/scratch.def eco/splice_def.py
ECO_FINISH_INPUTS   = $(ECO_OUT)/final/iecc.def eco/spare_finish.tcl $(FLOW_COMMON) $(wildcard constraints/*.sdc)

$(eval $(call eco_stage,connect,$(ECO_CONNECT_INPUTS)))
$(eval $(call eco_stage,route,$(ECO_ROUTE_INPUTS)))
$(eval $(call eco_stage,splice,$(ECO_SPLICE_INPUTS)))
$(eval $(call eco_stage,patched,$(ECO_FINISH_INPUTS)))

$(ECO_OUT)/connect/iecc.def $(ECO_OUT)/connect/changed_nets.txt $(ECO_OUT)/connect/spares_used.txt &: $(ECO_OUT)/connect/inputs.md5
	@echo "patch stage connect"
	$(ECO_ENV) ECO_START_DEF=$(ECO_START_DEF) ECO_STAGE_DIR=$(ECO_OUT)/connect \
	  $(ECO_RUN) -log $(ECO_OUT)/connect/connect.log eco/spare_connect.tcl > /dev/null \
	  || { rm -f $(ECO_OUT)/connect/iecc.def; echo "patch stage connect failed: see $(ECO_OUT)/connect/connect.log"; exit 1; }

$(ECO_OUT)/route/scratch.def: $(ECO_OUT)/route/inputs.md5
	@echo "patch stage route"
	$(ECO_ENV) ECO_STAGE_DIR=$(ECO_OUT)/route ECO_CONNECT_DEF=$(ECO_OUT)/connect/iecc.def \
	  ECO_CHANGED_NETS=$(ECO_OUT)/connect/changed_nets.txt ECO_BOTTOM_LAYER=$(ECO_BOTTOM_LAYER) ECO_TOP_LAYER=$(ECO_TOP_LAYER) \
	  $(ECO_RUN) -log $(ECO_OUT)/route/route.log eco/spare_route.tcl > /dev/null \
	  || { rm -f $@; echo "patch stage route failed: see $(ECO_OUT)/route/route.log"; exit 1; }

$(ECO_OUT)/final/iecc.def: $(ECO_OUT)/splice/inputs.md5
	@mkdir -p $(@D)
	python3 eco/splice_def.py --patched $(ECO_OUT)/connect/iecc.def --routed $(ECO_OUT)/route/scratch.def \
	  --nets $(ECO_OUT)/connect/changed_nets.txt --out $@ || { rm -f $@; exit 1; }

$(ECO_OUT)/patched/iecc.odb $(ECO_OUT)/final/iecc.v $(ECO_OUT)/final/iecc.spef &: $(ECO_OUT)/patched/inputs.md5
	@echo "patch stage finish"
	$(ECO_ENV) ECO_FINAL_DEF=$(ECO_OUT)/final/iecc.def \
	  $(ECO_RUN) -log $(ECO_OUT)/final/finish.log eco/spare_finish.tcl > /dev/null \
	  || { rm -f $(ECO_OUT)/patched/iecc.odb; echo "patch stage finish failed: see $(ECO_OUT)/final/finish.log"; exit 1; }
	@sed -n '/^-- extracted/,/^fast_scan_shift/p;/^scene  *us_req_ready/,/^fast_func_lo/p' $(ECO_OUT)/final/finish.log

$(ECO_OUT)/final/iecc.gds: $(ECO_OUT)/final/iecc.def flow/merge_gds.py
	FLOW_DEF=$< FLOW_GDS=$@ $(KLAYOUT_RUN) -r flow/merge_gds.py > $(ECO_OUT)/final/merge_gds.log 2>&1 \
	  || { rm -f $@; echo "GDS merge failed: see $(ECO_OUT)/final/merge_gds.log"; exit 1; }

# Every layer that differs from release 1.1 must be one of the patch's masks.
$(ECO_OUT)/final/masks.txt: $(ECO_OUT)/final/iecc.gds $(ECO_START_GDS) eco/mask_diff.py
	MASK_BEFORE=$(ECO_START_GDS) MASK_AFTER=$< MASK_ALLOWED="$(ECO_MASKS)" \
	  $(KLAYOUT_RUN) -r eco/mask_diff.py > $@.new 2>&1 || { cat $@.new; rm -f $@; exit 1; }
	@mv $@.new $@
	@cat $@

eco-layout: $(ECO_OUT)/patched/iecc.odb $(ECO_OUT)/final/iecc.gds $(ECO_OUT)/final/masks.txt

# -----------------------------------------------------------------------------
# Hand-off views of the patched layout
# -----------------------------------------------------------------------------

ECO_VIEWS = VIEWS_DIR=$(ECO_OUT)/views VIEWS_DB=$(ECO_OUT)/patched/iecc.odb VIEWS_DEF=$(ECO_OUT)/final/iecc.def \
            VIEWS_STAGE=finish VIEWS_ROUTED=finish

eco-views: $(ECO_OUT)/patched/iecc.odb
	$(MAKE) --no-print-directory views-layout views-parasitics views-timing views-constraints $(ECO_VIEWS)

eco-views-commit: eco-views
	@mkdir -p views/lef views/lib views/sdc
	rm -f views/lef/*.lef views/lib/*.lib views/sdc/*.sdc
	cp $(ECO_OUT)/views/iecc.lef views/lef/
	cp $(ECO_OUT)/views/lib/*.lib views/lib/
	cp $(ECO_OUT)/views/sdc/*.sdc views/sdc/
	@ls -l views/lef views/lib views/sdc

# -----------------------------------------------------------------------------
# Own checks of the patched layout
# -----------------------------------------------------------------------------

ECO_CHECK_OUT = $(ECO_OUT)/checks

eco-own-checks: $(ECO_OUT)/patched/iecc.odb $(ECO_OUT)/final/masks.txt eco-four-state-check eco-check-cases
	@mkdir -p $(ECO_CHECK_OUT)
	tclsh flow/check/vt_share.tcl $(ECO_OUT)/final/iecc.v
	CHECK_DB=$(ECO_OUT)/patched/iecc.odb CHECK_SPARES_USED="$$(cat $(ECO_OUT)/connect/spares_used.txt)" \
	  $(LAYOUT_RUN) flow/check_floorplan.tcl
	@CHECK_DEF=$(ECO_OUT)/final/iecc.def CHECK_SPEF=$(ECO_OUT)/final/iecc.spef $(CLOCK_CHECK_RUN) \
	  > $(ECO_CHECK_OUT)/clock_tree.log 2>&1; status=$$?; \
	  sed -n '/^mode  *corner/,$$p' $(ECO_CHECK_OUT)/clock_tree.log; exit $$status
	@$(SCAN_CHECK_RUN) --def $(ECO_OUT)/final/iecc.def --work $(ECO_CHECK_OUT)/scan_shift \
	  | tee $(ECO_CHECK_OUT)/scan_shift.log; exit $${PIPESTATUS[0]}

# A patch gate left off the list, and a mask list without V3 and M4, must fail.
eco-check-cases: $(ECO_OUT)/patched/iecc.odb $(ECO_OUT)/final/iecc.gds
	@mkdir -p $(ECO_CHECK_OUT)
	@if CHECK_DB=$(ECO_OUT)/patched/iecc.odb CHECK_SPARES_USED="$$(tail -n +2 $(ECO_OUT)/connect/spares_used.txt)" \
	    $(LAYOUT_RUN) flow/check_floorplan.tcl > $(ECO_CHECK_OUT)/spare_case.log 2>&1; then \
	  echo "patch gate left off the list: passed the floorplan check, but must fail"; exit 1; \
	elif grep -q '^FAIL  spare output .* is read' $(ECO_CHECK_OUT)/spare_case.log; then \
	  echo "patch gate left off the list: fails the floorplan check, as it must"; \
	else \
	  echo "patch gate left off the list: the check did not run, see $(ECO_CHECK_OUT)/spare_case.log"; exit 1; \
	fi
	@if MASK_BEFORE=$(ECO_START_GDS) MASK_AFTER=$(ECO_OUT)/final/iecc.gds MASK_ALLOWED="V1 M2 V2 M3" \
	    $(KLAYOUT_RUN) -r eco/mask_diff.py > $(ECO_CHECK_OUT)/mask_case.log 2>&1; then \
	  echo "mask list without V3 and M4: passed the mask check, but must fail"; exit 1; \
	elif grep -q '^FAIL: layers outside' $(ECO_CHECK_OUT)/mask_case.log; then \
	  echo "mask list without V3 and M4: fails the mask check, as it must"; \
	else \
	  echo "mask list without V3 and M4: the check did not run, see $(ECO_CHECK_OUT)/mask_case.log"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Sign-off of the patch
# -----------------------------------------------------------------------------

eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(SIGNOFF_OUT)/eco-bench

# The patch's sign-off alone, for work on the patch; make signoff runs both.
eco-signoff: eco-sources eco-synth eco-layout eco-own-checks eco-views
	$(SIGNOFF) run $(ECO_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)
