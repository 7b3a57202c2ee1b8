# =============================================================================
# place_detail.tcl: design repair and legal placement
# =============================================================================

source flow/common.tcl

open_stage scan_stitch

estimate_parasitics -placement

set block  [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}

# The scan enable reaches every scan flop, so this also builds its buffer tree.
repair_design

# Repair names the tie cells that it adds after a cell they feed, and such a
# name can match a pattern of the constraints; they get names of their own.
set ties 0
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] || ![string match TIE* [[$inst getMaster] getName]]} continue
    while {[$block findInst "layout_tie_$ties"] ne "NULL"} {
        incr ties
    }
    $inst rename "layout_tie_$ties"
}
puts "repair: tie cells added up to layout_tie_$ties"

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
