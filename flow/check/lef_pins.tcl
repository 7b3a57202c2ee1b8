#!/usr/bin/env tclsh
# =============================================================================
# lef_pins.tcl: pins of the LEF abstract against the pin file
# =============================================================================
# usage: tclsh flow/check/lef_pins.tcl LEF PIN_FILE

if {[llength $argv] != 2} {
    puts stderr "usage: lef_pins.tcl LEF PIN_FILE"
    exit 2
}
lassign $argv lef_file pin_file

foreach file [list $lef_file $pin_file] {
    if {![file readable $file]} {
        puts "FAIL: cannot read $file"
        exit 1
    }
}

# The pin file gives offsets from the middle of the edge, which the pin stage
# snaps to the M5 track grid.
set track_start 0.012
set track_pitch 0.048
set tolerance   0.0005

set channel [open $lef_file]
set text [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> width height]} {
    puts "FAIL: $lef_file has no SIZE"
    exit 1
}
set middle [expr {$track_start + round(($width / 2.0 - $track_start) / $track_pitch) * $track_pitch}]

# LEF pins, read line by line
set lef_pins [dict create]
set name ""
foreach line [split $text "\n"] {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
        set use SIGNAL
        set layer ""
        set rect {}
    } elseif {$name eq ""} {
        continue
    } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> found] && $layer eq ""} {
        set layer $found
    } elseif {[regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> x0 y0 x1 y1] && ![llength $rect]} {
        set rect [list $x0 $y0 $x1 $y1]
    } elseif {[string trim $line] eq "END $name"} {
        if {$use ni {POWER GROUND}} {
            if {![llength $rect]} {
                puts "FAIL: pin $name has no rectangle"
                exit 1
            }
            lassign $rect x0 y0 x1 y1
            set edge [expr {$y1 >= $height - $tolerance ? "north" : ($y0 <= $tolerance ? "south" : "side")}]
            dict set lef_pins $name [list $edge $layer [expr {($x0 + $x1) / 2.0}]]
        }
        set name ""
    }
}

# Pin file
set faults 0
set checked 0
set channel [open $pin_file]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name edge layer offset
    if {![dict exists $lef_pins $name]} {
        puts "FAIL: pin $name of the pin file is not in the LEF"
        incr faults
        continue
    }
    lassign [dict get $lef_pins $name] lef_edge lef_layer lef_x
    set x [expr {$middle + $offset}]
    if {$lef_edge ne $edge || $lef_layer ne $layer || abs($lef_x - $x) > $tolerance} {
        puts [format "FAIL: pin %s stands on %s %s at x %.3f um, the pin file puts it on %s %s at x %.3f um" \
            $name $lef_edge $lef_layer $lef_x $edge $layer $x]
        incr faults
    }
    dict unset lef_pins $name
    incr checked
}
close $channel
foreach name [dict keys $lef_pins] {
    puts "FAIL: pin $name of the LEF is not in the pin file"
    incr faults
}

if {$faults || !$checked} {
    puts "FAIL: $faults pins differ from the pin file"
    exit 1
}
puts "PASS: $checked pins of the LEF stand as the pin file places them"
