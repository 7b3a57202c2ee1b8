# =============================================================================
# pins.tcl: block pins from the pin file
# =============================================================================

source flow/common.tcl

open_stage floorplan

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# Offsets in the file are whole tracks, so one snapped middle keeps every pin on a track.
set track_layer [[ord::get_db_tech] findLayer M5]
set track_grid  [$block findTrackGrid $track_layer]
set track_start [um [lindex [$track_grid getGridX] 0]]
set track_pitch [um [expr {[lindex [$track_grid getGridX] 1] - [lindex [$track_grid getGridX] 0]}]]
set middle [expr {$track_start + round(($die_width / 2.0 - $track_start) / $track_pitch) * $track_pitch}]

set placed [dict create]
set file [open $pin_file]
while {[gets $file line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name edge layer offset
    set x [expr {$middle + $offset}]
    if {$x < $core_margin || $x > $die_width - $core_margin} {
        error "pin $name at x = $x um lies off the $edge edge"
    }
    switch $edge {
        north { set y [expr {$die_height - $pin_length / 2.0}] }
        south { set y [expr {$pin_length / 2.0}] }
        default { error "pin $name: edge $edge is not north or south" }
    }
    if {[$block findBTerm $name] eq "NULL"} {
        error "pin $name of the pin file is no port of $design_name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.024 $pin_length]
    dict set placed $name $edge
}
close $file

set missing {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "ports missing from the pin file: [lrange $missing 0 9]"
}
puts "pins: [dict size $placed] placed from $pin_file"

save_stage pins
