# An unrouted placement whose cells and macro already fill the core beyond
# the utilization band, which the clock tree and repairs can only raise.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN iecc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 150 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 47520 FS DO 150 BY 1 STEP 54 0 ;
COMPONENTS 1 ;
    - u_wbuf/u_be_ram/u_macro fakeregfile_64x64 + FIXED ( 2160 2160 ) N ;
END COMPONENTS
END DESIGN
