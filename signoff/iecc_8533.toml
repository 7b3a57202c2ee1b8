# =============================================================================
# iecc_8533.toml: sign-off of the iecc block at LPDDR5X-8533
# =============================================================================

# The same layout as the base grade's configuration, judged at the faster
# grade's clocks, budgets and crossing bounds.
include = ["signoff/iecc_8533.limits.toml", "signoff/iecc_layout.toml"]
design  = "design_8533.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "FUNC_HI"
sdc  = ["constraints/iecc_func_hi.sdc"]
vars = { IECC_GRADE = "8533" }

[[mode]]
name = "FUNC_LO"
sdc  = ["constraints/iecc_func_lo.sdc"]
vars = { IECC_GRADE = "8533" }

[[mode]]
name = "SCAN_SHIFT"
sdc  = ["constraints/iecc_scan_shift.sdc"]
vars = { IECC_GRADE = "8533" }
