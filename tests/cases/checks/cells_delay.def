VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_delay ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_reg_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_reg_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_inv_0 INVx1_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_inv_1 INVx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_inv_2 INVx1_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - u_inv_3 INVx1_ASAP7_75t_L + PLACED ( 4320 0 ) N ;
    - u_nand_0 NAND2xp5_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_nand_1 NAND2xp5_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_nand_2 NAND2xp5_ASAP7_75t_L + PLACED ( 1620 270 ) FS ;
    - u_nand_3 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - hold1 HB2xp67_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
    - input12 HB1xp67_ASAP7_75t_L + PLACED ( 3240 270 ) FS ;
END COMPONENTS
END DESIGN
