# =============================================================================
# hold_classes.tcl: hold buffers of a layout by path class
# =============================================================================

read_db $::env(HOLD_DB)
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
    regexp {^hold[0-9]+$} [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}

# Start of a hold buffer's path: back past buffers and inverters to a port,
# a register or a logic cell
proc path_start {inst} {
    set net [input_net $inst]
    for {set depth 0} {$net ne "" && $depth < 100} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none ""]
        }
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
            return [list cell $cell]
        }
        set net [input_net $cell]
    }
    return [list none ""]
}

# Ends of a hold buffer's path: forward past buffers and inverters to ports
# and the pins of other cells
proc path_ends {inst} {
    set ends {}
    set nets [list [output_net $inst]]
    for {set depth 0} {[llength $nets] && $depth < 100} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq ""} continue
            foreach bterm [$net getBTerms] {
                lappend ends [list port [$bterm getName]]
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {[regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} {
                    lappend next [output_net $cell]
                } else {
                    lappend ends [list pin $iterm]
                }
            }
        }
        set nets $next
    }
    return $ends
}

# Gate in front of a register: the first ICG up its clock pin's tree, or none
proc register_gate {cell} {
    set clock [$cell findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return ""
    }
    set net [$clock getNet]
    for {set depth 0} {$depth < 60} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            return [expr {[string match u_clk_ctrl/* [string map {\\ {}} [$source getName]]] ? "" : [$source getName]}]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return ""
        }
        set net [input_net $source]
        if {$net eq ""} {
            return ""
        }
    }
    return ""
}

proc is_flop {cell} {
    string match SDF* [[$cell getMaster] getName]
}

# -----------------------------------------------------------------------------
# Classes
# -----------------------------------------------------------------------------

set classes {
    "SI hop within a gate"
    "SI hop between ungated flops"
    "SI hop between gates"
    "functional"
    "ports"
    "unclassified"
}
set counts [dict create]
foreach class $classes {
    dict set counts $class 0
}

foreach inst [$block getInsts] {
    if {![is_hold_buffer $inst]} continue
    lassign [path_start $inst] start_kind start
    set ends [path_ends $inst]
    set end_ports [lsearch -all -inline -index 0 $ends port]
    set end_pins  [lmap entry [lsearch -all -inline -index 0 $ends pin] { lindex $entry 1 }]
    set si_pins   [lmap iterm $end_pins { expr {[[$iterm getMTerm] getName] eq "SI" ? $iterm : [continue]} }]
    if {$start_kind eq "port" || [llength $end_ports]} {
        set class "ports"
    } elseif {$start_kind eq "cell" && [is_flop $start] && [llength $si_pins] == [llength $end_pins] && [llength $si_pins]} {
        set from [register_gate $start]
        set to   [register_gate [[lindex $si_pins 0] getInst]]
        if {$from ne $to} {
            set class "SI hop between gates"
        } elseif {$from eq ""} {
            set class "SI hop between ungated flops"
        } else {
            set class "SI hop within a gate"
        }
    } elseif {$start_kind eq "cell" && [llength $end_pins]} {
        set class "functional"
    } else {
        set class "unclassified"
    }
    dict incr counts $class
}

set total 0
puts [format "%-30s %8s" "path class" "buffers"]
foreach class $classes {
    puts [format "%-30s %8d" $class [dict get $counts $class]]
    incr total [dict get $counts $class]
}
puts [format "%-30s %8d" "hold buffers" $total]
if {[dict get $counts unclassified]} {
    puts "hold classes: [dict get $counts unclassified] hold buffers on no path that could be classified"
    exit 1
}
