# =============================================================================
# spare_finish.tcl: database, netlist and timing of the patched layout
# =============================================================================

source flow/common.tcl

set final_def $::env(ECO_FINAL_DEF)
set final_dir [file dirname $final_def]

read_platform
read_def $final_def
set_layout_rc

# Reading the DEF makes the supply terminals first. They are made again, so
# that they come last as in the database of release 1.1 and the LEF abstract
# keeps its pin order.
set block [ord::get_db_block]
foreach name {VDD VSS} {
    set bterm   [$block findBTerm $name]
    set net     [$bterm getNet]
    set io      [$bterm getIoType]
    set sig     [$bterm getSigType]
    set special [$bterm isSpecial]
    set pins    {}
    foreach bpin [$bterm getBPins] {
        set boxes {}
        foreach box [$bpin getBoxes] {
            lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    odb::dbBTerm_destroy $bterm
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io
    $bterm setSigType $sig
    if {$special} { $bterm setSpecial }
    foreach pin $pins {
        lassign $pin status boxes
        set bpin [odb::dbBPin_create $bterm]
        foreach box $boxes {
            odb::dbBox_create $bpin {*}$box
        }
        $bpin setPlacementStatus $status
    }
}

# The views and the layout checks read the database as they read the flow's
file mkdir $out_dir/patched
write_db $out_dir/patched/$design_name.odb
write_verilog $final_dir/$design_name.v

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

file delete $final_dir/$design_name.spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/$design_name.spef
read_modes $final_dir/$design_name.spef
read_shift_mode $final_dir/$design_name.spef

report_scene_slack "extracted"
report_worst_hold_ends 3
report_port_latency [port_registers] "extracted"

# us_req_ready and the worst paths through the patch
puts [format "%-18s %16s %16s" scene "us_req_ready (ps)" "via patch (ps)"]
foreach scene {slow_func_hi slow_func_lo fast_func_hi fast_func_lo} {
    set delay [expr {[string match slow_* $scene] ? "max" : "min"}]
    set port_path [lindex [find_timing_paths -path_delay $delay -scene $scene -to [get_ports us_req_ready]] 0]
    set patch_path [lindex [find_timing_paths -path_delay $delay -scene $scene -through [get_nets patch_ready_n]] 0]
    puts [format "%-18s %16.1f %16.1f" $scene [get_property $port_path slack] [get_property $patch_path slack]]
}
report_checks -path_delay max -scene slow_func_hi -through [get_nets patch_ready_n] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -scene slow_func_hi -to [get_ports us_req_ready] -fields {fanout cap slew} -digits 1
report_design_area
