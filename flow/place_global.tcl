# =============================================================================
# place_global.tcl: global placement and the landing checks
# =============================================================================

source flow/common.tcl

open_stage scan_swap

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Clock roots
# -----------------------------------------------------------------------------

proc odb_instance {cell} {
    find_instance [get_full_name $cell]
}

# The ctl_clk mux and the gates that feed it stand at the middle of the die,
# where the tree starts; the hclk test mux stands above the hclk pin.
set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set mux [get_cells -of_objects [get_property [get_clocks $ctl_clock] sources]]
set feeders [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $mux -filter "direction == input"]] -filter "direction == output"]]
place_fixed [odb_instance $mux] $middle_x $middle_y
set offset 1
foreach cell $feeders {
    place_fixed [odb_instance $cell] $middle_x [expr {$middle_y + $offset * [dbu $row_height]}]
    set offset [expr {$offset > 0 ? -$offset : 1 - $offset}]
}

# Each macro clock gate stands at the mouth of the pin channel, on the free
# site nearest to the clock pin that it drives, so that its gated clock is
# short. The pins of a macro turned top to bottom lie at the foot of the
# channel, which has no rows.
set gates 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    foreach pin {rclk wclk} {
        set net [[$macro findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
                lassign [[$macro findITerm $pin] getAvgXY] found x y
                set mouth [expr {[[$macro getBBox] yMax] + [dbu $macro_halo_y]}]
                place_fixed $gate $x [expr {max($y, $mouth)}]
                incr gates
            }
        }
    }
}
puts "clock roots: $gates macro clock gates beside their macros"

# The hclk test mux is two levels of gates behind the port.
proc gates_behind {pins} {
    set cells {}
    foreach cell [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == input"]] {
        if {![get_property $cell is_sequential]} {
            lappend cells $cell
        }
    }
    return $cells
}
set first_level [gates_behind [get_ports $bus_clock]]
set bus_mux [concat $first_level [gates_behind [get_pins -of_objects $first_level -filter "direction == output"]]]
set bus_pin [[$block findBTerm $bus_clock] getBBox]
set south_x [expr {([$bus_pin xMin] + [$bus_pin xMax]) / 2}]
set south_y [expr {[[$block getCoreArea] yMin] + [dbu [expr {4 * $row_height}]]}]
foreach cell $bus_mux {
    place_fixed [odb_instance $cell] $south_x $south_y
}
puts "clock roots: [get_full_name $mux] and [llength $feeders] feeders at the middle, [llength $bus_mux] hclk mux gates above the hclk pin"

# -----------------------------------------------------------------------------
# Port buffers
# -----------------------------------------------------------------------------

# Every switching port meets one buffer next to its pin. The scan ports get
# theirs once the chains are stitched.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# The buffers stay in the rows at their pins, so that the top sees one buffer
# pin at each port whatever the placement of the logic behind it. Left free,
# the placer drew 480 of them 20 um and more into the die, with the port's
# own wire behind them. Where the pins are dense, a buffer goes to a lower row
# rather than far along the edge row.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [$bterm getBBox]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $port_buffer} continue
        place_fixed $inst [expr {([$pin xMin] + [$pin xMax]) / 2}] [expr {([$pin yMin] + [$pin yMax]) / 2}] \
            $port_buffer_reach
        $inst setDoNotTouch 1
        incr port_buffers
    }
}
puts "port buffers: $port_buffers beside their pins"

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_tns
report_wns

save_stage place_global

# -----------------------------------------------------------------------------
# Landing checks
# -----------------------------------------------------------------------------

set faults {}

# Constraints: every endpoint timed, every register clocked. The scan inputs
# of the flops stay open until the chains are stitched, so those are let pass.
set open_inputs 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SI]
    if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
        incr open_inputs
    }
}
with_output_to_variable gaps {
    check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
}
set listed_inputs 0
foreach line [split $gaps "\n"] {
    set item [string trim $line]
    if {[string match */SI $item]} {
        incr listed_inputs
    } elseif {$item ne "" && ![string match "Warning: There are * unconstrained endpoints." $item]} {
        puts $line
        lappend faults "timing constraints: $item"
    }
}
if {$listed_inputs != $open_inputs} {
    lappend faults "timing constraints: [expr {$listed_inputs - $open_inputs}] stitched scan inputs untimed"
}
puts "landing checks: $open_inputs scan inputs not stitched yet"

# Macros: placed and fixed, inside the core, on the grid, apart.
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend faults "macro $name overlaps [$other getName]"
        }
    }
}

# Supplies: every supply pin on its net, and each net one grid.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend faults "supply net $net: $message"
    }
}

if {[llength $faults]} {
    puts "landing checks: [llength $faults] faults"
    foreach fault [lrange $faults 0 49] {
        puts "  $fault"
    }
    exit 1
}
puts "landing checks: clean"
