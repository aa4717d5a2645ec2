VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74520 37260 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1380 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 0 36990 FS DO 1380 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_inside INVx1_ASAP7_75t_R + PLACED ( 70000 36990 ) FS ;
    - u_outside INVx1_ASAP7_75t_R + PLACED ( 10000 0 ) N ;
END COMPONENTS
PINS 2 ;
    - ctrl_east[0] + NET ctrl_east[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 74448 30000 ) N ;
    - ctrl_east[1] + NET ctrl_east[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -72 -12 ) ( 72 12 )
        + FIXED ( 74448 20000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 30000 0 ) ( 30000 37260 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 0 33000 ) ( 74520 33000 ) ;
END SPECIALNETS
NETS 3 ;
    - ctrl_east[0] ( PIN ctrl_east[0] ) ( u_inside Y ) + USE SIGNAL
      + ROUTED M4 ( 70500 30000 ) ( 74448 30000 ) ;
    - ctrl_east[1] ( PIN ctrl_east[1] ) ( u_outside Y ) + USE SIGNAL
      + ROUTED M4 ( 10200 20000 ) ( 74448 20000 ) ;
    - shortcut ( u_outside A ) ( u_inside A ) + USE SIGNAL
      + ROUTED M2 ( 10100 200 ) ( 64515 200 )
      NEW M3 ( 64515 200 ) ( 64515 37100 ) ;
END NETS
END DESIGN
