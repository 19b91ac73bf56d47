VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 580136 210680 ) ;
ROW ROW_0 asap7sc7p5t 20000 10000 N DO 10002 BY 706 STEP 54 270 ;
COMPONENTS 8 ;
    - u_bank0 qm_bank + FIXED ( 20000 10000 ) FS ;
    - u_bank1 qm_bank + FIXED ( 156034 10000 ) FS ;
    - u_bank2 qm_bank + FIXED ( 296068 10000 ) FS ;
    - u_bank3 qm_bank + FIXED ( 432102 10000 ) FS ;
    - u_bank4 qm_bank + FIXED ( 20000 135340 ) N ;
    - u_bank5 qm_bank + FIXED ( 156034 135340 ) N ;
    - u_bank6 qm_bank + FIXED ( 296068 135340 ) N ;
    - u_bank7 qm_bank + FIXED ( 432102 135340 ) N ;
END COMPONENTS
END DESIGN
