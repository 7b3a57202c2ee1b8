# =============================================================================
# scan_stitch.tcl: scan chains by location
# =============================================================================

source flow/common.tcl

open_stage place_global

set block [ord::get_db_block]
set db    [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Buffers, inverters and clock gates pass a clock or a signal on unchanged.
proc passes_through {master} {
    regexp {^(BUF|HB|INV|ICG|CKINV)} [$master getName]
}

proc input_of {inst} {
    set master [$inst getMaster]
    foreach pin {A CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return ""
}

# The net that a clock pin or data pin comes from, past buffers and gates.
proc source_net {net} {
    while {$net ne ""} {
        set driver [driver_of $net]
        if {$driver eq "" || ![passes_through [[$driver getInst] getMaster]]} {
            return $net
        }
        set net [input_of [$driver getInst]]
    }
    return $net
}

# -----------------------------------------------------------------------------
# Scan flops by clock tree
# -----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [source_net [[$inst findITerm CLK] getNet]]
    dict lappend domains [$root getName] $inst
}

# A flop whose data comes from an asynchronous port or from another clock's
# register is the first stage of a synchronizer, and ends no chain.
proc first_stage {inst root} {
    global scan_async_inputs
    set net [source_net [[$inst findITerm D] getNet]]
    if {$net eq ""} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $scan_async_inputs} {
            return 1
        }
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} {
        return 0
    }
    set clock [[$driver getInst] findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    expr {[[source_net [$clock getNet]] getName] ne $root}
}

# -----------------------------------------------------------------------------
# Chains per clock tree
# -----------------------------------------------------------------------------

# Each clock tree gets chains in proportion to its flops, at least one.
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
}
set shares [dict create]
set given 0
dict for {root flops} $domains {
    set share [expr {max(1, int(floor($scan_chain_count * [llength $flops] / double($total))))}]
    dict set shares $root $share
    incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing \
    [dict map {root flops} $domains { llength $flops }]] 0]
dict incr shares $largest [expr {$scan_chain_count - $given}]

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y
}

# The net on a flop's clock pin before the tree: the output of the register
# clock gate in front of it, or the tree's root net for an ungated flop.
proc gate_net {inst} {
    [[$inst findITerm CLK] getNet] getName
}

# A gate's flops are halved along the longer side of their spread until each
# piece holds at most scan_piece_size flops within scan_piece_span um, about
# what the tree builder puts on one leaf. Ungated flops are cut the same way,
# and each of their pieces counts as a gate of its own, since the root's
# leaves share no gate.
proc split_piece {flops} {
    global scan_piece_size scan_piece_span
    set xs [lmap inst $flops { lindex [location $inst] 0 }]
    set ys [lmap inst $flops { lindex [location $inst] 1 }]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $flops] <= $scan_piece_size && [um [expr {max($dx, $dy)}]] <= $scan_piece_span} {
        return [list $flops]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [location $a] $axis] - [lindex [location $b] $axis]}
    }} $axis] $flops]
    set half [expr {[llength $sorted] / 2}]
    concat [split_piece [lrange $sorted 0 [expr {$half - 1}]]] [split_piece [lrange $sorted $half end]]
}

proc centre {flops} {
    set xs [lmap inst $flops { lindex [location $inst] 0 }]
    set ys [lmap inst $flops { lindex [location $inst] 1 }]
    list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
}

# Pieces of one tree as {gate flops x y}
proc tree_pieces {flops root} {
    set gates [dict create]
    foreach inst $flops {
        dict lappend gates [gate_net $inst] $inst
    }
    set pieces {}
    set index 0
    dict for {gate members} $gates {
        foreach piece [split_piece $members] {
            set key [expr {$gate eq $root ? "$gate:[incr index]" : $gate}]
            lappend pieces [list $key $piece {*}[centre $piece]]
        }
    }
    return $pieces
}

# Pieces of one run ordered by their gate, then along the run: the gates by
# the mean height of their pieces in the run, a gate's pieces and a piece's
# flops by height, north or south.
proc run_order {pieces north} {
    set heights [dict create]
    foreach piece $pieces {
        lassign $piece gate flops x y
        dict lappend heights $gate $y
    }
    set keyed [lmap piece $pieces {
        lassign $piece gate flops x y
        set values [dict get $heights $gate]
        list [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $gate $y $flops
    }]
    set order [expr {$north ? "-increasing" : "-decreasing"}]
    set keyed [lsort $order -real -index 2 $keyed]
    set keyed [lsort -index 1 $keyed]
    set keyed [lsort $order -real -index 0 $keyed]
    set flops {}
    foreach entry $keyed {
        set members [lindex $entry 3]
        lappend flops {*}[lsort $order -command {apply {{a b} {
            expr {[lindex [location $a] 1] - [lindex [location $b] 1]}
        }}} $members]
    }
    return $flops
}

# Pieces split between two strips or runs, by position along x
proc split_by_x {piece count} {
    lassign $piece gate flops
    set sorted [lsort -command {apply {{a b} {
        expr {[lindex [location $a] 0] - [lindex [location $b] 0]}
    }}} $flops]
    set west [lrange $sorted 0 [expr {$count - 1}]]
    set east [lrange $sorted $count end]
    list [list $gate $west {*}[centre $west]] [list $gate $east {*}[centre $east]]
}

# Takes count flops' worth of pieces from the west of a list sorted by x,
# splitting the piece at the cut. Returns the taken pieces and the rest.
proc take_west {pieces count} {
    set taken {}
    while {$count > 0 && [llength $pieces]} {
        set piece [lindex $pieces 0]
        set size [llength [lindex $piece 1]]
        if {$size <= $count} {
            lappend taken $piece
            set pieces [lrange $pieces 1 end]
            incr count -$size
        } else {
            lassign [split_by_x $piece $count] west east
            lappend taken $west
            set pieces [lreplace $pieces 0 0 $east]
            set count 0
        }
    }
    list $taken $pieces
}

# Each chain takes a vertical strip of its tree's pieces, runs north on the
# strip's west half and back south on its east half, so it starts and ends
# near the south edge where the scan pins are. Along each run the flops
# behind one clock gate follow each other, so that most shift hops stay on
# one leaf or between leaves of one gate.
set chains {}
set piece_count 0
dict for {root flops} $domains {
    set count  [dict get $shares $root]
    set pieces [lsort -real -index 2 [tree_pieces $flops $root]]
    incr piece_count [llength $pieces]
    set size [expr {double([llength $flops]) / $count}]
    for {set chain 0} {$chain < $count} {incr chain} {
        set length [expr {int(round(($chain + 1) * $size)) - int(round($chain * $size))}]
        lassign [take_west $pieces $length] strip pieces
        set strip [lsort -real -index 2 $strip]
        lassign [take_west $strip [expr {$length / 2}]] west east
        set order [concat [run_order $west 1] [run_order $east 0]]
        if {[first_stage [lindex $order end] $root]} {
            set index [lsearch -exact [lmap inst $order { first_stage $inst $root }] 0]
            if {$index < 0} {
                error "scan stitch: a chain of [llength $order] synchronizer stages"
            }
            set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
        }
        lappend chains [list $root $order]
    }
    if {[llength $pieces]} {
        error "scan stitch: [llength $pieces] pieces of $root left over"
    }
}

# Hops of the chains: within one piece, between pieces of one gate, and
# between gates, the last counted again where either end is ungated.
set hops [dict create piece 0 gate 0 between 0 ungated 0]
foreach chain $chains {
    lassign $chain root order
    set previous ""
    foreach inst $order {
        if {$previous ne ""} {
            set a [gate_net $previous]
            set b [gate_net $inst]
            if {$a ne $b} {
                dict incr hops between
                if {$a eq $root || $b eq $root} { dict incr hops ungated }
            } elseif {$a eq $root} {
                dict incr hops piece
            } else {
                dict incr hops gate
            }
        }
        set previous $inst
    }
}
puts [format "scan order: %d pieces; hops %d within one gate, %d between ungated flops, %d between gates (%d with an ungated end)" \
    $piece_count [dict get $hops gate] [dict get $hops piece] [dict get $hops between] [dict get $hops ungated]]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set scan_mode [port_net $block scan_mode]
set gate      [$db findMaster $scan_out_gate]

# Chains are numbered west to east.
set chains [lsort -command {apply {{a b} {
    expr {[lindex [location [lindex $a 1 0]] 0] - [lindex [location [lindex $b 1 0]] 0]}
}}} $chains]

set index 0
foreach chain $chains {
    lassign $chain root order
    set previous [port_net $block "scan_in\[$index\]"]
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }

    # The tied driver that synthesis left on the scan output gives way to the
    # gate that shows the chain only in scan mode.
    set out [port_net $block "scan_out\[$index\]"]
    set driver [driver_of $out]
    if {$driver ne ""} {
        set old [$driver getInst]
        $driver disconnect
        if {[llength [[$old getMaster] getMTerms]] <= 4} {
            odb::dbInst_destroy $old
        }
    }
    set and [odb::dbInst_create $block $gate "scan_out_gate_$index"]
    [$and findITerm A] connect $previous
    [$and findITerm B] connect $scan_mode
    [$and findITerm Y] connect $out
    lassign [location [lindex $order end]] x y
    $and setLocation $x $y
    $and setPlacementStatus PLACED

    set driver [driver_of [$block findNet $root]]
    set tree [expr {$driver eq "" ? $root : [get_name_of [$driver getInst]]}]
    puts [format "scan chain %2d: %5d flops, clock from %s" $index [llength $order] $tree]
    incr index
}

# Ties and nets that fed only the old scan outputs go.
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
    set iterm [lindex [$net getITerms] 0]
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$iterm getInst]
    }
}

# -----------------------------------------------------------------------------
# Scan port buffers
# -----------------------------------------------------------------------------

# Stitching rewired the scan ports after the other ports got their buffers, so
# each gets one here, in the first row inside its pin. Setup repair took the
# buffer of a scan input out, so they are dont_touch like the others.
proc only_buffer {net} {
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    expr {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]}
}

set core [$block getCoreArea]
set inserted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net  [$bterm getNet]
    if {![regexp {^scan_(in|out|en|mode|clk)} $name] || $net eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT" && [only_buffer $net]} continue
    set pin [$bterm getBBox]
    set x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [um [expr {[$pin yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - [dbu $row_height]}]]
    set base [string map {[ _ ] {}} $name]
    set buffer [insert_buffer -net [get_nets [get_name_of $net]] -buffer_cell $port_buffer -location [list $x $y] \
        -buffer_name ${base}_port_buffer -net_name ${base}_port]
    set_dont_touch $buffer
    incr inserted
}
puts "scan ports: $inserted buffers next to their pins"

# scan_mode reaches the test muxes and scan-out gates all over the die, a net
# of about 275 um that one port buffer drives beyond the slew limit once it is
# extracted. Each quarter of the die gets a buffer of its own at the middle of
# its loads.
set port_buffer_inst [[lindex [[[$block findBTerm scan_mode] getNet] getITerms] 0] getInst]
set mode_net [[$port_buffer_inst findITerm Y] getNet]
set die_width [[$block getDieArea] dx]
set quarters [dict create]
foreach iterm [$mode_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend quarters [expr {min(3, 4 * $x / $die_width)}] $iterm
}
dict for {quarter iterms} $quarters {
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set pins [lmap iterm $iterms { get_pins "[get_name_of [$iterm getInst]]/[[$iterm getMTerm] getName]" }]
    insert_buffer -net [get_nets [get_name_of $mode_net]] -load_pins $pins -buffer_cell $port_buffer \
        -location [list $x $y] -buffer_name scan_mode_buffer_$quarter -net_name scan_mode_$quarter
}
puts "scan mode: [dict size $quarters] buffers, one for each quarter of the die"

# From the pin to the far quarter buffers the trunk still reached 330 ps of
# slew at SS, so the port buffer drives one buffer in each half of the die,
# which drives the two quarter buffers there.
set halves [dict create]
foreach iterm [$mode_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    dict lappend halves [expr {min(1, 2 * $x / $die_width)}] $iterm
}
dict for {half iterms} $halves {
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set pins [lmap iterm $iterms { get_pins "[get_name_of [$iterm getInst]]/[[$iterm getMTerm] getName]" }]
    insert_buffer -net [get_nets [get_name_of $mode_net]] -load_pins $pins -buffer_cell $port_buffer \
        -location [list $x $y] -buffer_name scan_mode_half_buffer_$half -net_name scan_mode_half_$half
}
puts "scan mode: [dict size $halves] buffers, one for each half of the die"

# -----------------------------------------------------------------------------
# Test inputs of the clock mux
# -----------------------------------------------------------------------------

# scan_mode and scan_clk reach the clock mux's gates from across the die with
# slews of 90 to 160 ps at SS. The sign-off timer merges such an input's slew
# into the clock's at the gate even where case analysis holds the input, and
# the router's timer does not, so the hand-off views would differ from flat
# timing on every port of the clock. Each such net gets a buffer beside the
# gates, which gives them sharp edges in either timer.
proc test_port_of {net} {
    for {set depth 0} {$net ne "" && $depth < 20} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in {scan_mode scan_clk}} { return [$bterm getName] }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
            return ""
        }
        set net [input_of [$driver getInst]]
    }
    return ""
}

set mux_loads [dict create]
foreach inst [$block getInsts] {
    if {![string match u_clk_ctrl/* [get_name_of $inst]] || [string match ICG* [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[test_port_of [$iterm getNet]] ne ""} {
            dict lappend mux_loads [[$iterm getNet] getName] $iterm
        }
    }
}
set index 0
dict for {name iterms} $mux_loads {
    set xs [lmap iterm $iterms { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $iterms { lindex [$iterm getAvgXY] 2 }]
    set x [um [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]]
    set y [um [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    set pins [lmap iterm $iterms { get_pins "[get_name_of [$iterm getInst]]/[[$iterm getMTerm] getName]" }]
    set buffer [insert_buffer -net [get_nets [string map {\\ {}} $name]] -load_pins $pins -buffer_cell $mux_input_buffer \
        -location [list $x $y] -buffer_name clock_mux_test_buffer_$index -net_name clock_mux_test_$index]
    set_dont_touch $buffer
    incr index
}
if {!$index} {
    error "scan stitch: no gate of the clock mux takes scan_mode or scan_clk"
}
puts "clock mux: $index buffers on its test inputs"

global_connect

save_stage scan_stitch
