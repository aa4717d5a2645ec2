VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN icu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 74520 37260 ) ;
COMPONENTS 23 ;
    - up_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - down_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - lockup_0 DLLx1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - up_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1080 ) N ;
    - down_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;
    - lockup_1 DLLx1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
    - up_flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - u_sync_2.stage1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
    - lockup_2 DLLx1_ASAP7_75t_R + PLACED ( 8000 540 ) N ;
    - up_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 11000 1080 ) N ;
    - down_flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 11000 2160 ) N ;
    - up_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - down_flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - lockup_4 DLLx1_ASAP7_75t_R + PLACED ( 14000 540 ) N ;
    - up_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 17000 1080 ) N ;
    - down_flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 17000 2160 ) N ;
    - lockup_5 DLLx1_ASAP7_75t_R + PLACED ( 17000 540 ) N ;
    - up_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) N ;
    - down_flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - lockup_6 DLLx1_ASAP7_75t_R + PLACED ( 20000 540 ) N ;
    - up_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 23000 1080 ) N ;
    - down_flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 23000 2160 ) N ;
    - lockup_7 DLLx1_ASAP7_75t_R + PLACED ( 23000 540 ) N ;
END COMPONENTS
PINS 32 ;
    - scan_up_in[0] + NET scan_up_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[0] + NET scan_up_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[0] + NET scan_down_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[0] + NET scan_down_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_up_in[1] + NET scan_up_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[1] + NET scan_up_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[1] + NET scan_down_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[1] + NET scan_down_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_up_in[2] + NET scan_up_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[2] + NET scan_up_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[2] + NET scan_down_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[2] + NET scan_down_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_up_in[3] + NET scan_up_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[3] + NET scan_up_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[3] + NET scan_down_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[3] + NET scan_down_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_up_in[4] + NET scan_up_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[4] + NET scan_up_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[4] + NET scan_down_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[4] + NET scan_down_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_up_in[5] + NET scan_up_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[5] + NET scan_up_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[5] + NET scan_down_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[5] + NET scan_down_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_up_in[6] + NET scan_up_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[6] + NET scan_up_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[6] + NET scan_down_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[6] + NET scan_down_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_up_in[7] + NET scan_up_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_up_out[7] + NET scan_up_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_down_in[7] + NET scan_down_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_down_out[7] + NET scan_down_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 39 ;
    - scan_up_in[0] ( PIN scan_up_in[0] ) ( up_flop_0 SI ) + USE SIGNAL ;
    - up_0_q ( up_flop_0 QN ) ( lockup_0 D ) + USE SIGNAL ;
    - scan_up_out[0] ( PIN scan_up_out[0] ) ( lockup_0 Q ) + USE SIGNAL ;
    - scan_down_in[0] ( PIN scan_down_in[0] ) ( down_flop_0 SI ) + USE SIGNAL ;
    - scan_down_out[0] ( PIN scan_down_out[0] ) ( down_flop_0 QN ) + USE SIGNAL ;
    - scan_up_in[1] ( PIN scan_up_in[1] ) ( up_flop_1 SI ) + USE SIGNAL ;
    - up_1_q ( up_flop_1 QN ) ( lockup_1 D ) + USE SIGNAL ;
    - scan_up_out[1] ( PIN scan_up_out[1] ) ( lockup_1 Q ) + USE SIGNAL ;
    - scan_down_in[1] ( PIN scan_down_in[1] ) ( down_flop_1 SI ) + USE SIGNAL ;
    - scan_down_out[1] ( PIN scan_down_out[1] ) ( down_flop_1 QN ) + USE SIGNAL ;
    - scan_up_in[2] ( PIN scan_up_in[2] ) ( up_flop_2 SI ) + USE SIGNAL ;
    - up_2_q ( up_flop_2 QN ) ( lockup_2 D ) + USE SIGNAL ;
    - scan_up_out[2] ( PIN scan_up_out[2] ) ( lockup_2 Q ) + USE SIGNAL ;
    - scan_down_in[2] ( PIN scan_down_in[2] ) ( u_sync_2.stage1$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_down_out[2] ( PIN scan_down_out[2] ) ( u_sync_2.stage1$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_up_in[3] ( PIN scan_up_in[3] ) ( up_flop_3 SI ) + USE SIGNAL ;
    - scan_up_out[3] ( PIN scan_up_out[3] ) ( up_flop_3 QN ) + USE SIGNAL ;
    - scan_down_in[3] ( PIN scan_down_in[3] ) ( down_flop_3 SI ) + USE SIGNAL ;
    - scan_down_out[3] ( PIN scan_down_out[3] ) ( down_flop_3 QN ) + USE SIGNAL ;
    - scan_up_in[4] ( PIN scan_up_in[4] ) ( up_flop_4 SI ) + USE SIGNAL ;
    - up_4_q ( up_flop_4 QN ) ( lockup_4 D ) + USE SIGNAL ;
    - scan_up_out[4] ( PIN scan_up_out[4] ) ( lockup_4 Q ) + USE SIGNAL ;
    - scan_down_in[4] ( PIN scan_down_in[4] ) ( down_flop_4 SI ) + USE SIGNAL ;
    - scan_down_out[4] ( PIN scan_down_out[4] ) ( down_flop_4 QN ) + USE SIGNAL ;
    - scan_up_in[5] ( PIN scan_up_in[5] ) ( up_flop_5 SI ) + USE SIGNAL ;
    - up_5_q ( up_flop_5 QN ) ( lockup_5 D ) + USE SIGNAL ;
    - scan_up_out[5] ( PIN scan_up_out[5] ) ( lockup_5 Q ) + USE SIGNAL ;
    - scan_down_in[5] ( PIN scan_down_in[5] ) ( down_flop_5 SI ) + USE SIGNAL ;
    - scan_down_out[5] ( PIN scan_down_out[5] ) ( down_flop_5 QN ) + USE SIGNAL ;
    - scan_up_in[6] ( PIN scan_up_in[6] ) ( up_flop_6 SI ) + USE SIGNAL ;
    - up_6_q ( up_flop_6 QN ) ( lockup_6 D ) + USE SIGNAL ;
    - scan_up_out[6] ( PIN scan_up_out[6] ) ( lockup_6 Q ) + USE SIGNAL ;
    - scan_down_in[6] ( PIN scan_down_in[6] ) ( down_flop_6 SI ) + USE SIGNAL ;
    - scan_down_out[6] ( PIN scan_down_out[6] ) ( down_flop_6 QN ) + USE SIGNAL ;
    - scan_up_in[7] ( PIN scan_up_in[7] ) ( up_flop_7 SI ) + USE SIGNAL ;
    - up_7_q ( up_flop_7 QN ) ( lockup_7 D ) + USE SIGNAL ;
    - scan_up_out[7] ( PIN scan_up_out[7] ) ( lockup_7 Q ) + USE SIGNAL ;
    - scan_down_in[7] ( PIN scan_down_in[7] ) ( down_flop_7 SI ) + USE SIGNAL ;
    - scan_down_out[7] ( PIN scan_down_out[7] ) ( down_flop_7 QN ) + USE SIGNAL ;
END NETS
END DESIGN
