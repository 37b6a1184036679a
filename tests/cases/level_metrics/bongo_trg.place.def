VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bongo_trg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 81000 13500 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 810 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 1080 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1350 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1620 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1890 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 2160 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2430 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2700 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2970 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 3240 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3510 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3780 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 4050 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4320 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4590 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4860 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 5130 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5400 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5670 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5940 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 6210 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6480 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6750 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 7020 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7290 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7560 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7830 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 8100 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8370 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8640 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8910 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 9180 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9450 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9720 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9990 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 10260 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10530 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10800 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 11070 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11340 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11610 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11880 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 12150 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12420 FS DO 1500 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 0 12690 N DO 1500 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 0 12960 FS DO 1500 BY 1 STEP 54 0 ;
COMPONENTS 240 ;
    - u_lane0 trg_lane + FIXED ( 0 540 ) N ;
    - u_lane1 trg_lane + FIXED ( 10800 540 ) N ;
    - u_lane2 trg_lane + FIXED ( 21600 540 ) N ;
    - u_lane3 trg_lane + FIXED ( 48600 540 ) N ;
    - u_lane4 trg_lane + FIXED ( 59400 540 ) N ;
    - u_lane5 trg_lane + FIXED ( 70200 540 ) N ;
    - u_bank0.u_macro small_bank + FIXED ( 32454 1080 ) FN ;
    - u_bank1.u_macro small_bank + FIXED ( 35154 1080 ) N ;
    - u_bank2.u_macro small_bank + FIXED ( 32454 7020 ) FN ;
    - u_bank3.u_macro small_bank + FIXED ( 35154 7020 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 32400 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 32400 540 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 32400 810 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 32400 1080 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 32400 1350 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 32400 1620 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_R + FIXED ( 32400 1890 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + FIXED ( 32400 2160 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + FIXED ( 32400 2430 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + FIXED ( 32400 2700 ) FS ;
    - TAP_10 TAPCELL_ASAP7_75t_R + FIXED ( 32400 2970 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_R + FIXED ( 32400 3240 ) FS ;
    - TAP_12 TAPCELL_ASAP7_75t_R + FIXED ( 32400 3510 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_R + FIXED ( 32400 3780 ) FS ;
    - TAP_14 TAPCELL_ASAP7_75t_R + FIXED ( 32400 4050 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_R + FIXED ( 32400 4320 ) FS ;
    - TAP_16 TAPCELL_ASAP7_75t_R + FIXED ( 32400 4590 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_R + FIXED ( 32400 4860 ) FS ;
    - TAP_18 TAPCELL_ASAP7_75t_R + FIXED ( 32400 5130 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_R + FIXED ( 32400 5400 ) FS ;
    - TAP_20 TAPCELL_ASAP7_75t_R + FIXED ( 32400 5670 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_R + FIXED ( 32400 5940 ) FS ;
    - TAP_22 TAPCELL_ASAP7_75t_R + FIXED ( 32400 6210 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_R + FIXED ( 32400 6480 ) FS ;
    - TAP_24 TAPCELL_ASAP7_75t_R + FIXED ( 32400 6750 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_R + FIXED ( 32400 7020 ) FS ;
    - TAP_26 TAPCELL_ASAP7_75t_R + FIXED ( 32400 7290 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_R + FIXED ( 32400 7560 ) FS ;
    - TAP_28 TAPCELL_ASAP7_75t_R + FIXED ( 32400 7830 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_R + FIXED ( 32400 8100 ) FS ;
    - TAP_30 TAPCELL_ASAP7_75t_R + FIXED ( 32400 8370 ) N ;
    - TAP_31 TAPCELL_ASAP7_75t_R + FIXED ( 32400 8640 ) FS ;
    - TAP_32 TAPCELL_ASAP7_75t_R + FIXED ( 32400 8910 ) N ;
    - TAP_33 TAPCELL_ASAP7_75t_R + FIXED ( 32400 9180 ) FS ;
    - TAP_34 TAPCELL_ASAP7_75t_R + FIXED ( 32400 9450 ) N ;
    - TAP_35 TAPCELL_ASAP7_75t_R + FIXED ( 32400 9720 ) FS ;
    - TAP_36 TAPCELL_ASAP7_75t_R + FIXED ( 32400 9990 ) N ;
    - TAP_37 TAPCELL_ASAP7_75t_R + FIXED ( 32400 10260 ) FS ;
    - TAP_38 TAPCELL_ASAP7_75t_R + FIXED ( 32400 10530 ) N ;
    - TAP_39 TAPCELL_ASAP7_75t_R + FIXED ( 32400 10800 ) FS ;
    - TAP_40 TAPCELL_ASAP7_75t_R + FIXED ( 32400 11070 ) N ;
    - TAP_41 TAPCELL_ASAP7_75t_R + FIXED ( 32400 11340 ) FS ;
    - TAP_42 TAPCELL_ASAP7_75t_R + FIXED ( 32400 11610 ) N ;
    - TAP_43 TAPCELL_ASAP7_75t_R + FIXED ( 32400 11880 ) FS ;
    - TAP_44 TAPCELL_ASAP7_75t_R + FIXED ( 32400 12150 ) N ;
    - TAP_45 TAPCELL_ASAP7_75t_R + FIXED ( 32400 12420 ) FS ;
    - TAP_46 TAPCELL_ASAP7_75t_R + FIXED ( 32400 12690 ) N ;
    - TAP_47 TAPCELL_ASAP7_75t_R + FIXED ( 32400 12960 ) FS ;
    - u_crc.hop_q\[0\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 270 ) N ;
    - u_crc.hop_q\[1\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 270 ) N ;
    - u_crc.hop_q\[2\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 270 ) N ;
    - u_crc.hop_q\[3\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 270 ) N ;
    - u_crc.hop_q\[4\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 270 ) N ;
    - u_crc.hop_q\[5\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 270 ) N ;
    - u_crc.hop_q\[6\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 540 ) FS ;
    - u_crc.hop_q\[7\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 540 ) FS ;
    - u_crc.hop_q\[8\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 540 ) FS ;
    - u_crc.hop_q\[9\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 540 ) FS ;
    - u_crc.hop_q\[10\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 540 ) FS ;
    - u_crc.hop_q\[11\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 540 ) FS ;
    - u_crc.hop_q\[12\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 810 ) N ;
    - u_crc.hop_q\[13\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 810 ) N ;
    - u_crc.hop_q\[14\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 810 ) N ;
    - u_crc.hop_q\[15\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 810 ) N ;
    - u_crc.hop_q\[16\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 810 ) N ;
    - u_crc.hop_q\[17\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 810 ) N ;
    - u_crc.hop_q\[18\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 1080 ) FS ;
    - u_crc.hop_q\[19\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 1080 ) FS ;
    - u_crc.hop_q\[20\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 1080 ) FS ;
    - u_crc.hop_q\[21\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 1080 ) FS ;
    - u_crc.hop_q\[22\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 1080 ) FS ;
    - u_crc.hop_q\[23\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 1080 ) FS ;
    - u_crc.hop_q\[24\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 1350 ) N ;
    - u_crc.hop_q\[25\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 1350 ) N ;
    - u_crc.hop_q\[26\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 1350 ) N ;
    - u_crc.hop_q\[27\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 1350 ) N ;
    - u_crc.hop_q\[28\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 1350 ) N ;
    - u_crc.hop_q\[29\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 1350 ) N ;
    - u_crc.hop_q\[30\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 1620 ) FS ;
    - u_crc.hop_q\[31\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 1620 ) FS ;
    - u_crc.hop_q\[32\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 1620 ) FS ;
    - u_crc.hop_q\[33\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 1620 ) FS ;
    - u_crc.hop_q\[34\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 1620 ) FS ;
    - u_crc.hop_q\[35\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 1620 ) FS ;
    - u_crc.hop_q\[36\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 1890 ) N ;
    - u_crc.hop_q\[37\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 1890 ) N ;
    - u_crc.hop_q\[38\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 1890 ) N ;
    - u_crc.hop_q\[39\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 1890 ) N ;
    - u_crc.hop_q\[40\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 1890 ) N ;
    - u_crc.hop_q\[41\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 1890 ) N ;
    - u_crc.hop_q\[42\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 2160 ) FS ;
    - u_crc.hop_q\[43\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 2160 ) FS ;
    - u_crc.hop_q\[44\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 2160 ) FS ;
    - u_crc.hop_q\[45\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 2160 ) FS ;
    - u_crc.hop_q\[46\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 2160 ) FS ;
    - u_crc.hop_q\[47\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 2160 ) FS ;
    - u_crc.hop_q\[48\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 2430 ) N ;
    - u_crc.hop_q\[49\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 2430 ) N ;
    - u_crc.hop_q\[50\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 2430 ) N ;
    - u_crc.hop_q\[51\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 2430 ) N ;
    - u_crc.hop_q\[52\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 2430 ) N ;
    - u_crc.hop_q\[53\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 2430 ) N ;
    - u_crc.hop_q\[54\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 2700 ) FS ;
    - u_crc.hop_q\[55\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 2700 ) FS ;
    - u_crc.hop_q\[56\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 2700 ) FS ;
    - u_crc.hop_q\[57\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 2700 ) FS ;
    - u_crc.hop_q\[58\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 2700 ) FS ;
    - u_crc.hop_q\[59\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 2700 ) FS ;
    - u_crc.hop_q\[60\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 2970 ) N ;
    - u_crc.hop_q\[61\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 2970 ) N ;
    - u_crc.hop_q\[62\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 2970 ) N ;
    - u_crc.hop_q\[63\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 2970 ) N ;
    - u_crc.hop_q\[64\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 2970 ) N ;
    - u_crc.hop_q\[65\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 2970 ) N ;
    - u_crc.hop_q\[66\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 3240 ) FS ;
    - u_crc.hop_q\[67\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 3240 ) FS ;
    - u_crc.hop_q\[68\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 3240 ) FS ;
    - u_crc.hop_q\[69\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 3240 ) FS ;
    - u_crc.hop_q\[70\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 3240 ) FS ;
    - u_crc.hop_q\[71\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 3240 ) FS ;
    - u_crc.hop_q\[72\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 3510 ) N ;
    - u_crc.hop_q\[73\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 3510 ) N ;
    - u_crc.hop_q\[74\] SDFHx4_ASAP7_75t_R + PLACED ( 40230 3510 ) N ;
    - u_crc.hop_q\[75\] SDFHx4_ASAP7_75t_R + PLACED ( 41904 3510 ) N ;
    - u_crc.hop_q\[76\] SDFHx4_ASAP7_75t_R + PLACED ( 43578 3510 ) N ;
    - u_crc.hop_q\[77\] SDFHx4_ASAP7_75t_R + PLACED ( 45252 3510 ) N ;
    - u_crc.hop_q\[78\] SDFHx4_ASAP7_75t_R + PLACED ( 36882 3780 ) FS ;
    - u_crc.hop_q\[79\] SDFHx4_ASAP7_75t_R + PLACED ( 38556 3780 ) FS ;
    - u_seq.state_q\[0\] SDFHx4_ASAP7_75t_SL + PLACED ( 40230 3780 ) FS ;
    - u_seq.state_q\[1\] SDFHx4_ASAP7_75t_SL + PLACED ( 41904 3780 ) FS ;
    - u_seq.state_q\[2\] SDFHx4_ASAP7_75t_SL + PLACED ( 43578 3780 ) FS ;
    - u_seq.state_q\[3\] SDFHx4_ASAP7_75t_SL + PLACED ( 45252 3780 ) FS ;
    - u_seq.state_q\[4\] SDFHx4_ASAP7_75t_SL + PLACED ( 36882 4050 ) N ;
    - u_seq.state_q\[5\] SDFHx4_ASAP7_75t_SL + PLACED ( 38556 4050 ) N ;
    - u_seq.state_q\[6\] SDFHx4_ASAP7_75t_SL + PLACED ( 40230 4050 ) N ;
    - u_seq.state_q\[7\] SDFHx4_ASAP7_75t_SL + PLACED ( 41904 4050 ) N ;
    - u_seq.state_q\[8\] SDFHx4_ASAP7_75t_SL + PLACED ( 43578 4050 ) N ;
    - u_seq.state_q\[9\] SDFHx4_ASAP7_75t_SL + PLACED ( 45252 4050 ) N ;
    - u_seq.state_q\[10\] SDFHx4_ASAP7_75t_SL + PLACED ( 36882 4320 ) FS ;
    - u_seq.state_q\[11\] SDFHx4_ASAP7_75t_SL + PLACED ( 38556 4320 ) FS ;
    - u_seq.state_q\[12\] SDFHx4_ASAP7_75t_SL + PLACED ( 40230 4320 ) FS ;
    - u_seq.state_q\[13\] SDFHx4_ASAP7_75t_SL + PLACED ( 41904 4320 ) FS ;
    - u_seq.state_q\[14\] SDFHx4_ASAP7_75t_SL + PLACED ( 43578 4320 ) FS ;
    - u_seq.state_q\[15\] SDFHx4_ASAP7_75t_SL + PLACED ( 45252 4320 ) FS ;
    - u_seq.state_q\[16\] SDFHx4_ASAP7_75t_SL + PLACED ( 36882 4590 ) N ;
    - u_seq.state_q\[17\] SDFHx4_ASAP7_75t_SL + PLACED ( 38556 4590 ) N ;
    - u_seq.state_q\[18\] SDFHx4_ASAP7_75t_SL + PLACED ( 40230 4590 ) N ;
    - u_seq.state_q\[19\] SDFHx4_ASAP7_75t_SL + PLACED ( 41904 4590 ) N ;
    - u_seq.state_q\[20\] SDFHx4_ASAP7_75t_SL + PLACED ( 43578 4590 ) N ;
    - u_seq.state_q\[21\] SDFHx4_ASAP7_75t_SL + PLACED ( 45252 4590 ) N ;
    - u_seq.state_q\[22\] SDFHx4_ASAP7_75t_SL + PLACED ( 36882 4860 ) FS ;
    - u_seq.state_q\[23\] SDFHx4_ASAP7_75t_SL + PLACED ( 38556 4860 ) FS ;
    - u_seq.state_q\[24\] SDFHx4_ASAP7_75t_SL + PLACED ( 40230 4860 ) FS ;
    - u_seq.state_q\[25\] SDFHx4_ASAP7_75t_SL + PLACED ( 41904 4860 ) FS ;
    - u_seq.state_q\[26\] SDFHx4_ASAP7_75t_SL + PLACED ( 43578 4860 ) FS ;
    - u_seq.state_q\[27\] SDFHx4_ASAP7_75t_SL + PLACED ( 45252 4860 ) FS ;
    - u_seq.state_q\[28\] SDFHx4_ASAP7_75t_SL + PLACED ( 36882 5130 ) N ;
    - u_seq.state_q\[29\] SDFHx4_ASAP7_75t_SL + PLACED ( 38556 5130 ) N ;
    - u_seq.state_q\[30\] SDFHx4_ASAP7_75t_SL + PLACED ( 40230 5130 ) N ;
    - u_seq.state_q\[31\] SDFHx4_ASAP7_75t_SL + PLACED ( 41904 5130 ) N ;
    - u_seq.state_q\[32\] SDFHx4_ASAP7_75t_SL + PLACED ( 43578 5130 ) N ;
    - u_seq.state_q\[33\] SDFHx4_ASAP7_75t_SL + PLACED ( 45252 5130 ) N ;
    - u_seq.state_q\[34\] SDFHx4_ASAP7_75t_SL + PLACED ( 36882 5400 ) FS ;
    - u_seq.state_q\[35\] SDFHx4_ASAP7_75t_SL + PLACED ( 38556 5400 ) FS ;
    - u_seq.state_q\[36\] SDFHx4_ASAP7_75t_SL + PLACED ( 40230 5400 ) FS ;
    - u_seq.state_q\[37\] SDFHx4_ASAP7_75t_SL + PLACED ( 41904 5400 ) FS ;
    - u_seq.state_q\[38\] SDFHx4_ASAP7_75t_SL + PLACED ( 43578 5400 ) FS ;
    - u_seq.state_q\[39\] SDFHx4_ASAP7_75t_SL + PLACED ( 45252 5400 ) FS ;
    - u_match.u_gate0.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 5670 ) N ;
    - u_match.u_gate1.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 5670 ) N ;
    - u_match.u_gate2.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 5670 ) N ;
    - u_match.u_gate3.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 5670 ) N ;
    - u_match.u_gate4.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 5940 ) FS ;
    - u_match.u_gate5.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 5940 ) FS ;
    - u_match.u_gate6.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 5940 ) FS ;
    - u_match.u_gate7.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 5940 ) FS ;
    - u_match.u_gate8.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 6210 ) N ;
    - u_match.u_gate9.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 6210 ) N ;
    - u_match.u_gate10.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 6210 ) N ;
    - u_match.u_gate11.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 6210 ) N ;
    - u_match.u_gate12.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 6480 ) FS ;
    - u_match.u_gate13.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 6480 ) FS ;
    - u_match.u_gate14.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 6480 ) FS ;
    - u_match.u_gate15.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 6480 ) FS ;
    - u_match.u_gate16.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 6750 ) N ;
    - u_match.u_gate17.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 6750 ) N ;
    - u_match.u_gate18.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 6750 ) N ;
    - u_match.u_gate19.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 6750 ) N ;
    - u_match.u_gate20.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 7020 ) FS ;
    - u_match.u_gate21.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 7020 ) FS ;
    - u_match.u_gate22.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 7020 ) FS ;
    - u_match.u_gate23.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 7020 ) FS ;
    - u_match.u_gate24.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 7290 ) N ;
    - u_match.u_gate25.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 7290 ) N ;
    - u_match.u_gate26.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 7290 ) N ;
    - u_match.u_gate27.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 7290 ) N ;
    - u_match.u_gate28.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 7560 ) FS ;
    - u_match.u_gate29.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 7560 ) FS ;
    - u_match.u_gate30.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 7560 ) FS ;
    - u_match.u_gate31.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 7560 ) FS ;
    - u_match.u_gate32.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 7830 ) N ;
    - u_match.u_gate33.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 7830 ) N ;
    - u_match.u_gate34.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 7830 ) N ;
    - u_match.u_gate35.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 7830 ) N ;
    - u_match.u_gate36.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 8100 ) FS ;
    - u_match.u_gate37.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 8100 ) FS ;
    - u_match.u_gate38.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 8100 ) FS ;
    - u_match.u_gate39.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 8100 ) FS ;
    - u_match.u_gate40.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 8370 ) N ;
    - u_match.u_gate41.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 8370 ) N ;
    - u_match.u_gate42.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 8370 ) N ;
    - u_match.u_gate43.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 8370 ) N ;
    - u_match.u_gate44.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 8640 ) FS ;
    - u_match.u_gate45.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 8640 ) FS ;
    - u_match.u_gate46.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 8640 ) FS ;
    - u_match.u_gate47.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 8640 ) FS ;
    - u_match.u_gate48.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 8910 ) N ;
    - u_match.u_gate49.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 8910 ) N ;
    - u_match.u_gate50.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 8910 ) N ;
    - u_match.u_gate51.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 8910 ) N ;
    - u_match.u_gate52.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 9180 ) FS ;
    - u_match.u_gate53.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 9180 ) FS ;
    - u_match.u_gate54.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 9180 ) FS ;
    - u_match.u_gate55.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 9180 ) FS ;
    - u_match.u_gate56.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 36882 9450 ) N ;
    - u_match.u_gate57.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 39474 9450 ) N ;
    - u_match.u_gate58.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 42066 9450 ) N ;
    - u_match.u_gate59.u_icg ICGx8DC_ASAP7_75t_R + PLACED ( 44658 9450 ) N ;
    - tie_high0 TIEHIx1_ASAP7_75t_R + PLACED ( 38502 9720 ) FS ;
    - tie_high1 TIEHIx1_ASAP7_75t_R + PLACED ( 38718 9720 ) FS ;
END COMPONENTS
END DESIGN
