VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l15_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 215136 88020 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_data0.u_macro fakeram_256x128 + FIXED ( 1080 2010 ) E ;
    - u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) FS ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 42000 1080 ) FS ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 44000 1080 ) FS ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 46000 1350 ) N ;
    - flop_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 48000 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 )
      + PLACED ( 107568 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M6 ( 0 -12 ) ( 100 12 )
      + PLACED ( 0 40000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 100 )
      + PLACED ( 100000 0 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_sync.stage1 CLK ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ( flop_plain CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.stage1 SI ) + USE SIGNAL ;
    - sync_q ( u_sync.stage1 QN ) ( flop_a SI ) + USE SIGNAL ;
    - a_q ( flop_a QN ) ( flop_b D ) + USE SIGNAL ;
    - c_q ( flop_c QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
