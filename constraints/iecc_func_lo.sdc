# =============================================================================
# iecc_func_lo.sdc: FUNC_LO mode, ctl_clk from ck_lo
# =============================================================================

source [file join [file dirname [info script]] iecc_grade.sdc]

set ctl_master        ck_lo
set ctl_idle          ck_hi
set ctl_period        $ck_lo_period
set setup_uncertainty 64

source [file join [file dirname [info script]] iecc_func.sdc]
