VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 6 ;
    - u_align.word1_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 5000 0 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - input1 BUFx3_ASAP7_75t_SL + PLACED ( 7000 0 ) N ;
END COMPONENTS
END DESIGN
