# =============================================================================
# eco.tcl: second routing pass over the markers of detailed routing
# =============================================================================

source flow/common.tcl

open_stage timing_eco

file mkdir $out_dir/eco

# -----------------------------------------------------------------------------
# Markers
# -----------------------------------------------------------------------------

set report [open $out_dir/timing_eco/drc.rpt]
set markers [regexp -all -inline {violation type} [read $report]]
close $report
puts "eco: [llength $markers] markers left by the routing of the timing eco"

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------

# The router goes on from the wires that stand and reroutes the places with
# markers. Taking the wires of the nets there out first left their far pins
# open, because the router then found those pins walled in by other wires.
set eco_report $out_dir/eco/drc.rpt
if {[llength $markers]} {
    detailed_route \
        -bottom_routing_layer $route_bottom_layer \
        -top_routing_layer    $route_top_layer \
        -output_drc           $eco_report \
        -verbose 1
} else {
    close [open $eco_report w]
}

save_stage eco
