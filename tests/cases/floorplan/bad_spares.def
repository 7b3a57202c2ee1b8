# Bad spare cells for the floorplan check: too few of them, one in the mouth
# of a pin channel, one with an input driven by logic, one whose output is
# read, and a spare flop stitched into a scan chain.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 47520 FS DO 1400 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_wbuf/u_be_ram/u_macro fakeregfile_64x64 + FIXED ( 30000 2160 ) N ;
    - u_wbuf/fill_q SDFHx1_ASAP7_75t_R + PLACED ( 12000 40500 ) N ;
    - _100_ BUFx2_ASAP7_75t_R + PLACED ( 14000 40500 ) N ;
    - _101_ INVx1_ASAP7_75t_R + PLACED ( 16000 40500 ) N ;
    - spare_u_wbuf_0_tie TIELOx1_ASAP7_75t_R + PLACED ( 4000 40500 ) N ;
    - spare_u_wbuf_0_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 27000 31320 ) N ;
    - spare_u_wbuf_0_inv_0 INVx2_ASAP7_75t_R + PLACED ( 5000 40500 ) N ;
    - spare_u_wbuf_0_buf BUFx2_ASAP7_75t_R + PLACED ( 6000 40500 ) N ;
    - spare_u_wbuf_0_flop SDFHx1_ASAP7_75t_R + PLACED ( 7000 40500 ) N ;
    - spare_u_wbuf_1_flop SDFHx1_ASAP7_75t_R + PLACED ( 9000 40500 ) N ;
END COMPONENTS
PINS 1 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 10000 0 ) N ;
END PINS
NETS 5 ;
    - spare_u_wbuf_0_low ( spare_u_wbuf_0_tie L ) ( spare_u_wbuf_0_nand2_0 A ) ( spare_u_wbuf_0_nand2_0 B )
      ( spare_u_wbuf_0_buf A ) ( spare_u_wbuf_0_flop D ) ( spare_u_wbuf_0_flop SI ) ( spare_u_wbuf_0_flop SE )
      ( spare_u_wbuf_0_flop CLK ) ( spare_u_wbuf_1_flop D ) ( spare_u_wbuf_1_flop SE ) ( spare_u_wbuf_1_flop CLK )
      + USE SIGNAL ;
    - logic_net ( _100_ Y ) ( spare_u_wbuf_0_inv_0 A ) + USE SIGNAL ;
    - read_net ( spare_u_wbuf_0_buf Y ) ( _101_ A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_u_wbuf_1_flop SI ) + USE SIGNAL ;
    - spare_scan ( spare_u_wbuf_1_flop QN ) ( u_wbuf/fill_q SI ) + USE SIGNAL ;
END NETS
END DESIGN
