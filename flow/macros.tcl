# =============================================================================
# macros.tcl: macro row along the south edge
# =============================================================================

source flow/common.tcl

open_stage pins

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right  [um [$core xMax]]

# R0 and MX have their pins on the west edge, MY and R180 on the east edge.
proc pins_west {orient} { expr {$orient in {R0 MX}} }
proc pins_east {orient} { expr {$orient in {MY R180}} }

# A pin edge is moved until its pins lie midway between two M5 tracks. On a
# track the router drops its vias straight onto the pins, and their M4 ends
# then break the end-of-line rules against the macro's supply rails.
proc on_half_track {x inst orient} {
    global track_start track_pitch
    set master [$inst getMaster]
    set mterm [$master findMTerm rclk]
    foreach pin [$mterm getMPins] {
        foreach box [$pin getGeometry] {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        }
    }
    if {[pins_east $orient]} {
        set centre [expr {[$master getWidth] - $centre}]
    }
    set x [dbu $x]
    set shift [expr {($track_pitch / 2 - ($x + $centre - $track_start)) % $track_pitch}]
    um [expr {$x + ($shift + $track_pitch) % $track_pitch}]
}

# A macro turned top to bottom stands up to one M4 track above the core edge,
# so that its pins, which the kit puts on the M4 tracks of an upright macro,
# lie on the tracks again.
proc on_row_track {y inst orient} {
    global row_track_start row_track_pitch
    if {$orient ni {MX R180}} {
        return $y
    }
    set master [$inst getMaster]
    foreach pin [[$master findMTerm rclk] getMPins] {
        foreach box [$pin getGeometry] {
            set centre [expr {[$master getHeight] - ([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set y [dbu $y]
    um [expr {$y + ($row_track_start - ($y + $centre)) % $row_track_pitch}]
}

# Places of a group from its west end; a channel goes beside every pin edge,
# and a wider one where two pin edges face each other.
proc lay_out_group {group start} {
    global macro_channel shared_channel macro_back_gap
    set places {}
    set x $start
    set previous ""
    foreach entry $group {
        lassign $entry name orient
        set inst [find_instance $name]
        if {$previous eq "" && [pins_west $orient]} {
            set x [expr {$x + $macro_channel}]
        } elseif {$previous ne "" && [pins_east $previous] && [pins_west $orient]} {
            set x [expr {$x + $shared_channel}]
        } elseif {$previous ne "" && ([pins_east $previous] || [pins_west $orient])} {
            set x [expr {$x + $macro_channel}]
        } elseif {$previous ne ""} {
            set x [expr {$x + $macro_back_gap}]
        }
        set x [on_half_track $x $inst $orient]
        lappend places [list $inst $orient $x]
        set x [expr {$x + [um [[$inst getMaster] getWidth]]}]
        set previous $orient
    }
    if {[pins_east $previous]} {
        set x [expr {$x + $macro_channel}]
    }
    return [list $places [expr {$x - $start}]]
}

# -----------------------------------------------------------------------------
# Placement
# -----------------------------------------------------------------------------

set row_grid        [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
set row_track_start [lindex [$row_grid getGridY] 0]
set row_track_pitch [expr {[lindex [$row_grid getGridY] 1] - $row_track_start}]

set track_grid  [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set track_start [lindex [$track_grid getGridX] 0]
set track_pitch [expr {[lindex [$track_grid getGridX] 1] - $track_start}]

# The east group ends at the east edge of the core, less what the track
# alignment may add to each macro.
lassign [lay_out_group $macro_row_west $core_left] west_places west_width
lassign [lay_out_group $macro_row_east 0.0] east_places east_width
set slack [expr {[llength $macro_row_east] * [um $track_pitch]}]
set east_start [expr {$core_right - $east_width - $slack}]
lassign [lay_out_group $macro_row_east $east_start] east_places east_width

set centre_gap [expr {$east_start - ($core_left + $west_width)}]
if {$centre_gap < $macro_channel} {
    error [format "macro row: %.1f um for the centre gap, %.1f needed" $centre_gap $macro_channel]
}

foreach entry [concat $west_places $east_places] {
    lassign $entry inst orient x
    set y [on_row_track $core_bottom $inst $orient]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
puts [format "macros: west group %.1f um, centre gap %.1f um (x %.3f to %.3f), east group %.1f um" \
    $west_width $centre_gap [expr {$core_left + $west_width}] $east_start $east_width]

# -----------------------------------------------------------------------------
# Channels
# -----------------------------------------------------------------------------

# The channels have no rows (tapcell.tcl). Soft blockages keep global
# placement out of each channel's mouth above the macro row, where its wires
# turn north; the macro clock gates and ties may still stand there.
foreach entry [concat $west_places $east_places] {
    lassign $entry inst orient
    set box [$inst getBBox]
    set top [expr {[um [$box yMax]] + $macro_halo_y + $channel_mouth}]
    if {[pins_west $orient]} {
        set x0 [expr {max($core_left, [um [$box xMin]] - $macro_channel)}]
        set x1 [um [$box xMin]]
    } else {
        set x0 [um [$box xMax]]
        set x1 [expr {min($core_right, [um [$box xMax]] + $macro_channel)}]
    }
    create_blockage -region [list $x0 $core_bottom $x1 $top] -soft
}

save_stage macros
