VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icu_column ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 84888 441720 ) ;
COMPONENTS 34 ;
    - gen_tile\[0\].u_tile icu_tile + FIXED ( 5184 84240 ) N ;
    - gen_tile\[1\].u_tile icu_tile + FIXED ( 5184 129600 ) N ;
    - gen_tile\[2\].u_tile icu_tile + FIXED ( 5184 174960 ) N ;
    - gen_tile\[3\].u_tile icu_tile + FIXED ( 5184 220320 ) N ;
    - gen_tile\[4\].u_tile icu_tile + FIXED ( 5184 265680 ) N ;
    - gen_tile\[5\].u_tile icu_tile + FIXED ( 5184 311040 ) N ;
    - gen_tile\[6\].u_tile icu_tile + FIXED ( 5184 356400 ) N ;
    - gen_tile\[7\].u_tile icu_tile + FIXED ( 5184 401760 ) N ;
    - base_a_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - base_b_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1620 ) N ;
    - base_a_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - base_b_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1620 ) N ;
    - base_a_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - base_a_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 8000 1620 ) N ;
    - base_a_2_2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - base_a_2_3 SDFHx1_ASAP7_75t_R + PLACED ( 8000 2700 ) N ;
    - base_b_2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 3240 ) N ;
    - base_a_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - base_b_3 SDFHx1_ASAP7_75t_R + PLACED ( 11000 1620 ) N ;
    - base_a_4_0 SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - base_b_4 SDFHx1_ASAP7_75t_R + PLACED ( 14000 1620 ) N ;
    - base_a_5_0 SDFHx1_ASAP7_75t_R + PLACED ( 17000 1080 ) N ;
    - base_b_5 SDFHx1_ASAP7_75t_R + PLACED ( 17000 1620 ) N ;
    - base_a_6_0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - u_base.u_reset_sync.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 20000 1620 ) N ;
    - base_a_7_0 SDFHx1_ASAP7_75t_R + PLACED ( 23000 1080 ) N ;
    - base_b_7 SDFHx1_ASAP7_75t_R + PLACED ( 23000 1620 ) N ;
    - scan_up_lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - scan_up_lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 5000 4320 ) N ;
    - scan_up_lockup_2 DLLx1_ASAP7_75t_R + PLACED ( 8000 4320 ) N ;
    - scan_up_lockup_4 DLLx1_ASAP7_75t_R + PLACED ( 14000 4320 ) N ;
    - scan_up_lockup_5 DLLx1_ASAP7_75t_R + PLACED ( 17000 4320 ) N ;
    - scan_up_lockup_6 DLLx1_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
    - scan_up_lockup_7 DLLx1_ASAP7_75t_R + PLACED ( 23000 4320 ) N ;
END COMPONENTS
PINS 16 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 161 ;
    - scan_in[0] ( PIN scan_in[0] ) ( base_a_0_0 SI ) + USE SIGNAL ;
    - base_a_0_out ( base_a_0_0 QN ) ( scan_up_lockup_0 D ) + USE SIGNAL ;
    - scan_up_tail_0 ( scan_up_lockup_0 Q ) ( gen_tile\[0\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - up_0_0 ( gen_tile\[0\].u_tile scan_up_out[0] ) ( gen_tile\[1\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - up_0_1 ( gen_tile\[1\].u_tile scan_up_out[0] ) ( gen_tile\[2\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - up_0_2 ( gen_tile\[2\].u_tile scan_up_out[0] ) ( gen_tile\[3\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - up_0_3 ( gen_tile\[3\].u_tile scan_up_out[0] ) ( gen_tile\[4\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - up_0_4 ( gen_tile\[4\].u_tile scan_up_out[0] ) ( gen_tile\[5\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - up_0_5 ( gen_tile\[5\].u_tile scan_up_out[0] ) ( gen_tile\[6\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - up_0_6 ( gen_tile\[6\].u_tile scan_up_out[0] ) ( gen_tile\[7\].u_tile scan_up_in[0] ) + USE SIGNAL ;
    - turn_0 ( gen_tile\[7\].u_tile scan_up_out[0] ) ( gen_tile\[7\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - down_0_7 ( gen_tile\[7\].u_tile scan_down_out[0] ) ( gen_tile\[6\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - down_0_6 ( gen_tile\[6\].u_tile scan_down_out[0] ) ( gen_tile\[5\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - down_0_5 ( gen_tile\[5\].u_tile scan_down_out[0] ) ( gen_tile\[4\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - down_0_4 ( gen_tile\[4\].u_tile scan_down_out[0] ) ( gen_tile\[3\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - down_0_3 ( gen_tile\[3\].u_tile scan_down_out[0] ) ( gen_tile\[2\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - down_0_2 ( gen_tile\[2\].u_tile scan_down_out[0] ) ( gen_tile\[1\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - down_0_1 ( gen_tile\[1\].u_tile scan_down_out[0] ) ( gen_tile\[0\].u_tile scan_down_in[0] ) + USE SIGNAL ;
    - base_b_0_in ( gen_tile\[0\].u_tile scan_down_out[0] ) ( base_b_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( base_b_0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( base_a_1_0 SI ) + USE SIGNAL ;
    - base_a_1_out ( base_a_1_0 QN ) ( scan_up_lockup_1 D ) + USE SIGNAL ;
    - scan_up_tail_1 ( scan_up_lockup_1 Q ) ( gen_tile\[0\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - up_1_0 ( gen_tile\[0\].u_tile scan_up_out[1] ) ( gen_tile\[1\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - up_1_1 ( gen_tile\[1\].u_tile scan_up_out[1] ) ( gen_tile\[2\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - up_1_2 ( gen_tile\[2\].u_tile scan_up_out[1] ) ( gen_tile\[3\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - up_1_3 ( gen_tile\[3\].u_tile scan_up_out[1] ) ( gen_tile\[4\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - up_1_4 ( gen_tile\[4\].u_tile scan_up_out[1] ) ( gen_tile\[5\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - up_1_5 ( gen_tile\[5\].u_tile scan_up_out[1] ) ( gen_tile\[6\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - up_1_6 ( gen_tile\[6\].u_tile scan_up_out[1] ) ( gen_tile\[7\].u_tile scan_up_in[1] ) + USE SIGNAL ;
    - turn_1 ( gen_tile\[7\].u_tile scan_up_out[1] ) ( gen_tile\[7\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - down_1_7 ( gen_tile\[7\].u_tile scan_down_out[1] ) ( gen_tile\[6\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - down_1_6 ( gen_tile\[6\].u_tile scan_down_out[1] ) ( gen_tile\[5\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - down_1_5 ( gen_tile\[5\].u_tile scan_down_out[1] ) ( gen_tile\[4\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - down_1_4 ( gen_tile\[4\].u_tile scan_down_out[1] ) ( gen_tile\[3\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - down_1_3 ( gen_tile\[3\].u_tile scan_down_out[1] ) ( gen_tile\[2\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - down_1_2 ( gen_tile\[2\].u_tile scan_down_out[1] ) ( gen_tile\[1\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - down_1_1 ( gen_tile\[1\].u_tile scan_down_out[1] ) ( gen_tile\[0\].u_tile scan_down_in[1] ) + USE SIGNAL ;
    - base_b_1_in ( gen_tile\[0\].u_tile scan_down_out[1] ) ( base_b_1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( base_b_1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( base_a_2_0 SI ) + USE SIGNAL ;
    - base_a_2_0_q ( base_a_2_0 QN ) ( base_a_2_1 SI ) + USE SIGNAL ;
    - base_a_2_1_q ( base_a_2_1 QN ) ( base_a_2_2 SI ) + USE SIGNAL ;
    - base_a_2_2_q ( base_a_2_2 QN ) ( base_a_2_3 SI ) + USE SIGNAL ;
    - base_a_2_out ( base_a_2_3 QN ) ( scan_up_lockup_2 D ) + USE SIGNAL ;
    - scan_up_tail_2 ( scan_up_lockup_2 Q ) ( gen_tile\[0\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - up_2_0 ( gen_tile\[0\].u_tile scan_up_out[2] ) ( gen_tile\[1\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - up_2_1 ( gen_tile\[1\].u_tile scan_up_out[2] ) ( gen_tile\[2\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - up_2_2 ( gen_tile\[2\].u_tile scan_up_out[2] ) ( gen_tile\[3\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - up_2_3 ( gen_tile\[3\].u_tile scan_up_out[2] ) ( gen_tile\[4\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - up_2_4 ( gen_tile\[4\].u_tile scan_up_out[2] ) ( gen_tile\[5\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - up_2_5 ( gen_tile\[5\].u_tile scan_up_out[2] ) ( gen_tile\[6\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - up_2_6 ( gen_tile\[6\].u_tile scan_up_out[2] ) ( gen_tile\[7\].u_tile scan_up_in[2] ) + USE SIGNAL ;
    - turn_2 ( gen_tile\[7\].u_tile scan_up_out[2] ) ( gen_tile\[7\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - down_2_7 ( gen_tile\[7\].u_tile scan_down_out[2] ) ( gen_tile\[6\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - down_2_6 ( gen_tile\[6\].u_tile scan_down_out[2] ) ( gen_tile\[5\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - down_2_5 ( gen_tile\[5\].u_tile scan_down_out[2] ) ( gen_tile\[4\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - down_2_4 ( gen_tile\[4\].u_tile scan_down_out[2] ) ( gen_tile\[3\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - down_2_3 ( gen_tile\[3\].u_tile scan_down_out[2] ) ( gen_tile\[2\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - down_2_2 ( gen_tile\[2\].u_tile scan_down_out[2] ) ( gen_tile\[1\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - down_2_1 ( gen_tile\[1\].u_tile scan_down_out[2] ) ( gen_tile\[0\].u_tile scan_down_in[2] ) + USE SIGNAL ;
    - base_b_2_in ( gen_tile\[0\].u_tile scan_down_out[2] ) ( base_b_2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( base_b_2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( base_a_3_0 SI ) + USE SIGNAL ;
    - base_a_3_out ( base_a_3_0 QN ) ( gen_tile\[0\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - up_3_0 ( gen_tile\[0\].u_tile scan_up_out[3] ) ( gen_tile\[1\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - up_3_1 ( gen_tile\[1\].u_tile scan_up_out[3] ) ( gen_tile\[2\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - up_3_2 ( gen_tile\[2\].u_tile scan_up_out[3] ) ( gen_tile\[3\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - up_3_3 ( gen_tile\[3\].u_tile scan_up_out[3] ) ( gen_tile\[4\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - up_3_4 ( gen_tile\[4\].u_tile scan_up_out[3] ) ( gen_tile\[5\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - up_3_5 ( gen_tile\[5\].u_tile scan_up_out[3] ) ( gen_tile\[6\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - up_3_6 ( gen_tile\[6\].u_tile scan_up_out[3] ) ( gen_tile\[7\].u_tile scan_up_in[3] ) + USE SIGNAL ;
    - turn_3 ( gen_tile\[7\].u_tile scan_up_out[3] ) ( gen_tile\[7\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - down_3_7 ( gen_tile\[7\].u_tile scan_down_out[3] ) ( gen_tile\[6\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - down_3_6 ( gen_tile\[6\].u_tile scan_down_out[3] ) ( gen_tile\[5\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - down_3_5 ( gen_tile\[5\].u_tile scan_down_out[3] ) ( gen_tile\[4\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - down_3_4 ( gen_tile\[4\].u_tile scan_down_out[3] ) ( gen_tile\[3\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - down_3_3 ( gen_tile\[3\].u_tile scan_down_out[3] ) ( gen_tile\[2\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - down_3_2 ( gen_tile\[2\].u_tile scan_down_out[3] ) ( gen_tile\[1\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - down_3_1 ( gen_tile\[1\].u_tile scan_down_out[3] ) ( gen_tile\[0\].u_tile scan_down_in[3] ) + USE SIGNAL ;
    - base_b_3_in ( gen_tile\[0\].u_tile scan_down_out[3] ) ( base_b_3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( base_b_3 QN ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( base_a_4_0 SI ) + USE SIGNAL ;
    - base_a_4_out ( base_a_4_0 QN ) ( scan_up_lockup_4 D ) + USE SIGNAL ;
    - scan_up_tail_4 ( scan_up_lockup_4 Q ) ( gen_tile\[0\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - up_4_0 ( gen_tile\[0\].u_tile scan_up_out[4] ) ( gen_tile\[1\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - up_4_1 ( gen_tile\[1\].u_tile scan_up_out[4] ) ( gen_tile\[2\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - up_4_2 ( gen_tile\[2\].u_tile scan_up_out[4] ) ( gen_tile\[3\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - up_4_3 ( gen_tile\[3\].u_tile scan_up_out[4] ) ( gen_tile\[4\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - up_4_4 ( gen_tile\[4\].u_tile scan_up_out[4] ) ( gen_tile\[5\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - up_4_5 ( gen_tile\[5\].u_tile scan_up_out[4] ) ( gen_tile\[6\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - up_4_6 ( gen_tile\[6\].u_tile scan_up_out[4] ) ( gen_tile\[7\].u_tile scan_up_in[4] ) + USE SIGNAL ;
    - turn_4 ( gen_tile\[7\].u_tile scan_up_out[4] ) ( gen_tile\[7\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - down_4_7 ( gen_tile\[7\].u_tile scan_down_out[4] ) ( gen_tile\[6\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - down_4_6 ( gen_tile\[6\].u_tile scan_down_out[4] ) ( gen_tile\[5\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - down_4_5 ( gen_tile\[5\].u_tile scan_down_out[4] ) ( gen_tile\[4\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - down_4_4 ( gen_tile\[4\].u_tile scan_down_out[4] ) ( gen_tile\[3\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - down_4_3 ( gen_tile\[3\].u_tile scan_down_out[4] ) ( gen_tile\[2\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - down_4_2 ( gen_tile\[2\].u_tile scan_down_out[4] ) ( gen_tile\[1\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - down_4_1 ( gen_tile\[1\].u_tile scan_down_out[4] ) ( gen_tile\[0\].u_tile scan_down_in[4] ) + USE SIGNAL ;
    - base_b_4_in ( gen_tile\[0\].u_tile scan_down_out[4] ) ( base_b_4 SI ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( base_b_4 QN ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( base_a_5_0 SI ) + USE SIGNAL ;
    - base_a_5_out ( base_a_5_0 QN ) ( scan_up_lockup_5 D ) + USE SIGNAL ;
    - scan_up_tail_5 ( scan_up_lockup_5 Q ) ( gen_tile\[0\].u_tile scan_up_in[5] ) + USE SIGNAL ;
    - up_5_0 ( gen_tile\[0\].u_tile scan_up_out[5] ) ( gen_tile\[1\].u_tile scan_up_in[5] ) + USE SIGNAL ;
    - up_5_1 ( gen_tile\[1\].u_tile scan_up_out[5] ) ( gen_tile\[2\].u_tile scan_up_in[5] ) + USE SIGNAL ;
    - up_5_2 ( gen_tile\[2\].u_tile scan_up_out[5] ) ( gen_tile\[3\].u_tile scan_up_in[5] ) + USE SIGNAL ;
    - up_5_3 ( gen_tile\[3\].u_tile scan_up_out[5] ) ( gen_tile\[5\].u_tile scan_up_in[5] ) + USE SIGNAL ;
    - up_5_5 ( gen_tile\[5\].u_tile scan_up_out[5] ) ( gen_tile\[6\].u_tile scan_up_in[5] ) + USE SIGNAL ;
    - up_5_6 ( gen_tile\[6\].u_tile scan_up_out[5] ) ( gen_tile\[7\].u_tile scan_up_in[5] ) + USE SIGNAL ;
    - turn_5 ( gen_tile\[7\].u_tile scan_up_out[5] ) ( gen_tile\[7\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - down_5_7 ( gen_tile\[7\].u_tile scan_down_out[5] ) ( gen_tile\[6\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - down_5_6 ( gen_tile\[6\].u_tile scan_down_out[5] ) ( gen_tile\[5\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - down_5_5 ( gen_tile\[5\].u_tile scan_down_out[5] ) ( gen_tile\[4\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - down_5_4 ( gen_tile\[4\].u_tile scan_down_out[5] ) ( gen_tile\[3\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - down_5_3 ( gen_tile\[3\].u_tile scan_down_out[5] ) ( gen_tile\[2\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - down_5_2 ( gen_tile\[2\].u_tile scan_down_out[5] ) ( gen_tile\[1\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - down_5_1 ( gen_tile\[1\].u_tile scan_down_out[5] ) ( gen_tile\[0\].u_tile scan_down_in[5] ) + USE SIGNAL ;
    - base_b_5_in ( gen_tile\[0\].u_tile scan_down_out[5] ) ( base_b_5 SI ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( base_b_5 QN ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( base_a_6_0 SI ) + USE SIGNAL ;
    - base_a_6_out ( base_a_6_0 QN ) ( scan_up_lockup_6 D ) + USE SIGNAL ;
    - scan_up_tail_6 ( scan_up_lockup_6 Q ) ( gen_tile\[0\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - up_6_0 ( gen_tile\[0\].u_tile scan_up_out[6] ) ( gen_tile\[1\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - up_6_1 ( gen_tile\[1\].u_tile scan_up_out[6] ) ( gen_tile\[2\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - up_6_2 ( gen_tile\[2\].u_tile scan_up_out[6] ) ( gen_tile\[3\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - up_6_3 ( gen_tile\[3\].u_tile scan_up_out[6] ) ( gen_tile\[4\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - up_6_4 ( gen_tile\[4\].u_tile scan_up_out[6] ) ( gen_tile\[5\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - up_6_5 ( gen_tile\[5\].u_tile scan_up_out[6] ) ( gen_tile\[6\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - up_6_6 ( gen_tile\[6\].u_tile scan_up_out[6] ) ( gen_tile\[7\].u_tile scan_up_in[6] ) + USE SIGNAL ;
    - turn_6 ( gen_tile\[7\].u_tile scan_up_out[6] ) ( gen_tile\[7\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - down_6_7 ( gen_tile\[7\].u_tile scan_down_out[6] ) ( gen_tile\[6\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - down_6_6 ( gen_tile\[6\].u_tile scan_down_out[6] ) ( gen_tile\[5\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - down_6_5 ( gen_tile\[5\].u_tile scan_down_out[6] ) ( gen_tile\[4\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - down_6_4 ( gen_tile\[4\].u_tile scan_down_out[6] ) ( gen_tile\[3\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - down_6_3 ( gen_tile\[3\].u_tile scan_down_out[6] ) ( gen_tile\[2\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - down_6_2 ( gen_tile\[2\].u_tile scan_down_out[6] ) ( gen_tile\[1\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - down_6_1 ( gen_tile\[1\].u_tile scan_down_out[6] ) ( gen_tile\[0\].u_tile scan_down_in[6] ) + USE SIGNAL ;
    - base_b_6_in ( gen_tile\[0\].u_tile scan_down_out[6] ) ( u_base.u_reset_sync.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_base.u_reset_sync.stage1$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( base_a_7_0 SI ) + USE SIGNAL ;
    - base_a_7_out ( base_a_7_0 QN ) ( scan_up_lockup_7 D ) + USE SIGNAL ;
    - scan_up_tail_7 ( scan_up_lockup_7 Q ) ( gen_tile\[0\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - up_7_0 ( gen_tile\[0\].u_tile scan_up_out[7] ) ( gen_tile\[1\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - up_7_1 ( gen_tile\[1\].u_tile scan_up_out[7] ) ( gen_tile\[2\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - up_7_2 ( gen_tile\[2\].u_tile scan_up_out[7] ) ( gen_tile\[3\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - up_7_3 ( gen_tile\[3\].u_tile scan_up_out[7] ) ( gen_tile\[4\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - up_7_4 ( gen_tile\[4\].u_tile scan_up_out[7] ) ( gen_tile\[5\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - up_7_5 ( gen_tile\[5\].u_tile scan_up_out[7] ) ( gen_tile\[6\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - up_7_6 ( gen_tile\[6\].u_tile scan_up_out[7] ) ( gen_tile\[7\].u_tile scan_up_in[7] ) + USE SIGNAL ;
    - turn_7 ( gen_tile\[7\].u_tile scan_up_out[7] ) ( gen_tile\[7\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - down_7_7 ( gen_tile\[7\].u_tile scan_down_out[7] ) ( gen_tile\[6\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - down_7_6 ( gen_tile\[6\].u_tile scan_down_out[7] ) ( gen_tile\[5\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - down_7_5 ( gen_tile\[5\].u_tile scan_down_out[7] ) ( gen_tile\[4\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - down_7_4 ( gen_tile\[4\].u_tile scan_down_out[7] ) ( gen_tile\[3\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - down_7_3 ( gen_tile\[3\].u_tile scan_down_out[7] ) ( gen_tile\[2\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - down_7_2 ( gen_tile\[2\].u_tile scan_down_out[7] ) ( gen_tile\[1\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - down_7_1 ( gen_tile\[1\].u_tile scan_down_out[7] ) ( gen_tile\[0\].u_tile scan_down_in[7] ) + USE SIGNAL ;
    - base_b_7_in ( gen_tile\[0\].u_tile scan_down_out[7] ) ( base_b_7 SI ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( base_b_7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
