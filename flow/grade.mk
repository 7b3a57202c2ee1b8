# =============================================================================
# grade.mk: clock periods of the two speed grades
# =============================================================================

# LPDDR5-7500 is the base grade, LPDDR5X-8533 the second one.
GRADE  ?= 7500
GRADES := 7500 8533

# -----------------------------------------------------------------------------
# Periods in ns
# -----------------------------------------------------------------------------

# The least ctl_clk phase is 0.45 of the ck_hi period. The base grade keeps
# the requirement's 0.480 ns in place of 0.48000015.
GRADE_CK_HI_NS_7500       := 1.066667
GRADE_CK_LO_NS_7500       := 2.133333
GRADE_LEAST_PHASE_NS_7500 := 0.480

GRADE_CK_HI_NS_8533       := 0.9375
GRADE_CK_LO_NS_8533       := 1.875
GRADE_LEAST_PHASE_NS_8533 := 0.421875

ifneq ($(words $(GRADE)) $(filter $(GRADES),$(GRADE)),1 $(GRADE))
  $(error unknown speed grade GRADE=$(GRADE), known grades are $(GRADES))
endif

# -----------------------------------------------------------------------------
# Lookups by grade
# -----------------------------------------------------------------------------

grade_known       = $(if $(filter $(GRADES),$(1)),,$(error unknown speed grade $(1), known grades are $(GRADES)))
grade_periods     = $(call grade_known,$(1))+period_ns=$(GRADE_CK_HI_NS_$(1)) +ck_lo_period_ns=$(GRADE_CK_LO_NS_$(1))
grade_least_phase = $(call grade_known,$(1))$(GRADE_LEAST_PHASE_NS_$(1))

# The bound of the functional constraints on data between clock domains, in
# ns, read from the constraints themselves
grade_crossing_bound = $(call grade_known,$(1))$(shell echo 'set ::IECC_GRADE $(1); source constraints/iecc_grade.sdc; puts [expr {$$crossing_bound / 1000.0}]' | tclsh)

# Build folders and messages of the base grade carry no grade.
grade_suffix      = $(call grade_known,$(1))$(if $(filter 7500,$(1)),,_$(1))
grade_label       = $(call grade_known,$(1))$(if $(filter 7500,$(1)),, at grade $(1))
