# =============================================================================
# tapcell.tcl: row cuts around the macros, taps and end caps
# =============================================================================

source flow/common.tcl

open_stage macros

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

save_stage tapcell
