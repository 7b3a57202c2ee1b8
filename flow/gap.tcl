# =============================================================================
# gap.tcl: failing paths of one mode at one corner for the gap record
# =============================================================================

source flow/settings.tcl

set_thread_count $thread_count

# The grade comes from IECC_GRADE in the environment, which every mode's
# constraints read. One mode and corner a session, as in report_timing.tcl.
set mode   $::env(GAP_MODE)
set corner $::env(GAP_CORNER)
set sdc    [dict get [list FUNC_HI $::env(FLOW_SDC) FUNC_LO $::env(FLOW_SDC_SECOND) SCAN_SHIFT $::env(FLOW_SDC_SHIFT)] $mode]
set spef   $::env(GAP_SPEF)
set side   [expr {$corner eq "slow" ? "max" : "min"}]
set check  [expr {$corner eq "slow" ? "setup" : "hold"}]
set out    $::env(GAP_OUT)
set margin [expr {$corner eq "slow" ? $::env(GAP_SETUP_MARGIN_PS) : $::env(GAP_HOLD_MARGIN_PS)}]

foreach lib [concat $corner_libs($corner) $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(GAP_DEF)
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

file mkdir $out
set name [string tolower $mode]
# Ends within the margin are kept too, since a layout that just meets the
# grade needs them as much as one that fails.
report_checks -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -format json > $out/${check}_$name.json
puts [format "gap %-10s %-5s worst %8.1f ps" $mode $check [expr {[sta::worst_slack_cmd $side] * 1e12}]]

# Paths that the design review names, whether they fail or not
if {$mode eq "FUNC_HI" && $corner eq "slow"} {
    report_checks -path_delay max -from [get_ports ds_rsp_valid] -to [get_cells u_rpath/r1_data_q*] \
        -format json > $out/named_ds_rsp_valid_r1.json
    report_checks -path_delay max -from [get_ports us_req_*] -to [get_cells u_req_in/in_data_q*] \
        -format json > $out/named_us_req_in_data.json
    report_checks -path_delay max -from [get_cells {u_rpath/s2_valid_q* u_rpath/s2_kind_q*}] \
        -to [get_ports us_req_ready] -format json > $out/named_merge_due_us_req_ready.json
    report_checks -path_delay max -to [get_ports us_req_ready] -format json > $out/named_us_req_ready.json
}
