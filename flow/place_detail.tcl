# =============================================================================
# place_detail.tcl: design repair and legal placement
# =============================================================================

source flow/common.tcl

open_stage scan_stitch

estimate_parasitics -placement

# The scan enable reaches every scan flop, so this also builds its buffer tree.
repair_design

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
