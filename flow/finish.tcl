# =============================================================================
# finish.tcl: fill, final DEF and sign-off figures
# =============================================================================

source flow/common.tcl

open_stage eco

# Repair names the tie cells that it adds after a cell they feed, such as
# u_clk_ctrl/u_gate_lo/g_cell.u_cell_4765 on the SE pin of the clock gate, and
# the shift-mode constraints find the clock gates by pattern. The ties get
# names of their own before the final files are written.
set block [ord::get_db_block]
set ties 0
set renamed 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    if {[string match $spare_pattern [$inst getName]]} continue
    while {[$block findInst "layout_tie_$ties"] ne "NULL"} {
        incr ties
    }
    $inst rename "layout_tie_$ties"
    incr renamed
}
puts "finish: $renamed tie cells renamed"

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
file delete $final_dir/$design_name.spef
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
