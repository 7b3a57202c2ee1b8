# =============================================================================
# finish.tcl: fill, final DEF and sign-off figures
# =============================================================================

source flow/common.tcl

open_stage eco $out_dir/finish/eco.spef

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
# The shift mode is loaded too, so that the figures cover all three modes.
read_shift_mode
file delete $final_dir/$design_name.spef
extract_routed $final_dir/$design_name.spef

report_scene_slack "extracted"
report_worst_path_hold_delay slow_func_hi "final"
report_worst_hold_ends 3
puts "hold buffers: [llength [hold_buffers]]"
report_port_latency [port_registers] "extracted"
report_sink_latency
report_design_area
