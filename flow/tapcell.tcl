# =============================================================================
# tapcell.tcl: row cuts around the macros, taps and end caps
# =============================================================================

source flow/common.tcl

open_stage macros

# Rows stop a whole channel short of each macro side, so no cell stands in
# front of the pins. The router reaches the pins from the first M5 tracks
# beside the pin edge, and the tie cells and hold buffers that stood in the
# channels left it no room there. The backs of a pair touch, so the cut
# costs rows only beside the last macro of the west group.
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_channel \
    -halo_width_y   $macro_halo_y

save_stage tapcell
