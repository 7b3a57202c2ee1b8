# =============================================================================
# floorplan.tcl: frozen outline, rows and tracks
# =============================================================================

source flow/common.tcl

read_platform
read_verilog $netlist_file
link_design $design_name
read_constraints
set_dont_use $dont_use_cells

# -----------------------------------------------------------------------------
# Measured area
# -----------------------------------------------------------------------------

set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set scan_extra 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set scan_extra [expr {$scan_extra + [um [$twin getWidth]] * [um [$twin getHeight]] - $area}]
    }
}

# The scan swap comes after the floorplan, so its area is counted here.
set planned_cells [expr {($cell_area + $scan_extra) * (1.0 + $growth_allowance)}]
set core_target   [expr {($planned_cells + $macro_area) / $core_utilization}]

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Die height h from (aspect * h - 2 m) (h - 2 m) = core area, snapped to rows.
# The outline is frozen with the RTL, so this only tells how far the netlist
# has moved from it.
set m $core_margin
set a $die_aspect
set b [expr {-2.0 * $m * ($a + 1.0)}]
set c [expr {4.0 * $m * $m - $core_target}]
set derived_rows [expr {round(((-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a) - 2.0 * $m) / $row_height)}]

set rows        $core_rows
set core_height [expr {$rows * $row_height}]
set die_height  [expr {$core_height + 2.0 * $m}]
set die_width   [expr {round($a * $die_height * 250.0) / 250.0}]
set sites       [expr {int(($die_width - 2.0 * $m) / $site_width)}]
set core_width  [expr {$sites * $site_width}]
set margin_x    [expr {round(($die_width - $core_width) * 0.5 * 1000.0) / 1000.0}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $m [expr {$margin_x + $core_width}] [expr {$m + $core_height}]] \
    -site $site_name

source $track_script

puts [format "floorplan: cells %.1f um2 (scan swap +%.1f), macros %.1f um2" $cell_area $scan_extra $macro_area]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows (the netlist alone gives %d)" \
    $die_width $die_height $core_width $core_height $rows $derived_rows]
puts [format "floorplan: utilization now %.1f %%, planned %.1f %%" \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {100.0 * ($planned_cells + $macro_area) / ($core_width * $core_height)}]]

save_stage floorplan
