# =============================================================================
# place_detail.tcl: design repair and legal placement
# =============================================================================

source flow/common.tcl

open_stage spares

estimate_parasitics -placement

set block [ord::get_db_block]

# The scan enable reaches every scan flop, so this also builds its buffer tree.
repair_design

# -----------------------------------------------------------------------------
# Macro tie cells
# -----------------------------------------------------------------------------

# Repair gives each tied macro pin a tie cell of its own, 64 at each tied
# write mask, and they crowded the pin edges. The tied pins of one macro share
# one tie cell on the free site nearest to them instead, and the net is kept
# out of later repairs, which would split it again.
proc tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set joined 0
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach macro $macros {
    set groups [dict create]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [llength [$net getITerms]] != 2} continue
        set tie [tie_driver $net]
        if {$tie ne ""} {
            dict lappend groups [[$tie getMaster] getName] $iterm
        }
    }

    set box [$macro getBBox]
    set half_channel [dbu [expr {$macro_channel / 2}]]
    set x [expr {[$macro getOrient] in {MY R180} ? [$box xMax] + $half_channel : [$box xMin] - $half_channel}]
    dict for {master iterms} $groups {
        set shared [[lindex $iterms 0] getNet]
        set total_y 0
        foreach iterm $iterms {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set total_y [expr {$total_y + $pin_y}]
            set net [$iterm getNet]
            if {$net eq $shared} continue
            odb::dbInst_destroy [tie_driver $net]
            $iterm disconnect
            odb::dbNet_destroy $net
            $iterm connect $shared
            incr joined
        }
        place_fixed [tie_driver $shared] $x [expr {$total_y / [llength $iterms]}]
        $shared setDoNotTouch 1
    }
}
puts "macro ties: $joined tie cells joined"

detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -min

set scan_en [get_nets -of_objects [get_ports scan_en]]
puts "scan enable: [llength [get_pins -of_objects $scan_en -filter {direction == input}]] loads on the port net"

save_stage place_detail
