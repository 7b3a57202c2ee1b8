# =============================================================================
# cts.tcl: clock trees and timing repair in both rate modes
# =============================================================================

source flow/common.tcl

open_stage place_detail

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------

# The platform prices clock wires at the thin-layer value; the tree runs on M5.
set_wire_rc -clock -layer $cts_clock_layer

# A macro clock pin that hangs on a tree net comes off it while the tree is
# built, or the tree builder balances such pins on a macro tree of their own.
# Pins behind their own clock gate stay: the gate is a register-tree sink and
# the builder counts the time behind it (taking those pins off too left the
# macros 70 ps after the registers).
proc behind_clock_gate {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set macro_clocks {}
set gated 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {rclk wclk} || [$iterm getNet] eq "NULL"} continue
        if {[behind_clock_gate [$iterm getNet]]} {
            incr gated
            continue
        }
        lappend macro_clocks $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "clock tree: $gated macro clock pins behind their gates, [expr {[llength $macro_clocks] / 2}] held off the tree"

clock_tree_synthesis \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -max_skew $cts_max_skew

foreach {iterm net} $macro_clocks {
    $iterm connect $net
}

# -----------------------------------------------------------------------------
# Scan order by leaf
# -----------------------------------------------------------------------------

# The stitch ordered each chain by clock gate before the leaves existed. Each
# chain keeps its flops and both ends, and a flop whose leaf matches the one
# before it is drawn forward from within scan_leaf_window places, so that
# fewer shift hops cross from one leaf to another, where hold needs buffers.
proc chain_next {flop} {
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc scan_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    for {set depth 0} {$depth < 4} {incr depth} {
        set first ""
        set next_net ""
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                set first $inst
            } elseif {[string match BUF* [[$inst getMaster] getName]]} {
                set next_net [[$inst findITerm Y] getNet]
            }
        }
        if {$first ne ""} break
        set net $next_net
    }
    if {$first eq ""} {
        error "scan chain $index: no flop behind scan_in\[$index\]"
    }
    set chain [list $first]
    while {[set next [chain_next [lindex $chain end]]] ne ""} {
        lappend chain $next
    }
    return $chain
}

proc leaf_of {flop} {
    [[$flop findITerm CLK] getNet] getName
}

proc leaf_hops {chain} {
    set hops 0
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        if {[leaf_of $a] ne [leaf_of $b]} { incr hops }
    }
    return $hops
}

set hops_before 0
set hops_after  0
for {set index 0} {$index < $scan_chain_count} {incr index} {
    set chain [scan_chain $index]
    incr hops_before [leaf_hops $chain]
    set last [lindex $chain end]
    set rest [lrange $chain 1 end-1]
    set order [list [lindex $chain 0]]
    while {[llength $rest]} {
        set leaf [leaf_of [lindex $order end]]
        set pick 0
        foreach flop [lrange $rest 0 [expr {$scan_leaf_window - 1}]] {
            if {[leaf_of $flop] eq $leaf} break
            incr pick
        }
        if {$pick >= min($scan_leaf_window, [llength $rest])} {
            set pick 0
        }
        lappend order [lindex $rest $pick]
        set rest [lreplace $rest $pick $pick]
    }
    lappend order $last
    incr hops_after [leaf_hops $order]
    foreach previous [lrange $order 0 end-1] flop [lrange $order 1 end] {
        set net [[$previous findITerm QN] getNet]
        if {[[$flop findITerm SI] getNet] ne $net} {
            [$flop findITerm SI] disconnect
            [$flop findITerm SI] connect $net
        }
    }
}
puts "scan order by leaf: $hops_before hops between leaves, $hops_after after"

# -----------------------------------------------------------------------------
# Constraints behind the tree
# -----------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists now.
read_modes

estimate_parasitics -placement

report_sink_latency
report_timing_summary "after the tree"

# -----------------------------------------------------------------------------
# Latency at the port registers
# -----------------------------------------------------------------------------

# The tree alone is faster than the budget, so buffers between the mux and the
# root make up the rest; both rate modes see the same chain.
proc insert_root_delay {count} {
    global ctl_clock root_delay_cell row_height
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $root_delay_cell]
    set source [get_property [get_clocks $ctl_clock] sources]
    set mux    [find_instance [get_full_name [get_cells -of_objects $source]]]
    set output [$mux findITerm [get_property $source lib_pin_name]]
    set root   [$output getNet]
    lassign [$mux getLocation] x y
    set first 1
    while {[$block findInst "${ctl_clock}_delay_buffer_$first"] ne "NULL"} {
        incr first
    }
    $output disconnect
    set previous [odb::dbNet_create $block "${ctl_clock}_delay_$first"]
    $output connect $previous
    for {set index $first} {$index < $first + $count} {incr index} {
        set buffer [odb::dbInst_create $block $master "${ctl_clock}_delay_buffer_$index"]
        [$buffer findITerm A] connect $previous
        if {$index < $first + $count - 1} {
            set previous [odb::dbNet_create $block "${ctl_clock}_delay_[expr {$index + 1}]"]
        } else {
            set previous $root
        }
        [$buffer findITerm Y] connect $previous
        place_fixed $buffer $x [expr {$y + ($index - $first + 1) * [dbu $row_height]}]
        $buffer setPlacementStatus PLACED
    }
}

set registers [port_registers]
report_port_latency $registers "tree"

set port_aim [expr {$port_latency + $port_latency_offset - $port_trim_reserve}]
lassign [port_latency_figures $registers slow_func_hi] mean
set missing [expr {$port_aim - $mean}]
puts [format "root delay: aim %.1f ps at the port registers on the placement estimate" $port_aim]
if {$missing > $port_trim_reserve} {
    insert_root_delay 1
    estimate_parasitics -placement
    lassign [port_latency_figures $registers slow_func_hi] one
    set step  [expr {max(1.0, $one - $mean)}]
    # Rounded down, so that the extracted mean lands below the centre and
    # the timing ECO's trim, which can only slow the root, reaches it.
    set count [expr {max(1, int(floor($missing / $step)))}]
    puts [format "root delay: %.1f ps short, %.1f ps a buffer, %d buffers" $missing $step $count]
    if {$count > 1} {
        insert_root_delay [expr {$count - 1}]
        estimate_parasitics -placement
    }
}
report_port_latency $registers "root delay"
report_sink_latency

# -----------------------------------------------------------------------------
# Timing repair
# -----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_hold -hold_margin $hold_margin

# Scenes made after the estimate have no parasitics until it is made again.
read_shift_mode
estimate_parasitics -placement
report_shift_hold "shift mode"
repair_hold -hold_margin $shift_hold_margin
report_shift_hold "shift mode after repair"

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_port_latency $registers "after repair"
report_sink_latency
report_timing_summary "after repair"
report_design_area

save_stage cts
