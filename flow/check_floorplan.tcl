# =============================================================================
# check_floorplan.tcl: floorplan and scan targets of a placed design
# =============================================================================

source flow/settings.tcl

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------

set target_utilization  53.0
set utilization_band    3.0
set target_aspect       2.2
set aspect_band         0.01
set least_channel       5.0
set least_pin_pitch     0.144
# A macro turned top to bottom may stand up to one M4 track above the core edge.
set most_macro_lift   0.048
set top_layer           M7
set pin_layer           M5
set chain_count         16
set north_groups        {us_req_ us_rsp_ ds_rsp_ {ds_cmd ds_wdata ds_wmask} fc_}

set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL  $text"
}
proc pass {text} {
    puts "pass  $text"
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

if {[info exists ::env(CHECK_DEF)]} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $::env(CHECK_DEF)
    set source $::env(CHECK_DEF)
} elseif {[info exists ::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
    set source $::env(CHECK_DB)
} else {
    puts "FAIL  no design: set CHECK_DB or CHECK_DEF"
    exit 1
}
puts "floorplan check of $source"

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
    global units
    expr {double($value) / $units}
}

# -----------------------------------------------------------------------------
# Settings
# -----------------------------------------------------------------------------

foreach {name value wanted} [list \
        core_utilization $core_utilization [expr {$target_utilization / 100.0}] \
        die_aspect $die_aspect $target_aspect \
        scan_chain_count $scan_chain_count $chain_count] {
    if {abs($value - $wanted) > 1e-9} {
        fault "setting $name is $value, the target is $wanted"
    } else {
        pass "setting $name = $value"
    }
}
if {$max_routing_layer ne $top_layer} {
    fault "setting max_routing_layer is $max_routing_layer, the top layer is $top_layer"
} else {
    pass "setting max_routing_layer = $max_routing_layer"
}
if {$macro_channel < $least_channel} {
    fault "setting macro_channel is $macro_channel um, under $least_channel"
} else {
    pass "setting macro_channel = $macro_channel um"
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set die  [$block getDieArea]
set core [$block getCoreArea]
set width  [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$width / $height}]
if {abs($aspect / $target_aspect - 1.0) > $aspect_band || $width <= $height} {
    fault [format "die %.3f x %.3f um is %.3f:1, not %.1f:1 with the long edge north" $width $height $aspect $target_aspect]
} else {
    pass [format "die %.3f x %.3f um, %.3f:1, long edge north" $width $height $aspect]
}

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# The target is that of the routed layout. The clock tree, the repairs and the
# hold buffers only add cells, so before routing a placement may lie below
# the band but never above it.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set low  [expr {$target_utilization - $utilization_band}]
set high [expr {$target_utilization + $utilization_band}]
if {$utilization > $high || ($routed && $utilization < $low)} {
    fault [format "utilization %.1f %%, target %.1f +/- %.1f%s" $utilization $target_utilization $utilization_band \
        [expr {$routed ? "" : " (unrouted, so at most $high)"}]]
} elseif {$routed} {
    pass [format "utilization %.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
        $utilization $cell_area $macro_area $core_area]
} else {
    pass [format "utilization %.1f %% before the tree and the repairs, at most %.1f; the band %.1f +/- %.1f applies to the routed layout" \
        $utilization $high $target_utilization $utilization_band]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set expected [lmap entry [concat $macro_row_west $macro_row_east] { lindex $entry 0 }]
set found    [lmap inst $macros { string map {\\ {}} [$inst getName] }]
if {[llength $macros] != [llength $expected]} {
    fault "[llength $macros] macros, [llength $expected] expected"
}
foreach name $expected {
    if {$name ni $found} {
        fault "macro $name is missing"
    }
}

# The pin edge of a macro is its west edge in R0 and MX and its east edge in
# MY and R180; each macro stands as the macro row of the settings gives it, and
# the channel in front of its pins runs to the next macro or the core.
set planned [dict create]
foreach entry [concat $macro_row_west $macro_row_east] {
    dict set planned [lindex $entry 0] [lindex $entry 1]
}
set channels_ok 1
foreach inst $macros {
    set name   [string map {\\ {}} [$inst getName]]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    if {$orient ni {R0 MX MY R180}} {
        fault "macro $name stands $orient, turned on its side"
        set channels_ok 0
        continue
    }
    if {[dict exists $planned $name] && [dict get $planned $name] ne $orient} {
        fault "macro $name stands $orient, not [dict get $planned $name] as planned"
    }
    set west [expr {$orient in {R0 MX}}]
    if {[$box yMin] < [$core yMin] || [um [expr {[$box yMin] - [$core yMin]}]] > $most_macro_lift} {
        fault [format "macro %s is not flush with the south edge of the core (y = %.3f um)" $name [um [$box yMin]]]
    }
    if {$west} {
        set room [expr {[$box xMin] - [$core xMin]}]
    } else {
        set room [expr {[$core xMax] - [$box xMax]}]
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
        if {$west && [$obox xMax] <= [$box xMin]} {
            set room [expr {min($room, [$box xMin] - [$obox xMax])}]
        } elseif {!$west && [$obox xMin] >= [$box xMax]} {
            set room [expr {min($room, [$obox xMin] - [$box xMax])}]
        }
    }
    if {[um $room] < $least_channel} {
        fault [format "macro %s: %.2f um in front of its pins, under %.1f" $name [um $room] $least_channel]
        set channels_ok 0
    }
}
if {$channels_ok && [llength $macros]} {
    pass "[llength $macros] macros as planned, with channels of $least_channel um or more at their pins"
}

# West group west of the east group.
set west_end 0
set east_start [$die xMax]
foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {$name in [lmap entry $macro_row_west { lindex $entry 0 }]} {
        set west_end [expr {max($west_end, [[$inst getBBox] xMax])}]
    } else {
        set east_start [expr {min($east_start, [[$inst getBBox] xMin])}]
    }
}
if {$west_end > $east_start} {
    fault "the west macro group reaches into the east group"
} else {
    pass [format "centre gap between the macro groups %.1f um" [um [expr {$east_start - $west_end}]]]
}

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

set pins_ok 1
set edges [dict create]
set group_spans [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$supply} {
                if {$layer ne $top_layer} {
                    fault "supply pin $name on $layer, not $top_layer"
                    set pins_ok 0
                }
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            if {[$box yMax] == [$die yMax]} {
                set edge north
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
            } else {
                set edge side
            }
            set wanted [expr {[regexp {^(us_|ds_|fc_)} $name] ? "north" : "south"}]
            if {$edge ne $wanted} {
                fault "pin $name is on the $edge edge, its interface belongs $wanted"
                set pins_ok 0
            }
            if {$layer ne $pin_layer} {
                fault "pin $name on $layer, not $pin_layer"
                set pins_ok 0
            }
            dict lappend edges $edge.$layer $x
            set index 0
            foreach group $north_groups {
                foreach prefix $group {
                    if {[string match $prefix* $name]} {
                        dict lappend group_spans $index $x
                    }
                }
                incr index
            }
        }
    }
}
dict for {edge places} $edges {
    set places [lsort -integer $places]
    set least [expr {[$die dx]}]
    foreach a [lrange $places 0 end-1] b [lrange $places 1 end] {
        set least [expr {min($least, $b - $a)}]
    }
    if {[llength $places] > 1 && [um $least] < $least_pin_pitch - 1e-6} {
        fault [format "pins on %s stand %.3f um apart, under %.3f" $edge [um $least] $least_pin_pitch]
        set pins_ok 0
    }
}
for {set index 1} {$index < [llength $north_groups]} {incr index} {
    if {![dict exists $group_spans $index] || ![dict exists $group_spans [expr {$index - 1}]]} {
        fault "north pin group [lindex $north_groups $index] or the one before it is missing"
        set pins_ok 0
        continue
    }
    set before [tcl::mathfunc::max {*}[dict get $group_spans [expr {$index - 1}]]]
    set after  [tcl::mathfunc::min {*}[dict get $group_spans $index]]
    if {$before >= $after} {
        fault "north pin group [lindex $north_groups $index] is not east of the group before it"
        set pins_ok 0
    }
}
if {$pins_ok} {
    pass "pins on their interface's edge, in order, on $pin_layer at $least_pin_pitch um or more; supply pins on $top_layer"
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
                break
            }
        }
    }
}
if {[llength $high]} {
    fault "[llength [lsort -unique $high]] nets use layers above $top_layer, such as [lindex $high 0]"
} else {
    pass "no wire above $top_layer"
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

# Spare cells are counted apart, and their flops belong on no chain.
set scan_flops {}
set plain {}
set spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name   [string map {\\ {}} [$inst getName]]
    if {[string match $spare_pattern $name]} {
        if {![string match TIE* $master]} { lappend spares $inst }
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^DFF} $master]} {
        set kept 0
        foreach pattern $scan_keep_plain {
            if {[string match $pattern $name]} { set kept 1 }
        }
        if {!$kept} { lappend plain $name }
    }
}
if {[llength $plain]} {
    fault "[llength $plain] flops are not scan flops, such as [lindex $plain 0]"
} elseif {![llength $scan_flops]} {
    fault "no scan flops"
} else {
    pass "[llength $scan_flops] scan flops, no other flop outside the plain list"
}

# Repair may have put buffers into the chain, also beside buffers of the
# functional fan-out, and the scan outputs have their port buffers; every
# buffer branch is searched for the next scan input. Hold repair of a shift
# path between the two trees can string 20 and more buffers, and setup repair
# can drive a scan input through a pair of inverters, one of them shared with
# the functional fan-out.
proc past_buffers {net} {
    set front [list $net]
    for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
        set next {}
        foreach candidate $front {
            foreach iterm [$candidate getITerms] {
                if {[$iterm isOutputSignal]} continue
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    return $candidate
                }
                set inst [$iterm getInst]
                if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                    set out [$inst findITerm Y]
                    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set front $next
    }
    return $net
}

proc reaches {net goal depth} {
    if {$net eq $goal} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set out  [$inst findITerm Y]
        set left [expr {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] ? $depth : $depth - 1}]
        if {$out ne "NULL" && [$out getNet] ne "NULL" && [reaches [$out getNet] $goal $left]} {
            return 1
        }
    }
    return 0
}

set stitched [lmap inst $scan_flops {
    set iterm [$inst findITerm SI]
    expr {[$iterm getNet] ne "NULL" ? $inst : [continue]}
}]
if {![llength $stitched]} {
    if {[llength $scan_flops]} {
        pass "scan chains not stitched yet"
    }
} else {
    set on_chain [dict create]
    set chains 0
    for {set index 0} {$index < $chain_count} {incr index} {
        set bterm [$block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fault "scan_in\[$index\] drives no chain"
            continue
        }
        set net [$bterm getNet]
        set length 0
        while 1 {
            set net [past_buffers $net]
            set next ""
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} break
            if {[dict exists $on_chain $next]} {
                fault "scan chain $index runs into a flop of another chain"
                break
            }
            dict set on_chain $next $index
            incr length
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        set out [$block findBTerm "scan_out\[$index\]"]
        if {$net eq "NULL" || $out eq "NULL" || [$out getNet] eq "NULL" || ![reaches $net [$out getNet] 4]} {
            fault "scan chain $index does not end on scan_out\[$index\] through its gate"
            continue
        }
        incr chains
        puts [format "      chain %2d: %5d flops" $index $length]
    }
    set off_chain [llength [lmap inst $scan_flops { expr {[dict exists $on_chain $inst] ? [continue] : $inst} }]]
    if {$off_chain} {
        fault "$off_chain scan flops are on no chain"
    }
    foreach inst $spares {
        if {[dict exists $on_chain $inst]} {
            fault "spare cell [$inst getName] is on scan chain [dict get $on_chain $inst]"
        }
    }
    if {$chains == $chain_count && !$off_chain && [dict size $on_chain] == [llength $scan_flops]} {
        pass "$chains scan chains hold all [llength $scan_flops] scan flops"
    }
}

# -----------------------------------------------------------------------------
# Spare cells
# -----------------------------------------------------------------------------

# Spares are added right after the chains are stitched, so a stitched design
# must hold every planned cell.
set spare_plan [dict create]
foreach {kind master} $spare_cells {
    dict incr spare_plan $master $spare_clusters
}
set spare_found [dict create]
set clusters    [dict create]
foreach inst $spares {
    set name [string map {\\ {}} [$inst getName]]
    dict incr spare_found [[$inst getMaster] getName]
    foreach {kind master} $spare_cells {
        if {[string match *_$kind $name]} {
            dict set clusters [string range $name 0 end-[string length _$kind]] 1
        }
    }
}
if {![llength $spares] && ![llength $stitched]} {
    pass "spare cells not placed yet"
} else {
    set counts_ok 1
    foreach master [lsort -unique [concat [dict keys $spare_plan] [dict keys $spare_found]]] {
        set want [expr {[dict exists $spare_plan $master] ? [dict get $spare_plan $master] : 0}]
        set have [expr {[dict exists $spare_found $master] ? [dict get $spare_found $master] : 0}]
        if {$have != $want} {
            fault "$have spare $master, $want planned"
            set counts_ok 0
        }
    }
    if {[dict size $clusters] != $spare_clusters} {
        fault "[dict size $clusters] spare clusters, $spare_clusters planned"
        set counts_ok 0
    }
    if {$counts_ok} {
        pass "[llength $spares] spare cells in [dict size $clusters] clusters as planned"
    }

    # The keep-outs of the macro stage: each pin channel from the core edge up
    # through its mouth, and each macro with its halo.
    set keep_outs {}
    foreach inst $macros {
        set box [$inst getBBox]
        set top [expr {[$box yMax] + round(($macro_halo_y + $channel_mouth) * $units)}]
        if {[$inst getOrient] in {R0 MX}} {
            set x0 [expr {max([$core xMin], [$box xMin] - round($macro_channel * $units))}]
            set x1 [$box xMin]
        } else {
            set x0 [$box xMax]
            set x1 [expr {min([$core xMax], [$box xMax] + round($macro_channel * $units))}]
        }
        lappend keep_outs [list "the pin channel of [$inst getName]" $x0 [$core yMin] $x1 $top]
        lappend keep_outs [list "the halo of [$inst getName]" \
            [expr {[$box xMin] - round($macro_halo_x * $units)}] [$box yMin] \
            [expr {[$box xMax] + round($macro_halo_x * $units)}] [expr {[$box yMax] + round($macro_halo_y * $units)}]]
    }

    # A metal patch names the spares that it uses: their inputs must be driven
    # by logic and their outputs read, while every other spare stays tied.
    set used [dict create]
    if {[info exists ::env(CHECK_SPARES_USED)]} {
        foreach name $::env(CHECK_SPARES_USED) {
            dict set used $name 1
        }
    }
    set used_flops $used
    set in_use    0
    set unused_in 0

    set misplaced 0
    set untied    0
    set read      0
    set ties      [dict create]
    foreach inst $spares {
        set name [string map {\\ {}} [$inst getName]]
        set box  [$inst getBBox]
        if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            if {[incr misplaced] <= 5} { fault "spare cell $name is not placed inside the core" }
            continue
        }
        foreach keep_out $keep_outs {
            lassign $keep_out what x0 y0 x1 y1
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                if {[incr misplaced] <= 5} { fault "spare cell $name stands in $what" }
                break
            }
        }
        if {[dict exists $used $name]} {
            dict unset used $name
            incr in_use
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                set net [$iterm getNet]
                set others [expr {$net eq "NULL" ? {} : [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : $other} }]}]
                set tied [llength [lmap other $others { expr {[string match TIE* [[[$other getInst] getMaster] getName]] ? $other : [continue]} }]]
                if {$net eq "NULL" || (![llength $others] && ![llength [$net getBTerms]]) || $tied} {
                    if {[incr unused_in] <= 5} { fault "patch spare $name/[$mterm getName] is not in the logic" }
                }
            }
            continue
        }
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            if {[$mterm getIoType] eq "INPUT" && [$mterm getName] eq "CLK" && [[$inst getMaster] isSequential]} {
                # A spare flop's clock is judged with the clock leaves below.
                continue
            } elseif {[$mterm getIoType] eq "INPUT"} {
                set tie ""
                if {$net ne "NULL" && ![llength [$net getBTerms]]} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
                            set tie [$other getInst]
                        }
                    }
                }
                if {$tie eq ""} {
                    if {[incr untied] <= 5} { fault "spare input $name/[$mterm getName] is not tied" }
                } else {
                    dict set ties $tie 1
                }
            } elseif {$net ne "NULL"} {
                set loads [lmap other [$net getITerms] { expr {$other eq $iterm ? [continue] : $other} }]
                if {[llength $loads] || [llength [$net getBTerms]]} {
                    if {[incr read] <= 5} { fault "spare output $name/[$mterm getName] is read" }
                }
            }
        }
    }
    foreach {count text} [list $misplaced "spare cells are misplaced" $untied "spare inputs are not tied" \
                               $read "spare outputs are read"] {
        if {$count > 5} {
            fault "$count $text in all"
        }
    }
    if {[llength $spares] && !$misplaced} {
        pass "spare cells inside the core, clear of the pin channels, their mouths and the macro halos"
    }
    if {[llength $spares] && !$untied && !$read} {
        pass "spare inputs but the flops' clocks tied to [dict size $ties] tie cells, spare outputs unread"
    }
    foreach name [dict keys $used] {
        fault "patch spare $name is not a spare cell of this layout"
    }
    if {$unused_in > 5} {
        fault "$unused_in pins of patch spares are not in the logic in all"
    }
    if {$in_use && !$unused_in && ![dict size $used]} {
        pass "$in_use spare cells in the patch, every pin in the logic"
    }
}

# -----------------------------------------------------------------------------
# Clock leaves for patched spare flops
# -----------------------------------------------------------------------------

# The spare flops take their clock from ctl_clk ahead of the register clock
# gates, so that the tree builder hangs each on an ungated leaf and a patched
# flop is clocked in every cycle without new clock wire. A spare flop with its
# clock tied, as in release 2.1, must lie within reach of such a leaf, and a
# patch must not use it. A leaf is gated if an ICG outside the clock mux lies
# between it and the root.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc gated_leaf {inst} {
    for {set depth 0} {$depth < 40} {incr depth} {
        set input [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]} }] 0]
        if {$input eq ""} { return 0 }
        set inst [clock_driver [$input getNet]]
        if {$inst eq ""} { return 0 }
        set name [string map {\\ {}} [$inst getName]]
        if {[string match u_clk_ctrl/* $name]} { return 0 }
        if {[string match ICG* [[$inst getMaster] getName]]} { return 1 }
    }
    return 1
}

if {![info exists used_flops]} {
    set used_flops [dict create]
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    set clocks_registers 0
    foreach iterm [[$output getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(S?DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
            set clocks_registers 1
            break
        }
    }
    if {$clocks_registers && ![gated_leaf $inst]} {
        lappend leaves $inst
    }
}

set spare_flops [lmap inst $spares { expr {[string match SDF* [[$inst getMaster] getName]] ? $inst : [continue]} }]
if {![llength [lmap inst [$block getInsts] { expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]} }]]} {
    pass "no clock tree yet, so no leaves for spare flops"
} elseif {![llength $spare_flops]} {
    fault "no spare flops found"
} else {
    # A spare flop whose clock pin is wired must hang on an ungated ctl_clk
    # leaf; one with its clock tied must lie within reach of such a leaf.
    set farthest 0.0
    set clocked 0
    set leaf_faults [llength $faults]
    foreach flop $spare_flops {
        set name [string map {\\ {}} [$flop getName]]
        set box [$flop getBBox]
        set best ""
        foreach leaf $leaves {
            set other [$leaf getBBox]
            set distance [um [expr {abs([$box xCenter] - [$other xCenter]) + abs([$box yCenter] - [$other yCenter])}]]
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list [$leaf getName] $distance]
            }
        }
        set clock [$flop findITerm CLK]
        set driver [expr {[$clock getNet] eq "NULL" ? "" : [clock_driver [$clock getNet]]}]
        set tied [expr {$driver eq "" || [string match TIE* [[$driver getMaster] getName]]}]
        if {!$tied} {
            if {![string match clkbuf_* [$driver getName]] || [gated_leaf $driver]} {
                fault "spare flop $name is clocked by [$driver getName], not by an ungated ctl_clk leaf"
                continue
            }
            set own [$driver getBBox]
            set distance [um [expr {abs([$box xCenter] - [$own xCenter]) + abs([$box yCenter] - [$own yCenter])}]]
            puts [format "spare flop leaf: %-26s %-34s %6.1f um, clocked from it" $name [$driver getName] $distance]
            incr clocked
            continue
        }
        if {$best eq ""} {
            fault "spare flop $name has no ungated ctl_clk leaf"
            continue
        }
        puts [format "spare flop leaf: %-26s %-34s %6.1f um" $name {*}$best]
        set farthest [expr {max($farthest, [lindex $best 1])}]
        if {[lindex $best 1] > $spare_leaf_reach} {
            fault [format "spare flop %s is %.1f um from its nearest ungated leaf, more than %.0f" $name [lindex $best 1] $spare_leaf_reach]
        }
        if {[dict exists $used_flops $name]} {
            fault "patch spare flop $name is not clocked by an ungated ctl_clk leaf"
        }
    }
    if {[llength $faults] == $leaf_faults} {
        if {$clocked == [llength $spare_flops]} {
            pass [format "%d spare flops, each clocked from an ungated ctl_clk leaf (%d such leaves)" \
                [llength $spare_flops] [llength $leaves]]
        } else {
            pass [format "%d spare flops, %d clocked from an ungated ctl_clk leaf, the others within %.1f um of one (%d such leaves)" \
                [llength $spare_flops] $clocked $farthest [llength $leaves]]
        }
    }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "floorplan check: [llength $faults] faults"
    exit 1
}
puts "floorplan check: clean"
