# =============================================================================
# report_timing.tcl: final timing of one mode at one corner
# =============================================================================

source flow/settings.tcl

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
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Every endpoint must be constrained and every register pin clocked, in each
# mode and as sign-off reads the constraints. fc_ack and irq, sampled by
# synchronizers outside, have a wire bound in place of an output delay. A
# warning of another kind, or a line that is not read, fails the report.
set setup_file $::env(REPORT_OUT).setup
check_setup -verbose > $setup_file
set channel [open $setup_file]
set setup_lines [split [string trim [read $channel]] \n]
close $channel
set setup_counts [dict create "unconstrained endpoints" 0 "unclocked register/latch pins" 0]
set setup_faults {}
set kind ""
foreach line $setup_lines {
    if {[regexp {^Warning: There (?:are|is) ([0-9]+) (.+?)\.$} $line -> count kind]} {
        dict set setup_counts $kind $count
        dict set setup_names $kind {}
    } elseif {$kind ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
        dict lappend setup_names $kind $name
    } elseif {[string trim $line] ne ""} {
        lappend setup_faults "unread check_setup line: $line"
    }
}
dict for {kind count} $setup_counts {
    if {$kind eq "output ports missing set_output_delay"} {
        if {[lsort [dict get $setup_names $kind]] ne {fc_ack irq}} {
            lappend setup_faults "$count $kind: [dict get $setup_names $kind]"
        }
    } elseif {$count} {
        lappend setup_faults "$count $kind, first [lrange [dict get $setup_names $kind] 0 4]"
    }
}
set setup_line [format "check_setup: %d unconstrained endpoints, %d unclocked register pins" \
    [dict get $setup_counts "unconstrained endpoints"] [dict get $setup_counts "unclocked register/latch pins"]]
puts $setup_line
if {[llength $setup_faults]} {
    error "$mode at grade $grade: [join $setup_faults {; }]"
}

set output [open $::env(REPORT_OUT) w]
puts $output [format "%-4s %-10s %-4s setup %8.1f ps  hold %8.1f ps" $grade $mode $corner \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]
puts $output "     $setup_line"
close $output
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 \
    >> $::env(REPORT_OUT)
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -fields {slew cap} -digits 1 \
    >> $::env(REPORT_OUT)
