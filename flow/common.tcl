# =============================================================================
# common.tcl: libraries, stage databases and constraint checks
# =============================================================================

source flow/settings.tcl

set_thread_count $thread_count

proc read_libraries {} {
    global corner_libs macro_libs
    define_corners slow fast
    foreach corner {slow fast} {
        foreach lib [concat $corner_libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_platform {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_libraries
}

# Every constraint must match something: a pattern that finds nothing only warns
# in the timer, so the warnings are caught and turned into an error.
proc read_constraints {} {
    global sdc_files
    foreach sdc $sdc_files {
        with_output_to_variable messages { read_sdc $sdc }
        puts -nonewline $messages
        set misses [regexp -all -line -inline {^.*(not found|does nothing).*$} $messages]
        if {[llength $misses]} {
            error "$sdc: [llength $misses] constraints match nothing"
        }
    }
}

proc set_layout_rc {} {
    global rc_script
    source $rc_script
}

# The router's own extraction reads about 12% more capacitance than the
# sign-off extraction of the same routes, so routed layouts are extracted by
# OpenROAD from their DEF, with the platform's rules and cut resistances.
proc extract_def {def spef} {
    global thread_count
    set log [file rootname $spef]_extract.log
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef \
                    openroad -exit -no_init -no_splash -threads $thread_count flow/extract.tcl >& $log}]
        || ![file exists $spef]} {
        error "extraction of $def failed: see $log"
    }
}

# With a SPEF file named, a routed stage is extracted into it before the
# constraints are read, so that the port budgets take their reference register
# from the extracted clock arrivals, as sign-off does.
proc open_stage {stage {spef ""}} {
    global out_dir design_name dont_use_cells min_routing_layer max_routing_layer platform_dir
    read_libraries
    read_db $out_dir/$stage/$design_name.odb
    set_layout_rc
    if {$spef ne ""} {
        file delete $spef
        extract_def $out_dir/$stage/$design_name.def $spef
    }
    if {$stage in {cts route_global route_detail eco finish}} {
        read_modes $spef
    } else {
        read_constraints
    }
    set_dont_use $dont_use_cells
    set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

# Each mode gets a slow and a fast scene before its constraints are read, so
# that the port budgets find the registers' mean clock arrival in that mode.
#
# The shift mode is not loaded, because the port budgets of a mode whose clock
# the others lack find no registers in such a session. The scan enable is left
# free in the functional modes instead, so that the shift paths into the scan
# inputs get their hold repaired on the same tree. The chip's scan inputs then
# feed chains of either domain and are no functional paths, so they stay untimed.
proc read_modes {{spef ""}} {
    global timing_modes corner_libs macro_libs out_dir
    set ::clock_tree_built 1
    foreach {mode sdc} $timing_modes {
        set_mode $mode
        foreach corner {slow fast} {
            define_scene ${corner}_[string tolower $mode] -mode $mode \
                -liberty [concat $corner_libs($corner) $macro_libs]
            if {$spef ne ""} {
                read_spef -corner ${corner}_[string tolower $mode] $spef
            }
        }
        set wrapper $out_dir/[string tolower $mode].tcl
        set file [open $wrapper w]
        puts $file "source [file normalize $sdc]"
        puts $file "unset_case_analysis \[get_ports scan_en\]"
        puts $file "set_false_path -from \[get_ports scan_in*\]"
        close $file
        with_output_to_variable messages { read_sdc -mode $mode $wrapper }
        puts -nonewline $messages
        if {[regexp -line {not found|does nothing} $messages]} {
            error "$sdc: constraints match nothing"
        }
        set_propagated_clock [all_clocks]
    }
    set_scene slow_[string tolower [lindex $timing_modes 0]]
}

# The shift mode joins the two rate modes once their repairs are done, for a
# hold repair of its own. Both trees run from scan_clk there, so paths between
# the hclk and ctl_clk registers, which cross clocks in the rate modes, become
# timed paths of one clock.
proc read_shift_mode {{spef ""}} {
    global corner_libs macro_libs shift_sdc timing_modes out_dir
    set_mode SCAN_SHIFT
    foreach corner {slow fast} {
        define_scene ${corner}_scan_shift -mode SCAN_SHIFT \
            -liberty [concat $corner_libs($corner) $macro_libs]
        if {$spef ne ""} {
            read_spef -corner ${corner}_scan_shift $spef
        }
    }
    # The constraints hold the scan flops' SE pins at 1 and leave the clock
    # gates' free, as sign-off reads them. The flow frees the scan flops'
    # SE pins as well, so that the functional paths of the capture cycle on
    # scan_clk get their hold repaired beside the shift paths.
    set wrapper $out_dir/scan_shift.tcl
    set file [open $wrapper w]
    puts $file "source [file normalize $shift_sdc]"
    puts $file "unset_case_analysis \$scan_flop_enables"
    close $file
    with_output_to_variable messages { read_sdc -mode SCAN_SHIFT $wrapper }
    puts -nonewline $messages
    if {[regexp -line {not found|does nothing} $messages]} {
        error "$shift_sdc: constraints match nothing"
    }
    set_propagated_clock [all_clocks]
    set_scene slow_[string tolower [lindex $timing_modes 0]]
}

proc repair_hold {args} {
    global hold_delay_cells
    unset_dont_use $hold_delay_cells
    set status [catch {repair_timing -hold {*}$args} result options]
    set_dont_use $hold_delay_cells
    return -options $options $result
}

proc report_shift_hold {title} {
    puts "-- $title"
    foreach scene {slow_scan_shift fast_scan_shift} {
        puts "$scene: worst hold slack [format %.1f [worst_slack -min -scene $scene]] ps"
    }
}

proc report_timing_summary {title} {
    puts "-- $title"
    report_tns
    report_wns
    report_worst_slack -max
    report_worst_slack -min
}

proc save_stage {stage} {
    global out_dir design_name
    file mkdir $out_dir/$stage
    write_db $out_dir/$stage/$design_name.odb
    write_def $out_dir/$stage/$design_name.def
}

proc find_instance {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        error "no instance $name"
    }
    return $inst
}

proc um {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# A cell is fixed on the free sites nearest to a point, in the nearest rows.
# Each row is searched up to reach sites either way before the next one.
proc place_fixed {inst x y {reach 2000}} {
    set block  [ord::get_db_block]
    set width  [[$inst getMaster] getWidth]
    set placed [lmap other [$block getInsts] { expr {[$other isPlaced] ? [$other getBBox] : [continue]} }]
    set rows   [lsort -integer -index 0 [lmap row [$block getRows] {
        set box [$row getBBox]
        list [expr {abs([$box yMin] - $y) + max(0, [$box xMin] - $x, $x - [$box xMax])}] $row
    }]]
    foreach entry [lrange $rows 0 39] {
        set row  [lindex $entry 1]
        set box  [$row getBBox]
        set site [[$row getSite] getWidth]
        set taken [lmap other $placed {
            expr {[$other yMin] < [$box yMax] && [$box yMin] < [$other yMax] ? [list [$other xMin] [$other xMax]] : [continue]}
        }]
        set first [expr {[$box xMin] + max(0, min(($x - [$box xMin]) / $site, ([$box xMax] - $width - [$box xMin]) / $site)) * $site}]
        for {set step 0} {$step < 2 * $reach} {incr step} {
            set left [expr {$first + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site}]
            if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
            set free 1
            foreach span $taken {
                if {[lindex $span 0] < $left + $width && $left < [lindex $span 1]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                $inst setOrient [$row getOrient]
                $inst setLocation $left [$box yMin]
                $inst setPlacementStatus FIRM
                return
            }
        }
    }
    error "no free sites for [$inst getName] near [um $x] [um $y]"
}

# Mean of early and late clock arrival at a clock pin, in one scene.
proc clock_arrival {pin scene} {
    global ctl_clock
    with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
    if {![regexp "\\($ctl_clock \\^\\) r (\[0-9.-\]+):(\[0-9.-\]+)" $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc get_name_of {inst} {
    string map {\\ {}} [$inst getName]
}

# Every ctl_clk sink, registers and macro clock pins, in both rate modes.
proc report_sink_latency {} {
    set block [ord::get_db_block]
    set pins {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            foreach name {rclk wclk} {
                if {[$inst findITerm $name] ne "NULL"} { lappend pins "[get_name_of $inst]/$name" }
            }
        } elseif {[$master isSequential] && ![string match ICG* [$master getName]] && [$inst findITerm CLK] ne "NULL"} {
            lappend pins "[get_name_of $inst]/CLK"
        }
    }
    foreach scene {slow_func_hi slow_func_lo} {
        set values {}
        foreach pin $pins {
            set arrival [clock_arrival [get_pins $pin] $scene]
            if {$arrival ne ""} { lappend values $arrival }
        }
        if {![llength $values]} continue
        set least [tcl::mathfunc::min {*}$values]
        set most  [tcl::mathfunc::max {*}$values]
        puts [format "ctl_clk sinks (%s): %d, arrival %.1f to %.1f ps, skew %.1f ps" \
            $scene [llength $values] $least $most [expr {$most - $least}]]
    }
}

proc is_register {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]}
}

# Registers at most three gates from a signal port, either way; buffers and
# hold cells that repair put in between are not counted as gates.
proc port_registers {} {
    set block [ord::get_db_block]
    set found [dict create]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set front [list $net]
        for {set depth 0} {$depth < 3 && [llength $front]} {incr depth} {
            set next {}
            for {set index 0} {$index < [llength $front]} {incr index} {
                foreach iterm [[lindex $front $index] getITerms] {
                    set inst [$iterm getInst]
                    if {[is_register $inst]} {
                        set pin [[$iterm getMTerm] getName]
                        if {($input && $pin eq "D") || (!$input && [$iterm isOutputSignal])} {
                            dict set found $inst 1
                        }
                        continue
                    }
                    if {$input == [$iterm isOutputSignal]} continue
                    set buffer [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
                    foreach other [$inst getITerms] {
                        if {[$other getNet] eq "NULL" || [$other getNet] eq [lindex $front $index]} continue
                        if {($input && [$other isOutputSignal]) || (!$input && [$other isInputSignal])} {
                            if {$buffer} {
                                lappend front [$other getNet]
                            } else {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set front $next
        }
    }
    dict keys $found
}

proc port_latency_figures {registers scene} {
    set values {}
    foreach inst $registers {
        set arrival [clock_arrival [get_pins -of_objects [get_cells [get_name_of $inst]] -filter "name == CLK"] $scene]
        if {$arrival ne ""} { lappend values $arrival }
    }
    if {![llength $values]} {
        error "no port register is clocked by ctl_clk in scene $scene"
    }
    list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
         [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [llength $values]
}

proc report_port_latency {registers title} {
    foreach scene {slow_func_hi slow_func_lo} {
        lassign [port_latency_figures $registers $scene] mean least most count
        puts [format "port registers (%s, %s): %d, ctl_clk arrival mean %.1f ps, %.1f to %.1f" \
            $title $scene $count $mean $least $most]
    }
}

# -----------------------------------------------------------------------------
# Extracted timing of the routed layout
# -----------------------------------------------------------------------------

proc timing_scenes {} {
    set scenes {}
    foreach mode {func_hi func_lo scan_shift} {
        foreach corner {slow fast} {
            lappend scenes ${corner}_$mode
        }
    }
    return $scenes
}

proc read_scene_parasitics {file} {
    foreach scene [timing_scenes] {
        read_spef -corner $scene $file
    }
}

# The kit's rules hold one model, so one extraction serves the slow and the
# fast scene of every mode.
proc extract_routed {file} {
    set def [file rootname $file]_extract.def
    write_def $def
    file delete $file
    extract_def $def $file
    read_scene_parasitics $file
}

proc report_scene_slack {title} {
    puts "-- $title"
    puts [format "%-18s %12s %12s" scene "setup (ps)" "hold (ps)"]
    foreach scene [timing_scenes] {
        puts [format "%-18s %12.1f %12.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
}

proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend found $inst }
    }
    return $found
}

proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
}

# Hold buffers on the worst setup path of a scene, and the delay they add
proc report_worst_path_hold_delay {scene title} {
    set path [lindex [find_timing_paths -path_delay max -scene $scene -sort_by_slack] 0]
    set cells {}
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set name [get_full_name [get_cells -quiet -of_objects $pin]]
        if {[regexp {^hold[0-9]+$} $name] && [get_property $pin direction] eq "output"} {
            lappend cells $name
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous $arrival
    }
    puts [format "worst setup path (%s, %s): %s to %s, slack %.1f ps, %d hold buffers with %.1f ps: %s" \
        $title $scene [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
        [get_property $path slack] [llength $cells] $delay $cells]
}

proc report_worst_hold_ends {count} {
    foreach scene [timing_scenes] {
        set ends {}
        foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count $count -endpoint_path_count 1] {
            lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]]]
        }
        foreach end [lrange [lsort -real -index 0 $ends] 0 [expr {$count - 1}]] {
            lassign $end slack endpoint startpoint
            puts [format "hold end %-16s %8.1f ps  %s from %s" $scene $slack $endpoint $startpoint]
        }
    }
}
