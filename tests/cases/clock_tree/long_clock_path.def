# =============================================================================
# long_clock_path.def: port registers behind fourteen clock buffers
# =============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 FS DO 2182 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 N DO 2182 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 FS DO 2182 BY 1 STEP 54 0 ;
TRACKS X 116 DO 1499 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 249 STEP 80 LAYER Pad ;
TRACKS X 116 DO 1499 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M9 ;
TRACKS X 116 DO 1499 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 249 STEP 80 LAYER M8 ;
TRACKS X 16 DO 1875 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M7 ;
TRACKS X 60 DO 2499 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 313 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2500 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M5 ;
TRACKS X 45 DO 3332 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 417 STEP 48 LAYER M4 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M3 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 74 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 74 STEP 270 LAYER M2 ;
TRACKS X 9 DO 3333 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 556 STEP 36 LAYER M1 ;
COMPONENTS 23 ;
    - clock_delay_0 BUFx2_ASAP7_75t_R + PLACED ( 11988 2160 ) N ;
    - clock_delay_1 BUFx2_ASAP7_75t_R + PLACED ( 19494 15930 ) N ;
    - clock_delay_10 BUFx2_ASAP7_75t_R + PLACED ( 86994 2160 ) N ;
    - clock_delay_11 BUFx2_ASAP7_75t_R + PLACED ( 94500 15930 ) N ;
    - clock_delay_12 BUFx2_ASAP7_75t_R + PLACED ( 101952 2160 ) N ;
    - clock_delay_13 BUFx2_ASAP7_75t_R + PLACED ( 109458 15930 ) N ;
    - clock_delay_2 BUFx2_ASAP7_75t_R + PLACED ( 27000 2160 ) N ;
    - clock_delay_3 BUFx2_ASAP7_75t_R + PLACED ( 34452 15930 ) N ;
    - clock_delay_4 BUFx2_ASAP7_75t_R + PLACED ( 41958 2160 ) N ;
    - clock_delay_5 BUFx2_ASAP7_75t_R + PLACED ( 49464 15930 ) N ;
    - clock_delay_6 BUFx2_ASAP7_75t_R + PLACED ( 56970 2160 ) N ;
    - clock_delay_7 BUFx2_ASAP7_75t_R + PLACED ( 64476 15930 ) N ;
    - clock_delay_8 BUFx2_ASAP7_75t_R + PLACED ( 71982 2160 ) N ;
    - clock_delay_9 BUFx2_ASAP7_75t_R + PLACED ( 79488 15930 ) N ;
    - clock_gate_hi ICGx1_ASAP7_75t_R + PLACED ( 3996 2160 ) N ;
    - clock_gate_lo ICGx1_ASAP7_75t_R + PLACED ( 3996 2700 ) N ;
    - clock_mux OR2x2_ASAP7_75t_R + PLACED ( 7992 2160 ) N ;
    - cmd_ready_q DFFHQNx1_ASAP7_75t_R + PLACED ( 113994 14850 ) N ;
    - inner_q DFFHQNx1_ASAP7_75t_R + PLACED ( 9990 2700 ) N ;
    - req_valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 113994 15930 ) N ;
    - rsp_valid_out INVx1_ASAP7_75t_R + PLACED ( 109998 14850 ) N ;
    - rsp_valid_q DFFHQNx1_ASAP7_75t_R + PLACED ( 109998 15930 ) N ;
    - u_tie_lo TIELOx1_ASAP7_75t_R + PLACED ( 1998 2700 ) N ;
END COMPONENTS
PINS 6 ;
    - ck_hi + NET ck_hi + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59724 42 ) N ;
    - ck_lo + NET ck_lo + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60012 42 ) N ;
    - clock_enable + NET clock_enable + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60204 42 ) N ;
    - ds_cmd_ready + NET ds_cmd_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59916 42 ) N ;
    - us_req_valid + NET us_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 59820 42 ) N ;
    - us_rsp_valid + NET us_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60108 42 ) N ;
END PINS
NETS 28 ;
    - ck_hi ( PIN ck_hi ) ( clock_gate_hi CLK ) + USE SIGNAL ;
    - ck_lo ( PIN ck_lo ) ( clock_gate_lo CLK ) + USE SIGNAL ;
    - clock_enable ( PIN clock_enable ) ( clock_gate_lo ENA ) ( clock_gate_hi ENA ) + USE SIGNAL ;
    - delay_0 ( clock_delay_1 A ) ( clock_delay_0 Y ) + USE SIGNAL ;
    - delay_1 ( clock_delay_2 A ) ( clock_delay_1 Y ) + USE SIGNAL ;
    - delay_10 ( clock_delay_11 A ) ( clock_delay_10 Y ) + USE SIGNAL ;
    - delay_11 ( clock_delay_12 A ) ( clock_delay_11 Y ) + USE SIGNAL ;
    - delay_12 ( clock_delay_13 A ) ( clock_delay_12 Y ) + USE SIGNAL ;
    - delay_13 ( rsp_valid_q CLK ) ( req_valid_q CLK ) ( cmd_ready_q CLK ) ( clock_delay_13 Y ) + USE SIGNAL ;
    - delay_2 ( clock_delay_3 A ) ( clock_delay_2 Y ) + USE SIGNAL ;
    - delay_3 ( clock_delay_4 A ) ( clock_delay_3 Y ) + USE SIGNAL ;
    - delay_4 ( clock_delay_5 A ) ( clock_delay_4 Y ) + USE SIGNAL ;
    - delay_5 ( clock_delay_6 A ) ( clock_delay_5 Y ) + USE SIGNAL ;
    - delay_6 ( clock_delay_7 A ) ( clock_delay_6 Y ) + USE SIGNAL ;
    - delay_7 ( clock_delay_8 A ) ( clock_delay_7 Y ) + USE SIGNAL ;
    - delay_8 ( clock_delay_9 A ) ( clock_delay_8 Y ) + USE SIGNAL ;
    - delay_9 ( clock_delay_9 Y ) ( clock_delay_10 A ) + USE SIGNAL ;
    - ds_cmd_ready ( PIN ds_cmd_ready ) ( cmd_ready_q D ) + USE SIGNAL ;
    - enable_lo ( u_tie_lo L ) ( clock_gate_lo SE ) ( clock_gate_hi SE ) + USE SIGNAL ;
    - gated_hi ( clock_mux A ) ( clock_gate_hi GCLK ) + USE SIGNAL ;
    - gated_lo ( clock_mux B ) ( clock_gate_lo GCLK ) + USE SIGNAL ;
    - inner_qn ( inner_q QN ) + USE SIGNAL ;
    - ready_qn ( inner_q D ) ( cmd_ready_q QN ) + USE SIGNAL ;
    - req_qn ( rsp_valid_q D ) ( req_valid_q QN ) + USE SIGNAL ;
    - root ( inner_q CLK ) ( clock_mux Y ) ( clock_delay_0 A ) + USE SIGNAL ;
    - rsp_qn ( rsp_valid_q QN ) ( rsp_valid_out A ) + USE SIGNAL ;
    - us_req_valid ( PIN us_req_valid ) ( req_valid_q D ) + USE SIGNAL ;
    - us_rsp_valid ( PIN us_rsp_valid ) ( rsp_valid_out Y ) + USE SIGNAL ;
END NETS
END DESIGN
