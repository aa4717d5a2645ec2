VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 67500 33750 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1250 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1250 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_inside INVx1_ASAP7_75t_R + PLACED ( 60000 30000 ) N ;
    - u_outside INVx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -72 ) ( 12 72 )
        + FIXED ( 33012 33678 ) N ;
    - in_valid[0] + NET in_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -54 ) ( 9 54 )
        + FIXED ( 1089 54 ) N ;
    - out_valid[0] + NET out_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -54 ) ( 9 54 )
        + FIXED ( 1089 33696 ) N ;
    - in_word[0] + NET in_word[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + FIXED ( 1233 72 ) N ;
    - out_word[0] + NET out_word[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -54 ) ( 9 54 )
        + FIXED ( 1305 33696 ) N ;
    - ctrl_west[0] + NET ctrl_west[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 1020 ) N ;
    - ctrl_east[0] + NET ctrl_east[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 67428 30012 ) N ;
    - spare_out + NET spare_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 72 2028 ) N ;
END PINS
BLOCKAGES 6 ;
    - LAYER M1 RECT ( 57500 23750 ) ( 67500 33750 ) ;
    - LAYER M2 RECT ( 57500 23750 ) ( 67500 33750 ) ;
    - LAYER M4 RECT ( 57500 23750 ) ( 67500 33750 ) ;
    - LAYER M5 RECT ( 57500 23750 ) ( 67500 33750 ) ;
    - LAYER M6 RECT ( 57500 23750 ) ( 67500 33750 ) ;
    - PLACEMENT RECT ( 57500 23750 ) ( 67500 33750 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 30000 0 ) ( 30000 33750 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 27897 ) ( 67500 27897 ) ;
END SPECIALNETS
NETS 8 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - in_valid[0] ( PIN in_valid[0] ) ( u_outside A ) + USE SIGNAL
      + ROUTED M7 ( 58000 1000 ) ( 58000 32000 ) ;
    - out_valid[0] ( PIN out_valid[0] ) ( u_outside Y ) + USE SIGNAL ;
    - in_word[0] ( PIN in_word[0] ) + USE SIGNAL ;
    - out_word[0] ( PIN out_word[0] ) + USE SIGNAL ;
    - ctrl_west[0] ( PIN ctrl_west[0] ) + USE SIGNAL ;
    - ctrl_east[0] ( PIN ctrl_east[0] ) ( u_inside Y ) + USE SIGNAL ;
    - spare_out ( PIN spare_out ) + USE SIGNAL ;
END NETS
END DESIGN
