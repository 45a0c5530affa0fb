VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470718 433080 ) ;
TRACKS X 12 DO 9807 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 9023 STEP 48 LAYER M4 ;
TRACKS X 16 DO 7355 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_slice_ne wdec_slice + FIXED ( 274374 220320 ) FN ;
    - u_slice_nw wdec_slice + FIXED ( 0 220320 ) N ;
    - u_slice_se wdec_slice + FIXED ( 274374 10800 ) S ;
    - u_slice_sw wdec_slice + FIXED ( 0 10800 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -35 ) ( 16 35 )
        + FIXED ( 2512 35 ) N ;
    - code_valid + NET code_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 214524 42 ) N ;
    - weight_ready + NET weight_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 235500 433038 ) N ;
END PINS
END DESIGN
