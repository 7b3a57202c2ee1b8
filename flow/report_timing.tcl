# =============================================================================
# report_timing.tcl: final timing of one mode at one corner
# =============================================================================

source flow/settings.tcl
source flow/shift_case.tcl

set_thread_count $thread_count

# Sign-off times each mode and corner in a session of its own, with the port
# budgets referred to that corner's clock arrivals and the common clock path
# credited on port paths too. The router's timer gives no such credit where a
# port's delay counts from a register's clock pin, so OpenROAD reports here.
set mode   $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set sdc    [dict get [list FUNC_HI $::env(FLOW_SDC) FUNC_LO $::env(FLOW_SDC_SECOND) SCAN_SHIFT $::env(FLOW_SDC_SHIFT)] $mode]
set spef   $::env(REPORT_SPEF)
set grade  [expr {[info exists ::env(IECC_GRADE)] ? $::env(IECC_GRADE) : 7500}]

foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(REPORT_DEF)
read_spef $spef

# The port budgets find their reference register from the extracted clock
# arrivals, and the ports' loads take effect once the parasitics are read again.
set ::clock_tree_built 1
if {$mode eq "SCAN_SHIFT"} {
    read_shift_sdc $sdc
} else {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $spef

set output [open $::env(REPORT_OUT) w]
puts $output [format "%-4s %-10s %-4s setup %8.1f ps  hold %8.1f ps" $grade $mode $corner \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
close $output
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 \
    >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 \
    >> $::env(REPORT_OUT)
