VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 15000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 500 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_state.u_ram.u_macro fakeregfile_128x64 + FIXED ( 10000 1080 ) FS ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_scan SDFHx1_ASAP7_75t_R + PLACED ( 9800 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -18 ) ( 12 18 )
        + PLACED ( 15000 18 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -12 ) ( 18 12 )
        + PLACED ( 18 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -16 ) ( 16 16 )
        + PLACED ( 20000 16 ) N ;
END PINS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan SI ) + USE SIGNAL ;
    - n1 ( u_scan QN ) ( u_plain D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_plain QN ) + USE SIGNAL ;
END NETS
END DESIGN
