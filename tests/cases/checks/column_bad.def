VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icu_column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 82704 445770 ) ;
ROW ROW_0 asap7sc7p5t 0 75870 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 84510 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 129870 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 175230 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 220590 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 270000 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 315360 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 360720 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 406080 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 27 ;
    - gen_tile\[0\].u_tile icu_tile + FIXED ( 5184 84240 ) N ;
    - gen_tile\[1\].u_tile icu_tile + FIXED ( 5184 129600 ) N ;
    - gen_tile\[2\].u_tile icu_tile + FIXED ( 5184 174960 ) N ;
    - gen_tile\[3\].u_tile icu_tile + FIXED ( 5184 220320 ) N ;
    - gen_tile\[4\].u_tile icu_tile + FIXED ( 5184 269730 ) N ;
    - gen_tile\[5\].u_tile icu_tile + FIXED ( 5184 315090 ) N ;
    - gen_tile\[6\].u_tile icu_tile + FIXED ( 5184 360450 ) N ;
    - gen_tile\[7\].u_tile icu_tile + FIXED ( 5184 405810 ) N ;
    - u_base_top INVx1_ASAP7_75t_R + PLACED ( 10000 75870 ) N ;
    - u_base_low INVx1_ASAP7_75t_R + PLACED ( 20000 0 ) N ;
    - strip_west_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 84510 ) N ;
    - strip_east_0 BUFx2_ASAP7_75t_R + PLACED ( 80204 84780 ) N ;
    - strip_west_1 BUFx2_ASAP7_75t_R + PLACED ( 1000 129870 ) N ;
    - strip_east_1 BUFx2_ASAP7_75t_R + PLACED ( 80204 130140 ) N ;
    - strip_west_2 BUFx2_ASAP7_75t_R + PLACED ( 1000 175230 ) N ;
    - strip_east_2 BUFx2_ASAP7_75t_R + PLACED ( 80204 175500 ) N ;
    - strip_west_3 BUFx2_ASAP7_75t_R + PLACED ( 1000 220590 ) N ;
    - strip_east_3 BUFx2_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
    - strip_west_4 BUFx2_ASAP7_75t_R + PLACED ( 1000 270000 ) N ;
    - strip_east_4 BUFx2_ASAP7_75t_R + PLACED ( 80204 270270 ) N ;
    - strip_west_5 BUFx2_ASAP7_75t_R + PLACED ( 1000 315360 ) N ;
    - strip_east_5 BUFx2_ASAP7_75t_R + PLACED ( 80204 315630 ) N ;
    - strip_west_6 BUFx2_ASAP7_75t_R + PLACED ( 1000 360720 ) N ;
    - strip_east_6 BUFx2_ASAP7_75t_R + PLACED ( 80204 360990 ) N ;
    - strip_west_7 BUFx2_ASAP7_75t_R + PLACED ( 1000 406080 ) N ;
    - strip_east_7 BUFx2_ASAP7_75t_R + PLACED ( 80204 406350 ) N ;
    - u_intruder INVx1_ASAP7_75t_R + PLACED ( 71704 392710 ) N ;
END COMPONENTS
PINS 16 ;
    - ctrl_west[0] + NET ctrl_west[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 85260 ) N ;
    - ctrl_east[0] + NET ctrl_east[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 85260 ) N ;
    - ctrl_west[1] + NET ctrl_west[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 130620 ) N ;
    - ctrl_east[1] + NET ctrl_east[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 130620 ) N ;
    - ctrl_west[2] + NET ctrl_west[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 175980 ) N ;
    - ctrl_east[2] + NET ctrl_east[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 175980 ) N ;
    - ctrl_west[3] + NET ctrl_west[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 221340 ) N ;
    - ctrl_east[3] + NET ctrl_east[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 221340 ) N ;
    - ctrl_west[4] + NET ctrl_west[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 270750 ) N ;
    - ctrl_east[4] + NET ctrl_east[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 270750 ) N ;
    - ctrl_west[5] + NET ctrl_west[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 316110 ) N ;
    - ctrl_east[5] + NET ctrl_east[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 316110 ) N ;
    - ctrl_west[6] + NET ctrl_west[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 361470 ) N ;
    - ctrl_east[6] + NET ctrl_east[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 361470 ) N ;
    - ctrl_west[7] + NET ctrl_west[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 406830 ) N ;
    - ctrl_east[7] + NET ctrl_east[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 82632 406830 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER M7 + EXCEPTPGNET RECT ( 69704 111500 ) ( 79704 121500 ) ;
    - LAYER M7 + EXCEPTPGNET RECT ( 69704 156860 ) ( 79704 166860 ) ;
    - LAYER M7 + EXCEPTPGNET RECT ( 69704 202220 ) ( 79704 212220 ) ;
    - LAYER M7 + EXCEPTPGNET RECT ( 69704 247580 ) ( 79704 257580 ) ;
    - LAYER M7 + EXCEPTPGNET RECT ( 69704 296990 ) ( 79704 306990 ) ;
    - LAYER M7 + EXCEPTPGNET RECT ( 69704 387710 ) ( 79704 397710 ) ;
    - LAYER M7 + EXCEPTPGNET RECT ( 69704 433070 ) ( 79704 443070 ) ;
    - PLACEMENT + SOFT RECT ( 0 76140 ) ( 82704 84240 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 544 + SHAPE STRIPE ( 74704 0 ) ( 74704 445770 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 5184 163860 ) ( 79704 163860 ) ;
END SPECIALNETS
NETS 17 ;
    - ctrl_west[0] ( PIN ctrl_west[0] ) ( strip_west_0 Y ) + USE SIGNAL ;
    - ctrl_east[0] ( PIN ctrl_east[0] ) ( strip_east_0 Y ) + USE SIGNAL ;
    - ctrl_west[1] ( PIN ctrl_west[1] ) ( strip_west_1 Y ) + USE SIGNAL ;
    - ctrl_east[1] ( PIN ctrl_east[1] ) ( strip_east_1 Y ) + USE SIGNAL ;
    - ctrl_west[2] ( PIN ctrl_west[2] ) ( strip_west_2 Y ) + USE SIGNAL ;
    - ctrl_east[2] ( PIN ctrl_east[2] ) ( strip_east_2 Y ) + USE SIGNAL ;
    - ctrl_west[3] ( PIN ctrl_west[3] ) ( strip_west_3 Y ) + USE SIGNAL ;
    - ctrl_east[3] ( PIN ctrl_east[3] ) ( strip_east_3 Y ) + USE SIGNAL ;
    - ctrl_west[4] ( PIN ctrl_west[4] ) ( strip_west_4 Y ) + USE SIGNAL ;
    - ctrl_east[4] ( PIN ctrl_east[4] ) ( strip_east_4 Y ) + USE SIGNAL ;
    - ctrl_west[5] ( PIN ctrl_west[5] ) ( strip_west_5 Y ) + USE SIGNAL ;
    - ctrl_east[5] ( PIN ctrl_east[5] ) ( strip_east_5 Y ) + USE SIGNAL ;
    - ctrl_west[6] ( PIN ctrl_west[6] ) ( strip_west_6 Y ) + USE SIGNAL ;
    - ctrl_east[6] ( PIN ctrl_east[6] ) ( strip_east_6 Y ) + USE SIGNAL ;
    - ctrl_west[7] ( PIN ctrl_west[7] ) ( strip_west_7 Y ) + USE SIGNAL ;
    - ctrl_east[7] ( PIN ctrl_east[7] ) ( strip_east_7 Y ) + USE SIGNAL ;
    - crossing ( u_base_top Y ) ( u_intruder A ) + USE SIGNAL
      + ROUTED M7 ( 72704 76000 ) ( 72704 213220 ) ;
END NETS
END DESIGN
