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
