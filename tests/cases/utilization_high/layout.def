VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2376 1296 ) ;
ROW ROW_0 asap7sc7p5t 108 108 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 108 378 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 108 648 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 108 918 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 108 108 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 108 378 ) FS ;
    - tap_2 TAPCELL_ASAP7_75t_R + FIXED ( 108 648 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_R + FIXED ( 108 918 ) FS ;
    - u_scan_0 SDFHx1_ASAP7_75t_R + PLACED ( 216 108 ) N ;
    - u_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1566 108 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 216 378 ) FS ;
    - u_scan_1 SDFHx1_ASAP7_75t_R + PLACED ( 216 648 ) N ;
    - u_invert_0 INVx1_ASAP7_75t_R + PLACED ( 216 918 ) FS ;
    - u_invert_1 INVx1_ASAP7_75t_R + PLACED ( 378 918 ) FS ;
    - u_buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 540 918 ) FS ;
    - decap_0 DECAPx10_ASAP7_75t_R + PLACED ( 810 918 ) FS ;
    - fill_0 FILLERxp5_ASAP7_75t_R + PLACED ( 1998 918 ) FS ;
    - fill_1 FILLERxp5_ASAP7_75t_R + PLACED ( 2052 918 ) FS ;
END COMPONENTS
END DESIGN
