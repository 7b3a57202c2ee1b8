# =============================================================================
# iecc.toml: sign-off configuration of the iecc block
# =============================================================================

include = ["signoff/iecc.limits.toml", "signoff/iecc_layout.toml"]
design  = "design.json"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "FUNC_HI"
sdc  = ["constraints/iecc_func_hi.sdc"]

[[mode]]
name = "FUNC_LO"
sdc  = ["constraints/iecc_func_lo.sdc"]

[[mode]]
name = "SCAN_SHIFT"
sdc  = ["constraints/iecc_scan_shift.sdc"]
