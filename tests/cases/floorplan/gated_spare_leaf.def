# A spare flop whose only ctl_clk leaf hangs below a register clock gate, and
# which a metal patch names: it has no ungated leaf to take its clock from.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 47520 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_wbuf/u_be_ram/u_macro fakeregfile_64x64 + FIXED ( 30000 2160 ) N ;
    - u_wpath/u_head_gate/g_cell.u_cell ICGx1_ASAP7_75t_R + PLACED ( 5000 40500 ) N ;
    - clkbuf_leaf_0_head_clk BUFx4_ASAP7_75t_SL + PLACED ( 8000 40500 ) N ;
    - u_wpath/head_q SDFHx1_ASAP7_75t_R + PLACED ( 11000 40500 ) N ;
    - spare_u_wpath_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 15000 40500 ) N ;
    - spare_u_wpath_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 17000 40500 ) N ;
END COMPONENTS
PINS 1 ;
    - ck_hi + NET ck_hi + DIRECTION INPUT + USE CLOCK
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 10000 0 ) N ;
END PINS
NETS 4 ;
    - ck_hi ( PIN ck_hi ) ( u_wpath/u_head_gate/g_cell.u_cell CLK ) + USE CLOCK ;
    - head_clk ( u_wpath/u_head_gate/g_cell.u_cell GCLK ) ( clkbuf_leaf_0_head_clk A ) + USE CLOCK ;
    - head_clk_leaf ( clkbuf_leaf_0_head_clk Y ) ( u_wpath/head_q CLK ) ( spare_u_wpath_0_flop CLK ) + USE CLOCK ;
    - spare_u_wpath_0_low ( spare_u_wpath_0_tie L ) ( spare_u_wpath_0_flop D ) ( spare_u_wpath_0_flop SI )
      ( spare_u_wpath_0_flop SE ) ( u_wpath/u_head_gate/g_cell.u_cell ENA ) ( u_wpath/u_head_gate/g_cell.u_cell SE ) + USE SIGNAL ;
END NETS
END DESIGN
