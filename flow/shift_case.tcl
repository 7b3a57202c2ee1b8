# =============================================================================
# shift_case.tcl: scan enable held at the scan flops in shift
# =============================================================================

# OpenSTA passes no rising clock edge through a clock gate whose SE is held
# at 1, so with scan_en held at its port every register behind a gate is
# untimed in SCAN_SHIFT. While the shift constraints are read, their case on
# scan_en is moved onto the SE pins of the scan flops, and the gates' SE pins
# stay free. The gates then pass scan_clk and the scan flops still select SI.
# The move takes place where the constraints hold scan_en, ahead of the port
# budgets, so these take their reference register from every register.
proc read_shift_sdc {args} {
    set ::shift_case_pins {}
    rename ::set_case_analysis ::shift_set_case_analysis
    proc ::set_case_analysis {value objects} {
        if {$value in {1 one} && [llength $objects] == 1 && [sta::object_type $objects] eq "Port"
            && [get_full_name $objects] eq "scan_en"} {
            hold_scan_flops $objects
        } else {
            shift_set_case_analysis $value $objects
        }
    }
    set status [catch {uplevel 1 [list read_sdc {*}$args]} result options]
    rename ::set_case_analysis {}
    rename ::shift_set_case_analysis ::set_case_analysis
    if {$status} {
        return -options $options $result
    }
    if {![llength $::shift_case_pins]} {
        error "[lindex $args end] holds scan_en at 1 nowhere, so no scan flop is held in shift"
    }
    return $result
}

# The scan flops are those whose SE goes to 1 with the port. A flop whose SE
# stays at 0 or free is left alone and counted, and so are the other pins
# that the port reached, the gates' SE pins among them.
proc hold_scan_flops {port} {
    shift_set_case_analysis 1 $port
    set flops [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == SE"]
    set held {}
    set flop_names {}
    foreach pin $flops {
        if {[sta::pin_sim_logic_value $pin] eq "1"} {
            lappend held $pin
        }
        dict set flop_names [get_full_name $pin] 1
    }
    set freed 0
    foreach pin [get_pins -quiet -hierarchical */SE] {
        if {![dict exists $flop_names [get_full_name $pin]] && [sta::pin_sim_logic_value $pin] eq "1"} {
            incr freed
        }
    }
    unset_case_analysis $port
    if {![llength $held]} {
        error "scan_en reaches the SE pin of no scan flop"
    }
    shift_set_case_analysis 1 $held
    set ::shift_case_pins $held
    puts [format "shift case: scan_en held at %d scan flops, %d scan flops left alone, %d other SE pins freed" \
        [llength $held] [expr {[llength $flops] - [llength $held]}] $freed]
}
