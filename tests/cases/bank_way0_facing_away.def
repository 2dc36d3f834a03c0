VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vtep_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 122688 120960 ) ;
ROW ROW_0 asap7sc7p5t 1080 90180 FS DO 2232 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 119610 N DO 2232 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_way0.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) FS ;
    - u_way1.u_macro fakeram_256x128 + FIXED ( 44624 1080 ) FS ;
    - u_way2.u_macro fakeram_256x128 + FIXED ( 61344 1080 ) S ;
    - u_way3.u_macro fakeram_256x128 + FIXED ( 104888 1080 ) FS ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 60000 110000 ) N ;
END COMPONENTS
PINS 4 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 61356 120768 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 61644 120768 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 61932 120768 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -192 ) ( 12 192 )
        + FIXED ( 62220 120768 ) N ;
END PINS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( flop CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( flop SI ) + USE SIGNAL ;
    - scan_out ( PIN scan_out ) ( flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
