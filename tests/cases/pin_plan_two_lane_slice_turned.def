VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wdec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 536382 497880 ) ;
TRACKS X 12 DO 11175 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 10373 STEP 48 LAYER M4 ;
TRACKS X 16 DO 8381 STEP 64 LAYER M7 ;
COMPONENTS 4 ;
    - u_slice_ne wdec_slice + FIXED ( 307206 252720 ) S ;
    - u_slice_nw wdec_slice + FIXED ( 0 252720 ) N ;
    - u_slice_se wdec_slice + FIXED ( 307206 10800 ) FN ;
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
        + FIXED ( 247356 42 ) N ;
    - weight_ready + NET weight_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 268332 497838 ) N ;
END PINS
END DESIGN
