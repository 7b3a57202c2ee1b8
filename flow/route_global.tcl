# =============================================================================
# route_global.tcl: global routes and repair on their parasitics
# =============================================================================

source flow/common.tcl

open_stage cts

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

global_route -congestion_report_file $out_dir/route_global/congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary "global routes"

repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin

# Scenes made after the estimate have no parasitics until it is made again.
read_shift_mode
estimate_parasitics -global_routing
report_shift_hold "shift mode"
repair_hold -hold_margin $shift_hold_margin
report_shift_hold "shift mode after repair"

detailed_placement
check_placement -verbose
global_route -congestion_report_file $out_dir/route_global/congestion.rpt -verbose

estimate_parasitics -global_routing
report_timing_summary "after repair"
report_clock_skew
report_design_area

save_stage route_global
