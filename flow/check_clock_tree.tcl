# =============================================================================
# check_clock_tree.tcl: ctl_clk insertion, skew and port-register latency
# =============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set design_name  iecc
set clock_name   ctl_clk

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

# In ps, binding at the slow corner in both modes
set max_insertion   350
set max_skew        80
set port_latency    320
set port_band       25
set port_inside     10
set port_mean_band  5
set min_insertion   [expr {$max_insertion - $max_skew}]
set slow_corner     SS

set modes {
    FUNC_HI {master ck_hi sdc constraints/iecc_func_hi.sdc}
    FUNC_LO {master ck_lo sdc constraints/iecc_func_lo.sdc}
}
foreach mode [dict keys $modes] {
    if {[info exists ::env(CHECK_SDC_$mode)]} {
        dict set modes $mode sdc $::env(CHECK_SDC_$mode)
    }
}
set corners [expr {[info exists ::env(CHECK_CORNERS)] ? $::env(CHECK_CORNERS) : {SS TT FF}}]

# Ports whose registers the controller core balances against.
set port_patterns   {us_* ds_*}
# Cells between a port and its register; buffers and inverters are not counted.
set port_logic_depth 3
set port_hop_limit   12

set macro_cells     {fakeregfile_*}

# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own, because a generated
# clock's source latency mixes corners when several are loaded together.
if {![info exists ::env(CHECK_MODE)]} {
    set jobs  [expr {[info exists ::env(CHECK_JOBS)] ? $::env(CHECK_JOBS) : 3}]
    set tool  [info nameofexecutable]
    set runs  {}
    foreach corner $corners {
        foreach mode [dict keys $modes] {
            lappend runs [list $mode $corner]
        }
    }

    set rows   {}
    set broken {}
    for {set first 0} {$first < [llength $runs]} {incr first $jobs} {
        set started {}
        foreach run [lrange $runs $first [expr {$first + $jobs - 1}]] {
            lassign $run ::env(CHECK_MODE) ::env(CHECK_CORNER)
            set command [list $tool -exit -no_init -no_splash -threads 1 [info script]]
            lappend started $run [open "|$command 2>@1" r]
        }
        foreach {run channel} $started {
            set text [read $channel]
            catch {close $channel}
            set found [regexp -all -line -inline {^row\t.*$} $text]
            if {![regexp -line {^end\t} $text]} {
                lappend broken [join $run " "]
                puts "---- [join $run " "]: stopped before its last figure, the end of its log:"
                puts [join [lrange [split [string trimright $text] \n] end-15 end] \n]
            }
            lappend rows {*}$found
            foreach line [regexp -all -line -inline {^(?:sink|port)\t.*$} $text] {
                puts "[join $run " "]  [string map {\t "  "} $line]"
            }
        }
    }
    unset ::env(CHECK_MODE) ::env(CHECK_CORNER)

    puts ""
    puts [format "%-8s %-6s %-26s %-10s %10s  %s" mode corner figure target measured result]
    puts [string repeat - 72]
    set misses 0
    foreach row $rows {
        lassign [split $row \t] - mode corner figure target measured result
        puts [format "%-8s %-6s %-26s %-10s %10s  %s" $mode $corner $figure $target $measured $result]
        if {$result eq "FAIL"} {
            incr misses
        }
    }
    puts [string repeat - 72]
    if {[llength $broken]} {
        puts "FAIL  no complete figures from: [join $broken {, }]"
        exit 1
    }
    if {$misses} {
        puts "FAIL  $misses clock-tree targets missed at the $slow_corner corner"
        exit 1
    }
    puts "PASS  clock-tree targets met at the $slow_corner corner"
    exit 0
}

# -----------------------------------------------------------------------------
# Design and libraries
# -----------------------------------------------------------------------------

set mode   $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
if {![dict exists $modes $mode]} {
    error "unknown mode $mode"
}
set master [dict get $modes $mode master]

foreach vt {RVT LVT SLVT} {
    foreach pattern {AO_%s_211120.lib.gz OA_%s_211120.lib.gz SIMPLE_%s_211120.lib.gz INVBUF_%s_220122.lib.gz SEQ_%s_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $pattern ${vt}_${corner}_nldm]
    }
}
# The register files have a typical view only, which serves every corner.
foreach lib [glob $lib_dir/fakeregfile_*.lib] {
    read_liberty $lib
}

# openroad links a netlist against the LEFs too, and reads a DEF; sta reads
# only the netlist.
set have_layout [expr {[info commands read_def] ne ""}]
if {$have_layout} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach lef [glob $platform_dir/lef/fakeregfile_*.lef] {
        read_lef $lef
    }
}
if {$have_layout && [info exists ::env(CHECK_DEF)]} {
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} elseif {[info exists ::env(CHECK_NETLIST)]} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $design_name
    set source $::env(CHECK_NETLIST)
} else {
    error "no design: set CHECK_DEF (openroad) or CHECK_NETLIST"
}

# -----------------------------------------------------------------------------
# Constraints and parasitics
# -----------------------------------------------------------------------------

# Port delays play no part in clock arrival, so the constraints are read as
# before the tree, which saves the timing update that the budgets would need.
set ::clock_tree_built 0
read_sdc [dict get $modes $mode sdc]
set_propagated_clock [all_clocks]

if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set parasitics "SPEF $::env(CHECK_SPEF)"
} elseif {$have_layout && [info exists ::env(CHECK_DEF)]} {
    source $platform_dir/setRC.tcl
    # The tree is routed on M5, whose resistance is a third of the platform's
    # clock-wire default.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    error "no parasitics: set CHECK_SPEF"
}
puts "clock tree check of $source, $mode ($clock_name from the $master pin), $corner, parasitics $parasitics"

# -----------------------------------------------------------------------------
# Sinks
# -----------------------------------------------------------------------------

set clock [get_clocks $clock_name]
if {[llength $clock] != 1} {
    error "no clock $clock_name in $mode"
}

# Clock gates pass the clock on to the macros, so only the macro pins count.
set sinks {}
foreach pin [all_registers -clock $clock -clock_pins] {
    if {![get_property [get_cells -of_objects $pin] is_clock_gate]} {
        lappend sinks $pin
    }
}
foreach pattern $macro_cells {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
        lappend sinks {*}[get_pins -of_objects $cell -filter "is_clock == 1"]
    }
}

# Latency is midway between early and late arrival, as the port budgets count it.
set latency [dict create]
set unclocked {}
foreach pin $sinks {
    set name  [get_full_name $pin]
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    set seen  [lmap item [get_property $pin clocks] { get_name $item }]
    if {$seen ne [list $clock_name] || ![string is double -strict $early] || ![string is double -strict $late]} {
        lappend unclocked "$name ($seen)"
        continue
    }
    dict set latency $name [expr {($early + $late) / 2.0}]
}

# -----------------------------------------------------------------------------
# Port registers
# -----------------------------------------------------------------------------

set registers [dict create]
foreach cell [all_registers -cells] {
    if {![get_property $cell is_clock_gate]} {
        dict set registers [get_full_name $cell] 1
    }
}

proc counts_as_logic {cell} {
    expr {![get_property $cell is_buffer] && ![get_property $cell is_inverter]}
}

# Walks from a port's net through at most port_logic_depth cells, forwards to
# register D pins or backwards to register outputs.
proc port_registers_of {port} {
    global registers port_logic_depth port_hop_limit
    set forward [expr {[get_property $port direction] eq "input"}]
    set found   {}
    set visited [dict create]
    # A port's net carries the port's name in a netlist written by OpenROAD.
    set port_net [get_nets -quiet [get_full_name $port]]
    if {![llength $port_net]} {
        error "no net named after port [get_full_name $port]"
    }
    set front   [list [list $port_net 0]]
    for {set hop 0} {$hop < $port_hop_limit && [llength $front]} {incr hop} {
        set next {}
        foreach entry $front {
            lassign $entry net depth
            if {[dict exists $visited [get_full_name $net]]} continue
            dict set visited [get_full_name $net] 1
            set side [expr {$forward ? "input" : "output"}]
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == $side"] {
                set cell [get_cells -of_objects $pin]
                set name [get_full_name $cell]
                if {[dict exists $registers $name]} {
                    if {!$forward || [get_property $pin lib_pin_name] eq "D"} {
                        lappend found $name
                    }
                    continue
                }
                set cost [expr {$depth + [counts_as_logic $cell]}]
                if {$cost > $port_logic_depth} continue
                set far [expr {$forward ? "output" : "input"}]
                foreach other [get_pins -quiet -of_objects $cell -filter "direction == $far"] {
                    set other_net [get_nets -quiet -of_objects $other]
                    if {[llength $other_net]} {
                        lappend next [list $other_net $cost]
                    }
                }
            }
        }
        set front $next
    }
    return $found
}

set port_registers [dict create]
foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
        foreach name [port_registers_of $port] {
            dict set port_registers $name 1
        }
    }
}

set port_latencies {}
foreach name [dict keys $port_registers] {
    foreach pin [get_pins -quiet -of_objects [get_cells $name] -filter "is_clock == 1"] {
        if {[dict exists $latency [get_full_name $pin]]} {
            lappend port_latencies [get_full_name $pin] [dict get $latency [get_full_name $pin]]
        }
    }
}

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

# A figure without a target is shown with an empty pass.
proc row {figure target measured pass} {
    global mode corner slow_corner
    if {$pass eq ""} {
        set result -
        set pass 1
    } else {
        set result [expr {$pass ? "pass" : ($corner eq $slow_corner ? "FAIL" : "miss")}]
    }
    puts [join [list row $mode $corner $figure $target $measured $result] \t]
    return $pass
}

proc extremes {pairs} {
    set sorted [lsort -real -stride 2 -index 1 $pairs]
    list [lindex $sorted 0] [lindex $sorted 1] [lindex $sorted end-1] [lindex $sorted end]
}

proc show {kind pairs count} {
    set sorted [lsort -real -stride 2 -index 1 $pairs]
    set shown [concat [lrange $sorted 0 [expr {2 * $count - 1}]] [lrange $sorted end-[expr {2 * $count - 1}] end]]
    foreach {name value} [lsort -unique -stride 2 -real -index 1 $shown] {
        puts [format "%s\t%8.1f ps  %s" $kind $value $name]
    }
}

set passed 1
set passed [expr {[row sinks "> 0" [dict size $latency] [expr {[dict size $latency] > 0}]] && $passed}]
set passed [expr {[row "sinks without $clock_name" 0 [llength $unclocked] [expr {![llength $unclocked]}]] && $passed}]
foreach item [lrange $unclocked 0 9] {
    puts "sink\tunclocked  $item"
}

if {[dict size $latency]} {
    lassign [extremes $latency] first_pin first last_pin last
    set skew [expr {$last - $first}]
    set passed [expr {[row "latest sink (ps)" "<= $max_insertion" [format %.1f $last] [expr {$last <= $max_insertion}]] && $passed}]
    set passed [expr {[row "earliest sink (ps)" ">= $min_insertion" [format %.1f $first] [expr {$first >= $min_insertion}]] && $passed}]
    set passed [expr {[row "skew (ps)" "<= $max_skew" [format %.1f $skew] [expr {$skew <= $max_skew}]] && $passed}]
    show sink $latency 3
}

# The core balances against the band, so each port register keeps a margin
# inside it for later changes of the tree, and the mean sits at its centre.
set low  [expr {$port_latency - $port_band + $port_inside}]
set high [expr {$port_latency + $port_band - $port_inside}]
set passed [expr {[row "port registers" "> 0" [expr {[llength $port_latencies] / 2}] [expr {[llength $port_latencies] > 0}]] && $passed}]
if {[llength $port_latencies]} {
    lassign [extremes $port_latencies] - first - last
    set mean [expr {[tcl::mathop::+ {*}[dict values $port_latencies]] / ([llength $port_latencies] / 2)}]
    set passed [expr {[row "port register earliest" ">= $low" [format %.1f $first] [expr {$first >= $low}]] && $passed}]
    set passed [expr {[row "port register latest" "<= $high" [format %.1f $last] [expr {$last <= $high}]] && $passed}]
    set off [expr {abs($mean - $port_latency)}]
    set passed [expr {[row "port register mean" "$port_latency +/- $port_mean_band" [format %.1f $mean] [expr {$off <= $port_mean_band}]] && $passed}]
    show port $port_latencies 2
}

puts [join [list end $mode $corner] \t]
exit [expr {$passed || $corner ne $slow_corner ? 0 : 1}]
