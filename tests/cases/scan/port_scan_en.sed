# =============================================================================
# port_scan_en.sed: shift constraints with scan_en held at its port
# =============================================================================

s/^set_case_analysis 1 \$scan_flop_enables$/set_case_analysis 1 [get_ports scan_en]/
