VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_fast_0 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - u_fast_1 INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_fast_2 INVx1_ASAP7_75t_SL + PLACED ( 1620 0 ) N ;
    - u_fast_3 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 0 ) N ;
    - u_slow_0 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_slow_1 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_slow_2 NAND2xp5_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
END COMPONENTS
END DESIGN
