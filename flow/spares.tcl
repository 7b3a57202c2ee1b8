# =============================================================================
# spares.tcl: spare cells for metal-only changes
# =============================================================================

source flow/common.tcl

open_stage scan_stitch

set block [ord::get_db_block]
set db    [ord::get_db]
set core  [$block getCoreArea]

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

foreach {kind name} [concat $spare_cells [list tie $spare_tie]] {
    if {[$db findMaster $name] eq "NULL"} {
        error "spares: no cell $name"
    }
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            error "spares: $name is a dont_use cell"
        }
    }
    if {![string match *_R $name]} {
        error "spares: $name is not an RVT cell"
    }
}

# -----------------------------------------------------------------------------
# Keep-outs
# -----------------------------------------------------------------------------

# The soft blockages of the macro stage cover each pin channel and its mouth,
# and the macros stand inside their halos; all grow by the clearance.
set clearance [dbu $spare_clearance]
set keep_outs {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - [dbu $macro_halo_x]}] [$box yMin] \
        [expr {[$box xMax] + [dbu $macro_halo_x]}] [expr {[$box yMax] + [dbu $macro_halo_y]}]]
}
set keep_outs [lmap box $keep_outs {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $clearance}] [expr {$y0 - $clearance}] [expr {$x1 + $clearance}] [expr {$y1 + $clearance}]
}]

proc kept_out {x y} {
    global keep_outs
    foreach box $keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return $box
        }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# Synthesis names the registers and clock gates of a unit after its instance
# (u_rpath/r1_data_q), while the gates between them carry bare numbers; the
# named cells therefore mark where each unit's logic was placed.
set units [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    if {![regexp {^(u_[a-z0-9_]+)/} [get_name_of $inst] -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend units $unit [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}
if {[dict size $units] > $spare_clusters} {
    error "spares: [dict size $units] units, but only $spare_clusters clusters"
}

# One cluster each, then the rest by largest remainder of the named-cell share.
set named 0
dict for {unit points} $units {
    incr named [llength $points]
}
set left [expr {$spare_clusters - [dict size $units]}]
set shares [dict create]
set remainders {}
dict for {unit points} $units {
    set share [expr {double($left) * [llength $points] / $named}]
    dict set shares $unit [expr {1 + int($share)}]
    lappend remainders [list $unit [expr {$share - int($share)}]]
}
set given [tcl::mathop::+ {*}[dict values $shares]]
foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$spare_clusters - $given - 1}]] {
    dict incr shares [lindex $entry 0]
}

# -----------------------------------------------------------------------------
# Cluster sites
# -----------------------------------------------------------------------------

# A unit's cells are halved along the longer side of their spread until there
# is one group for each of its clusters, each group with an equal count.
proc split_points {points count} {
    if {$count <= 1} {
        return [list $points]
    }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 0 : 1}] $points]
    set first  [expr {$count / 2}]
    set cut    [expr {int(round([llength $sorted] * double($first) / $count))}]
    concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first] \
           [split_points [lrange $sorted $cut end] [expr {$count - $first}]]
}

proc median {values} {
    lindex [lsort -integer $values] [expr {[llength $values] / 2}]
}

# The site is the group's cell nearest to its median outside the keep-outs. A
# group with all its cells inside, such as the clock gates at the channel
# mouths, moves up past the keep-out instead.
proc cluster_site {points} {
    global core clearance
    set mid_x [median [lmap point $points { lindex $point 0 }]]
    set mid_y [median [lmap point $points { lindex $point 1 }]]
    set best ""
    foreach point $points {
        lassign $point x y
        if {[kept_out $x $y] ne ""} continue
        set distance [expr {abs($x - $mid_x) + abs($y - $mid_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    if {$best ne ""} {
        lassign $best distance x y
    } else {
        set x $mid_x
        set y $mid_y
        while {[set box [kept_out $x $y]] ne ""} {
            set y [lindex $box 3]
        }
    }
    set x [expr {min(max($x, [$core xMin] + $clearance), [$core xMax] - $clearance)}]
    set y [expr {min(max($y, [$core yMin] + $clearance), [$core yMax] - $clearance)}]
    list $x $y
}

# -----------------------------------------------------------------------------
# Clusters
# -----------------------------------------------------------------------------

# Each cluster is laid out in three rows around its site, the tie in the
# middle, and detailed placement legalizes it with the rest. Every data input
# goes to the tie, whose net repair must leave whole. The gates are
# dont_touch; the flop is not, because a dont_touch flop stops the tree
# builder. The flop stays off the chains with its data, scan input and enable
# tied, but takes its clock from ctl_clk ahead of any register clock gate, so
# that the tree builder hangs it on an ungated leaf beside it and a metal
# patch that uses it needs no new clock wire.
set ctl_source [get_property [get_clocks $ctl_clock] sources]
if {[llength $ctl_source] != 1} {
    error "spares: $ctl_clock has [llength $ctl_source] source pins"
}
set ctl_net [[sta::sta_to_db_pin $ctl_source] getNet]
if {$ctl_net eq "NULL"} {
    error "spares: the source pin of $ctl_clock drives no net"
}
set row_pitch  [dbu $row_height]
set tie_master [$db findMaster $spare_tie]

set cells [lmap {kind name} $spare_cells { list $kind $name }]
set cells [linsert $cells [expr {[llength $cells] / 2}] [list tie $spare_tie]]
set rows   3
set widths [lrepeat $rows 0]
set places {}
set slot   0
foreach entry $cells {
    lassign $entry kind name
    set row [expr {$slot % $rows}]
    lappend places [list $kind $name $row [lindex $widths $row]]
    lset widths $row [expr {[lindex $widths $row] + [[$db findMaster $name] getWidth]}]
    incr slot
}
set half [expr {[tcl::mathfunc::max {*}$widths] / 2}]

set gate_count 0
set tie_count  0
set counts     [dict create]
foreach unit [lsort [dict keys $shares]] {
    set index 0
    foreach group [split_points [dict get $units $unit] [dict get $shares $unit]] {
        set prefix "spare_${unit}_$index"
        lassign [cluster_site $group] x y
        set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_pitch) * $row_pitch}]

        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
        set low [odb::dbNet_create $block ${prefix}_low]
        [$tie findITerm L] connect $low

        foreach place $places {
            lassign $place kind name row offset
            if {$kind eq "tie"} {
                set inst $tie
            } else {
                set inst [odb::dbInst_create $block [$db findMaster $name] ${prefix}_$kind]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} continue
                    if {[$mterm getSigType] eq "CLOCK" || ([[$inst getMaster] isSequential] && [$mterm getName] eq "CLK")} {
                        $iterm connect $ctl_net
                    } else {
                        $iterm connect $low
                    }
                }
                if {![[$inst getMaster] isSequential]} {
                    $inst setDoNotTouch 1
                }
                dict incr counts $name
                incr gate_count
            }
            $inst setLocation [expr {$x - $half + $offset}] [expr {$y + ($row - 1) * $row_pitch}]
            $inst setPlacementStatus PLACED
        }
        $low setDoNotTouch 1
        incr tie_count
        puts [format "spare cluster %-16s %2d cells at %7.2f %6.2f um" \
            ${unit}_$index [llength $cells] [um $x] [um $y]]
        incr index
    }
}

global_connect

puts "spares: $tie_count clusters, $gate_count cells and $tie_count ties, spare flops clocked from [$ctl_net getName]"
dict for {name count} $counts {
    puts [format "spares: %4d %s" $count $name]
}

save_stage spares
