# =============================================================================
# Makefile: build, check and sign off the iecc block
# =============================================================================

SHELL          := /bin/bash
SIGNOFF        ?= signoff
SIGNOFF_CONFIG := signoff/iecc.toml
SIGNOFF_OUT    := build/signoff
SIGNOFF_CORES  ?= 8

include tools/tools.mk
include flow/checks.mk
include model/model.mk

.PHONY: ci function early signoff signoff-full own-checks views clean

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci: function place equiv-place early own-check-cases

function:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,mutants \
	  --out $(SIGNOFF_OUT)/function

early: $(FLOW_OUT)/place_global/iecc.def
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early

own-check-cases: vt-share-cases floorplan-check-cases clock-tree-check-cases scan-shift-check-cases

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff: final own-checks
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

own-checks: vt-share floorplan-check clock-tree-check scan-shift-check

clean:
	rm -rf build/iecc build/signoff
