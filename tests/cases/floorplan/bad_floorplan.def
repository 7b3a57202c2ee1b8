# Bad floorplan for the floorplan check: a square die, macros abutted pin edge
# to pin edge, one macro on its side, and pins on the wrong edges.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150120 150120 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 147690 FS DO 2700 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - u_req_queue/u_rq_ram/u_macro fakeregfile_64x64 + FIXED ( 2160 2160 ) FN ;
    - u_wbuf/u_be_ram/u_macro fakeregfile_64x64 + FIXED ( 10520 2160 ) N ;
    - u_wbuf/u_data_ram_0/u_macro fakeregfile_128x64 + FIXED ( 18880 2160 ) FN ;
    - u_wbuf/u_data_ram_1/u_macro fakeregfile_128x64 + FIXED ( 27240 2160 ) N ;
    - u_wbuf/u_data_ram_2/u_macro fakeregfile_128x64 + FIXED ( 35600 2160 ) E ;
    - u_wbuf/u_data_ram_3/u_macro fakeregfile_128x64 + FIXED ( 69200 2160 ) N ;
    - u_merge/u_mb_ram_0/u_macro fakeregfile_128x64 + FIXED ( 77560 2160 ) N ;
    - u_merge/u_mb_ram_1/u_macro fakeregfile_128x64 + FIXED ( 85920 2160 ) FN ;
    - u_merge/u_mb_ram_2/u_macro fakeregfile_128x64 + FIXED ( 94280 2160 ) N ;
    - u_merge/u_mb_ram_3/u_macro fakeregfile_128x64 + FIXED ( 102640 2160 ) FN ;
    - u_ccache/u_data_ram_0/u_macro fakeregfile_128x64 + FIXED ( 111000 2160 ) N ;
    - u_ccache/u_data_ram_1/u_macro fakeregfile_128x64 + FIXED ( 119360 2160 ) FN ;
    - u_ccache/u_data_ram_2/u_macro fakeregfile_128x64 + FIXED ( 127720 2160 ) N ;
    - u_ccache/u_data_ram_3/u_macro fakeregfile_128x64 + FIXED ( 136080 2160 ) FN ;
    - u_ccache/u_dirty_ram/u_macro fakeregfile_64x64 + FIXED ( 144440 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - us_req_valid + NET us_req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -120 ) ( 12 120 ) + PLACED ( 0 75000 ) N ;
    - ck_hi + NET ck_hi + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 60000 150000 ) N ;
    - ds_rsp_valid + NET ds_rsp_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 70000 150000 ) N ;
    - us_rsp_valid + NET us_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -120 ) ( 12 120 ) + PLACED ( 80000 150000 ) N ;
END PINS
NETS 4 ;
    - us_req_valid ( PIN us_req_valid ) + USE SIGNAL ;
    - ck_hi ( PIN ck_hi ) + USE SIGNAL ;
    - ds_rsp_valid ( PIN ds_rsp_valid ) + USE SIGNAL ;
    - us_rsp_valid ( PIN us_rsp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
