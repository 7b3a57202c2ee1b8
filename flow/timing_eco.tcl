# =============================================================================
# timing_eco.tcl: hold repair on the extracted routed layout
# =============================================================================

source flow/common.tcl

file mkdir $out_dir/timing_eco
open_stage route_detail $out_dir/timing_eco/routed.spef
read_shift_mode $out_dir/timing_eco/routed.spef

set block [ord::get_db_block]

# Setup bounds of the flow's grade
source constraints/iecc_grade.sdc
set eco_critical_slack [expr {$eco_critical_share * $ck_hi_period}]
set eco_setup_margin   [expr {$eco_setup_share * $ck_hi_period}]
set eco_setup_target   [expr {$eco_target_share * $ck_hi_period}]
puts [format "grade %s: ck_hi %.1f ps, critical below %.1f ps, setup kept above %.1f ps, setup pass aims at %.1f ps" \
    $grade $ck_hi_period $eco_critical_slack $eco_setup_margin $eco_setup_target]

# -----------------------------------------------------------------------------
# Hold ends by kind
# -----------------------------------------------------------------------------

# Ends under the hold margin in the fast scenes, by the kind of end
proc hold_end_class {path} {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    set cell [get_cells -quiet -of_objects $end]
    if {$cell ne "" && [get_property $cell is_macro]} {
        return "macro input"
    }
    set pin [get_property $end lib_pin_name]
    set from_port [expr {[get_cells -quiet -of_objects $start] eq ""}]
    if {$pin eq "SI"} {
        return [expr {$from_port ? "scan input port to SI" : "flop to SI"}]
    }
    if {[get_property $end direction] eq "output" && $cell eq ""} {
        return "output port"
    }
    return [expr {$from_port ? "input port to flop" : "flop to flop"}]
}

proc report_hold_classes {margin} {
    puts [format "%-18s %-22s %6s %10s" scene "kind of end" ends "worst (ps)"]
    foreach scene [timing_scenes] {
        if {![string match fast_* $scene]} continue
        set classes [dict create]
        foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set class [hold_end_class $path]
            set slack [get_property $path slack]
            dict incr counts $class
            if {![dict exists $classes $class] || $slack < [dict get $classes $class]} {
                dict set classes $class $slack
            }
        }
        dict for {class slack} $classes {
            puts [format "%-18s %-22s %6d %10.1f" $scene $class [dict get $counts $class] $slack]
        }
        unset -nocomplain counts
    }
}

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

report_scene_slack "routed layout, extracted"
report_hold_classes $eco_hold_margin
puts "hold buffers: [llength [hold_buffers]]"

# -----------------------------------------------------------------------------
# Port-register centring
# -----------------------------------------------------------------------------

# The tree stage set the root delay on the placement estimate. The mean at the
# port registers is trimmed here on the extraction, ahead of every setup and
# hold change, so that hold is repaired in all three modes on the final clock.
# The trim gives root delay buffers slower thresholds: they keep footprint,
# pins and wires, and the clock nets keep their routes and parasitics.
set registers [port_registers]
report_port_latency $registers "extracted"

# Mean, earliest and latest port register in each rate mode
proc port_spread {registers} {
    lmap scene {slow_func_hi slow_func_lo} { lrange [port_latency_figures $registers $scene] 0 2 }
}

set delay_buffers {}
foreach inst [$block getInsts] {
    if {[string match "${ctl_clock}_delay_buffer_*" [$inst getName]]} {
        lappend delay_buffers $inst
    }
}
set base_spread [port_spread $registers]

# Each buffer's shift of the two modes at each trim threshold. The buffers
# sit at the root, so a shift moves every port register alike.
set choices {}
foreach inst $delay_buffers {
    set original [$inst getMaster]
    set options [list [list $original {0.0 0.0}]]
    foreach cell $port_trim_cells {
        set master [[ord::get_db] findMaster $cell]
        $inst swapMaster $master
        set shift [lmap now [port_spread $registers] base $base_spread { expr {[lindex $now 0] - [lindex $base 0]} }]
        lappend options [list $master $shift]
        puts [format "trim: %s as %s shifts the means by %.1f / %.1f ps" [$inst getName] $cell {*}$shift]
    }
    $inst swapMaster $original
    lappend choices $options
}

# The least margin of a shifted spread: the mean's to its band around the
# centre, and the earliest and latest registers' to the inner band.
proc port_margin {shifts} {
    global base_spread port_latency port_mean_band port_latency_band port_inside
    set margins {}
    foreach spread $base_spread shift $shifts {
        lassign $spread mean least most
        lappend margins [expr {$port_mean_band - abs($mean + $shift - $port_latency)}] \
            [expr {$least + $shift - ($port_latency - $port_latency_band + $port_inside)}] \
            [expr {$port_latency + $port_latency_band - $port_inside - ($most + $shift)}]
    }
    tcl::mathfunc::min {*}$margins
}

proc port_trim_search {choices index shifts picked best} {
    if {$index == [llength $choices]} {
        set margin [port_margin $shifts]
        if {[lindex $best 0] eq "" || $margin > [lindex $best 0]} {
            return [list $margin $picked]
        }
        return $best
    }
    foreach option [lindex $choices $index] {
        lassign $option master shift
        set sum [lmap total $shifts part $shift { expr {$total + $part} }]
        set best [port_trim_search $choices [expr {$index + 1}] $sum [concat $picked [list $master]] $best]
    }
    return $best
}

if {[llength $delay_buffers]} {
    lassign [port_trim_search $choices 0 {0.0 0.0} {} {}] margin picked
    foreach inst $delay_buffers master $picked {
        if {$master ne [$inst getMaster]} {
            puts "trim: [$inst getName] becomes [$master getName]"
            $inst swapMaster $master
        }
    }
    puts [format "trim: least margin %.1f ps to the port-register bands, %.1f before the trim" \
        $margin [port_margin {0.0 0.0}]]
    if {$margin < 0} {
        puts [format "trim: the port registers stay %.1f ps outside their bands" [expr {-$margin}]]
    }
} else {
    puts "trim: no root delay buffer to trim"
}
report_port_latency $registers "trimmed"
report_scene_slack "after the port-register trim"

# -----------------------------------------------------------------------------
# Hold delay on the worst setup paths
# -----------------------------------------------------------------------------

# Hold repair on the estimated wires put its delay in front of the end that
# missed, also where a late path of another input joins that end, such as the
# enable of a port register's load mux. The buffers on the worst FUNC_HI paths
# come out, and the repair below, which keeps the setup margin, puts the delay
# back on the branch whose hold check needs it.
set critical_paths [find_timing_paths -path_delay max -scene slow_func_hi \
    -group_path_count $eco_critical_paths -endpoint_path_count 1 -slack_max $eco_critical_slack]
set critical_buffers {}
foreach path $critical_paths {
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[regexp {^hold[0-9]+$} $name] && $name ni $critical_buffers} {
            lappend critical_buffers $name
        }
    }
}
puts [format "worst setup paths: %d under %.1f ps in slow_func_hi, %d hold buffers on them" \
    [llength $critical_paths] $eco_critical_slack [llength $critical_buffers]]
report_worst_path_hold_delay slow_func_hi "before"

# The hold check that each of them serves: its worst one over every scene
puts [format "%-10s %-16s %9s  %s" buffer scene "hold (ps)" "end, start"]
foreach name $critical_buffers {
    set worst ""
    foreach scene [timing_scenes] {
        set path [lindex [find_timing_paths -path_delay min -scene $scene -through [get_pins $name/Y]] 0]
        if {$path eq ""} continue
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [lindex $worst 1]} {
            set worst [list $scene $slack [get_full_name [get_property $path endpoint]] \
                [get_full_name [get_property $path startpoint]]]
        }
    }
    if {$worst eq ""} {
        puts [format "%-10s no hold check" $name]
        continue
    }
    lassign $worst scene slack endpoint startpoint
    puts [format "%-10s %-16s %9.1f  %s, %s" $name $scene $slack $endpoint $startpoint]
}

# -----------------------------------------------------------------------------
# Hold delay that the extraction does not need
# -----------------------------------------------------------------------------

# The tree and global-route stages repair hold on estimated wires, and each
# adds delay to what the one before put in, so on the extraction many hold
# checks keep far more than the margin (port inputs 35 to 50 ps at FF on
# L33). A hold buffer comes out where, in every scene, the worst hold check
# through it keeps the ECO's margin and a guard without the buffer's delay on
# that path. Each removal is charged to the hold buffers before and after it
# on the same paths, so that their own test counts it. The smallest delays go
# first, and the repair below mends any end that the new wires take under the
# margin.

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

# Hold buffers before and after a buffer: back to the start of its path and
# forward to its ends, through buffers and inverters
proc buffer_relatives {inst} {
    set relatives {}
    set net [input_net $inst]
    for {set depth 0} {$net ne "" && $depth < 100} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set cell [$driver getInst]
        if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} break
        if {[regexp {^hold[0-9]+$} [$cell getName]]} { lappend relatives [$cell getName] }
        set net [input_net $cell]
    }
    set nets [list [output_net $inst]]
    for {set depth 0} {[llength $nets] && $depth < 100} {incr depth} {
        set next {}
        foreach net $nets {
            if {$net eq ""} continue
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                if {![regexp {^(BUF|HB|INV)} [[$cell getMaster] getName]]} continue
                if {[regexp {^hold[0-9]+$} [$cell getName]]} { lappend relatives [$cell getName] }
                lappend next [output_net $cell]
            }
        }
        set nets $next
    }
    return $relatives
}

# Per scene: the worst hold slack through the buffer's output and the
# buffer's delay on that path
proc buffer_hold_figures {name} {
    set figures [dict create]
    foreach scene [timing_scenes] {
        set path [lindex [find_timing_paths -path_delay min -scene $scene -through [get_pins $name/Y]] 0]
        if {$path eq ""} continue
        set in ""
        set out ""
        foreach point [get_property $path points] {
            set pin [get_full_name [get_property $point pin]]
            if {$pin eq "$name/A"} { set in [get_property $point arrival] }
            if {$pin eq "$name/Y"} { set out [get_property $point arrival] }
        }
        if {$in eq "" || $out eq ""} {
            error "hold recovery: the hold path through $name/Y in $scene does not pass its input"
        }
        dict set figures $scene [list [get_property $path slack] [expr {$out - $in}]]
    }
    return $figures
}

set recovery_floor [expr {$eco_hold_margin + $eco_recovery_guard}]
set surplus [dict create]
set delays  [dict create]
set unchecked 0
foreach inst [hold_buffers] {
    set name [$inst getName]
    if {$name in $critical_buffers} continue
    set figures [buffer_hold_figures $name]
    if {![dict size $figures]} {
        incr unchecked
        continue
    }
    dict for {scene figure} $figures {
        lassign $figure slack delay
        dict set surplus $name $scene [expr {$slack - $recovery_floor}]
        dict set delays $name $scene $delay
    }
}
# Buffers related to the worst setup paths' buffers stay: those come out
# below, and the hold repair puts their delay back where it is needed.
set kept_by_critical {}
foreach name $critical_buffers {
    lappend kept_by_critical {*}[buffer_relatives [find_instance $name]]
}
set order [lsort -real -index 1 [lmap name [dict keys $delays] {
    list $name [tcl::mathfunc::max {*}[dict values [dict get $delays $name]]]
}]]
set recovered {}
set recovered_delay 0.0
foreach entry $order {
    set name [lindex $entry 0]
    if {$name in $kept_by_critical} continue
    set fits 1
    dict for {scene delay} [dict get $delays $name] {
        if {[dict get $surplus $name $scene] < $delay} {
            set fits 0
            break
        }
    }
    if {!$fits} continue
    lappend recovered $name
    set recovered_delay [expr {$recovered_delay + [lindex $entry 1]}]
    foreach relative [buffer_relatives [find_instance $name]] {
        if {![dict exists $surplus $relative]} continue
        dict for {scene delay} [dict get $delays $name] {
            if {[dict exists $surplus $relative $scene]} {
                dict set surplus $relative $scene [expr {[dict get $surplus $relative $scene] - $delay}]
            }
        }
    }
}
puts [format "hold recovery: %d of %d hold buffers come out (%.1f ps of delay), each check keeping %.1f ps; %d with no hold check stay" \
    [llength $recovered] [llength [hold_buffers]] $recovered_delay $recovery_floor $unchecked]

# -----------------------------------------------------------------------------
# Setup pass and hold repair
# -----------------------------------------------------------------------------

# Masters and pins of every cell and net before the changes
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set connections [dict create]
foreach net [$block getNets] {
    dict set connections [$net getName] [net_pins $net]
}

global_route -start_incremental

set removed [concat $critical_buffers $recovered]
if {[llength $removed]} {
    remove_buffers $removed
}

# Nets that the repair changes are estimated from the placement; the others
# keep their extracted parasitics.
estimate_parasitics -placement
read_scene_parasitics $out_dir/timing_eco/routed.spef
report_scene_slack "without the buffers of the worst setup paths and those recovered"

# Setup pass
# Late paths get larger cells and lower thresholds before any hold delay goes
# in. No buffer is added, so only the nets of resized cells are routed again.
repair_timing -setup -setup_margin $eco_setup_target -sequence {size vt_swap}
report_scene_slack "after the setup pass, aimed at [format %.1f $eco_setup_target] ps"

# Hold passes
# The first pass keeps every path of the worst setup group above its bound,
# so that the delay goes on branches with setup slack to spare. A second pass,
# down to the setup margin, runs only for ends that the first could not mend.
repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_critical_slack {*}$eco_hold_args
report_scene_slack "after hold repair, setup kept above [format %.1f $eco_critical_slack] ps"

set least_hold [tcl::mathfunc::min {*}[lmap scene [timing_scenes] { worst_slack -min -scene $scene }]]
if {$least_hold < $eco_hold_margin} {
    repair_hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin {*}$eco_hold_args
    report_scene_slack "after hold repair, setup kept above [format %.1f $eco_setup_margin] ps"
}

# Only new and resized cells move: the others are locked while the rows are
# legalized, and placed again afterwards.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Incremental routing
# -----------------------------------------------------------------------------

# A net whose pins changed, or that reaches a resized cell, loses its wires
# and is routed again; every other wire stays.
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $connections $name] && [dict get $connections $name] eq [net_pins $net]} continue
    lappend rerouted $net
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && $net ni $rerouted} {
            lappend rerouted $net
        }
    }
}
foreach net $rerouted {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "timing eco: [llength $rerouted] nets routed again"

global_route -end_incremental -congestion_report_file $out_dir/timing_eco/congestion.rpt

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -output_drc           $out_dir/timing_eco/drc.rpt \
    -verbose 1

save_stage timing_eco

# -----------------------------------------------------------------------------
# Figures
# -----------------------------------------------------------------------------

extract_routed $out_dir/timing_eco/iecc.spef
report_scene_slack "after the eco, extracted"
report_worst_path_hold_delay slow_func_hi "after"
report_hold_classes [expr {$eco_hold_margin + 5}]
report_worst_hold_ends 5
puts "hold buffers: [llength [hold_buffers]]"
