VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - input0 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - hold2 HB2xp67_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - word_0 SDFHx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
END COMPONENTS
PINS 2 ;
    - in_word[0] + NET in_word[0] + DIRECTION INPUT + USE SIGNAL ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 5 ;
    - in_word[0] ( PIN in_word[0] ) ( input0 A ) + USE SIGNAL ;
    - net1 ( input0 Y ) ( hold1 A ) ( hold3 A ) + USE SIGNAL ;
    - net2 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net3 ( hold2 Y ) ( word_0 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( word_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
