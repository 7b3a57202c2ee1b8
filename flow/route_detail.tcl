# =============================================================================
# route_detail.tcl: detailed routes on M1 to M7
# =============================================================================

source flow/common.tcl

open_stage route_global

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -output_drc           $out_dir/route_detail/drc.rpt \
    -verbose 1

check_antennas

save_stage route_detail
