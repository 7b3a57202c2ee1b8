# =============================================================================
# iecc_func_hi.sdc: FUNC_HI mode, ctl_clk from ck_hi
# =============================================================================

source [file join [file dirname [info script]] iecc_grade.sdc]

set ctl_master        ck_hi
set ctl_idle          ck_lo
set ctl_period        $ck_hi_period
set setup_uncertainty 32

source [file join [file dirname [info script]] iecc_func.sdc]
