# =============================================================================
# picture.tcl: layout picture of a stage
# =============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# The picture needs an explicit area when the window is offscreen.
set die   [$block getDieArea]
set units [$block getDbUnitsPerMicron]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]

# -----------------------------------------------------------------------------
# Power straps
# -----------------------------------------------------------------------------

# A layer is drawn in one colour for all its nets, so the M5 and M6 straps are
# copied onto the unused M8 and M9 to stand apart from the signal wires there.
# The copies live in this session only.
set strap_copies [dict create M5 [$tech findLayer M8] M6 [$tech findLayer M9]]
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {![dict exists $strap_copies $layer]} continue
            odb::dbSBox_create $swire [dict get $strap_copies $layer] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
    }
}

# -----------------------------------------------------------------------------
# Layers and colours
# -----------------------------------------------------------------------------

# Every routing layer is full at the width of a page, so signal wires are shown
# on M3 and M4 alone. M2 is left out because its rails cover the rows.
gui::set_display_controls "Layers/*" visible false
foreach {layer color} {
    M3  #40607eff
    M4  #40607eff
    M8  #f0a04070
    M9  #f0a04070
} {
    gui::set_display_controls "Layers/$layer" visible true
    gui::set_display_controls "Layers/$layer" color $color
}

gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# -----------------------------------------------------------------------------
# Macros and port buffers
# -----------------------------------------------------------------------------

# Highlight group 3 draws in magenta, group 0 in green.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        gui::highlight_inst [$inst getName] 3
    }
}
select -type Inst -name input* -highlight 0
select -type Inst -name output* -highlight 0
gui::clear_selections

save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
