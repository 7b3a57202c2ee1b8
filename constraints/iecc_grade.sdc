# =============================================================================
# iecc_grade.sdc: clock periods and bounds of each speed grade
# =============================================================================

# The grade comes from the Tcl or environment variable IECC_GRADE, and the
# base grade (LPDDR5-7500) is the default.
if {[info exists ::IECC_GRADE]} {
    set grade $::IECC_GRADE
} elseif {[info exists ::env(IECC_GRADE)]} {
    set grade $::env(IECC_GRADE)
} else {
    set grade 7500
}

# Periods in ps; a crossing bound stays under one ck_hi period.
switch -- $grade {
    7500 {
        set ck_hi_period   1066.667
        set ck_lo_period   2133.333
        set crossing_bound 1000
    }
    8533 {
        set ck_hi_period   937.5
        set ck_lo_period   1875
        set crossing_bound 900
    }
    default {
        error "iecc_grade.sdc: unknown speed grade '$grade' (7500 or 8533)"
    }
}

set hclk_period     2500
set scan_clk_period 10000
