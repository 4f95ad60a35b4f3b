VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 8640 4320 ) ;
COMPONENTS 6 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_inv INVx1_ASAP7_75t_SL + PLACED ( 1080 0 ) N ;
    - u_buf BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
    - u_fill FILLER_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
END COMPONENTS
END DESIGN
