VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l15_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100440 10260 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1800 BY 1 STEP 54 0 ;
TRACKS X 60 DO 2091 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 160 STEP 64 LAYER M6 ;
TRACKS X 12 DO 2093 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 214 STEP 48 LAYER M5 ;
TRACKS X 45 DO 2789 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 214 STEP 48 LAYER M4 ;
TRACKS X 9 DO 2790 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 285 STEP 36 LAYER M3 ;
TRACKS X 9 DO 2790 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 38 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 38 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 38 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 38 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 38 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 38 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 37 STEP 270 LAYER M2 ;
TRACKS X 9 DO 2790 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 285 STEP 36 LAYER M1 ;
COMPONENTS 4 ;
    - req_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 5022 1080 ) FS ;
    - far_buffer BUFx2_ASAP7_75t_R + PLACED ( 60048 1080 ) FS ;
    - rsp_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 90018 1080 ) FS ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 98010 1350 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 100 )
      + PLACED ( 1008 0 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 100 )
      + PLACED ( 4992 0 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 0 ) ( 12 100 )
      + PLACED ( 99024 0 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( req_flop CLK ) ( rsp_flop CLK ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) ( req_flop D ) + USE SIGNAL ;
    - req_q ( req_flop QN ) ( far_buffer A ) + USE SIGNAL ;
    - req_far ( far_buffer Y ) ( rsp_flop D ) + USE SIGNAL ;
    - rsp_q ( rsp_flop QN ) ( out_buffer A ) + USE SIGNAL ;
    - rsp_valid ( out_buffer Y ) ( PIN rsp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
