# =============================================================================
# spare_route.tcl: routing of the patched nets alone
# =============================================================================

source flow/settings.tcl

set stage_dir   $::env(ECO_STAGE_DIR)
set connect_def $::env(ECO_CONNECT_DEF)
set changed     [split [string trim [read [open $::env(ECO_CHANGED_NETS)]]] "\n"]

set_thread_count $thread_count

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $connect_def

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# -----------------------------------------------------------------------------
# Held wiring
# -----------------------------------------------------------------------------

# The router rips up and moves neighbouring nets, whatever their wire type. In
# this session every net outside the patch becomes a special net whose shapes
# are fixed obstacles, so that only the patched nets are routed. The layout
# keeps the original wires; only the patched nets' new wires leave this session.
set routed [dict create]
foreach name $changed {
    dict set routed $name 1
}

set held_nets 0
set held_shapes 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set swire [odb::dbSWire_create $net ROUTED]
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
        while {[$walk getNextShape $shape]} {
            set box [odb::dbWirePathShape_shape_get $shape]
            if {[$box isVia]} {
                set point [odb::dbWirePathShape_point_get $shape]
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getVia] }
                odb::dbSBox_create $swire $via [$point x] [$point y] NONE
            } else {
                odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
            incr held_shapes
        }
    }
    odb::delete_dbWirePathItr $walk
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held_nets
}

# The path walk leaves out the router's patches (RECT in the DEF), so they are
# read from the file and held as well.
set patches 0
set def [open $connect_def]
set in_nets 0
set net NULL
while {[gets $def line] >= 0} {
    if {!$in_nets} {
        if {[string match "NETS *" $line]} { set in_nets 1 }
        continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
        set net [$block findNet [string map {\\ {}} $name]]
        continue
    }
    if {![regexp {(?:ROUTED|NEW) (\S+)(?: TAPER)? \( (-?\d+) (-?\d+)[^)]*\) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
              $line -> layer_name x y dx1 dy1 dx2 dy2]} continue
    if {$net eq "NULL" || ![$net isSpecial]} continue
    set swire [lindex [$net getSWires] end]
    set layer [$tech findLayer $layer_name]
    odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
    incr patches
}
close $def
puts "held: $held_nets nets, $held_shapes shapes, $patches patches"

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set eco_bottom_layer $::env(ECO_BOTTOM_LAYER)
set eco_top_layer    $::env(ECO_TOP_LAYER)

set_routing_layers -signal $eco_bottom_layer-$eco_top_layer
global_route -verbose
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $stage_dir/route_drc.rpt -verbose 1

set open 0
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
        puts "not routed: $name"
        incr open
    }
}
if {$open} { error "$open patched nets have no wires" }

write_def $stage_dir/scratch.def
