# =============================================================================
# picture.tcl: layout picture of a stage
# =============================================================================

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The picture needs an explicit area when the window is offscreen.
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $units} }]

# Fill and tap cells and the M7 layer are left out, so that the macro row, its
# channels, the M5 and M6 straps and the wires below M7 read at the width of a
# page.
foreach kind {Signal Clock Power Ground} {
    gui::set_display_controls "Nets/$kind" visible true
}
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {V6 M7} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/Names" visible false
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
