#!/usr/bin/env tclsh
# =============================================================================
# vt_share.tcl: threshold-voltage mix of a gate netlist
# =============================================================================
# usage: tclsh flow/check/vt_share.tcl NETLIST [MAX_SLVT_PERCENT]

if {[llength $argv] < 1} {
    puts stderr "usage: vt_share.tcl NETLIST \[MAX_SLVT_PERCENT\]"
    exit 2
}
set netlist [lindex $argv 0]
set limit   [expr {[llength $argv] > 1 ? [lindex $argv 1] : 32.0}]

if {[catch {open $netlist} channel]} {
    puts stderr "vt_share: cannot read $netlist"
    exit 1
}
set text [read $channel]
close $channel

# Cell instances
# Taps, fill and decap are placed for the layout, not the logic, so they stay out of the count.
foreach flavor {R L SL SRAM} { set count($flavor) 0 }
set physical 0
set pattern {(?:^|;|\n)\s*([A-Za-z0-9_]+_ASAP7_75t_(R|L|SL|SRAM))\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(}
foreach {match cell flavor name} [regexp -all -inline $pattern $text] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
        incr physical
        continue
    }
    incr count($flavor)
}
set total [expr {$count(R) + $count(L) + $count(SL) + $count(SRAM)}]
if {$total == 0} {
    puts stderr "vt_share: no ASAP7 cell found in $netlist"
    exit 1
}

# Report
puts [format "%-10s %8s %8s" flavor cells share]
foreach {flavor label} {R RVT L LVT SL SLVT SRAM SRAM} {
    puts [format "%-10s %8d %7.2f%%" $label $count($flavor) [expr {100.0 * $count($flavor) / $total}]]
}
puts [format "%-10s %8d" total $total]
puts [format "%-10s %8d" physical $physical]

set share [expr {100.0 * $count(SL) / $total}]
if {$share > $limit} {
    puts [format "FAIL: SLVT share %.2f%% is above %.2f%%" $share $limit]
    exit 1
}
puts [format "PASS: SLVT share %.2f%% is at most %.2f%%" $share $limit]
