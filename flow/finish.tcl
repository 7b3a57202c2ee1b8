# =============================================================================
# finish.tcl: fill, final DEF and sign-off figures
# =============================================================================

source flow/common.tcl

open_stage route_detail

filler_placement $fill_cells
global_connect
check_placement -verbose

save_stage finish
file mkdir $final_dir
write_def $final_dir/$design_name.def
write_verilog $final_dir/${design_name}.v

# Extraction drops the router's patches, so it comes after the files are written.
# Extraction stops on a short that the router left; the figures then come from
# the global routes, and the report says so.
if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "extraction refused ($message): figures below from global routes"
    estimate_parasitics -global_routing
} else {
    write_spef $final_dir/$design_name.spef
    read_spef $final_dir/$design_name.spef
}

report_timing_summary "extracted"
report_port_latency [port_registers] "extracted"
report_sink_latency
report_design_area
