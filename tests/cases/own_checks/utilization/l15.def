VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l15 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72160 52160 ) ;
ROW ROW_0 asap7sc7p5t 1080 21080 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 21350 N DO 1296 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_bank0 l15_bank + FIXED ( 1080 31080 ) N ;
    - u_bank1 l15_bank + FIXED ( 41080 31080 ) N ;
    - u_bank2 l15_bank + FIXED ( 1080 1080 ) N ;
    - u_bank3 l15_bank + FIXED ( 41080 1080 ) N ;
    - spine_buffer BUFx2_ASAP7_75t_R + PLACED ( 20034 21080 ) FS ;
END COMPONENTS
END DESIGN
