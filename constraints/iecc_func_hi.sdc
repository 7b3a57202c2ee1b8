# =============================================================================
# iecc_func_hi.sdc: FUNC_HI mode, ctl_clk from ck_hi
# =============================================================================

set ctl_master        ck_hi
set ctl_idle          ck_lo
set ctl_period        1066.667
set setup_uncertainty 32

source [file join [file dirname [info script]] iecc_func.sdc]
