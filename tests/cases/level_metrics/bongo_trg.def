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
COMPONENTS 550 ;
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
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 47250 9450 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 47520 9450 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 47790 9450 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 48060 9450 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 36882 9720 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 37152 9720 ) FS ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 37422 9720 ) FS ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 37692 9720 ) FS ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 37962 9720 ) FS ;
    - hold9 BUFx2_ASAP7_75t_R + PLACED ( 38232 9720 ) FS ;
    - tie_high0 TIEHIx1_ASAP7_75t_R + PLACED ( 38502 9720 ) FS ;
    - tie_high1 TIEHIx1_ASAP7_75t_R + PLACED ( 38718 9720 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 38934 9720 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 39042 9720 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 39150 9720 ) FS ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 39258 9720 ) FS ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 39366 9720 ) FS ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 39474 9720 ) FS ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 39582 9720 ) FS ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 39690 9720 ) FS ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 39798 9720 ) FS ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 39906 9720 ) FS ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 40014 9720 ) FS ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 40122 9720 ) FS ;
    - FILLER_12 FILLER_ASAP7_75t_SL + PLACED ( 40230 9720 ) FS ;
    - FILLER_13 FILLER_ASAP7_75t_SL + PLACED ( 40338 9720 ) FS ;
    - FILLER_14 FILLER_ASAP7_75t_SL + PLACED ( 40446 9720 ) FS ;
    - FILLER_15 FILLER_ASAP7_75t_SL + PLACED ( 40554 9720 ) FS ;
    - FILLER_16 FILLER_ASAP7_75t_SL + PLACED ( 40662 9720 ) FS ;
    - FILLER_17 FILLER_ASAP7_75t_SL + PLACED ( 40770 9720 ) FS ;
    - FILLER_18 FILLER_ASAP7_75t_SL + PLACED ( 40878 9720 ) FS ;
    - FILLER_19 FILLER_ASAP7_75t_SL + PLACED ( 40986 9720 ) FS ;
    - FILLER_20 FILLER_ASAP7_75t_SL + PLACED ( 41094 9720 ) FS ;
    - FILLER_21 FILLER_ASAP7_75t_SL + PLACED ( 41202 9720 ) FS ;
    - FILLER_22 FILLER_ASAP7_75t_SL + PLACED ( 41310 9720 ) FS ;
    - FILLER_23 FILLER_ASAP7_75t_SL + PLACED ( 41418 9720 ) FS ;
    - FILLER_24 FILLER_ASAP7_75t_SL + PLACED ( 41526 9720 ) FS ;
    - FILLER_25 FILLER_ASAP7_75t_SL + PLACED ( 41634 9720 ) FS ;
    - FILLER_26 FILLER_ASAP7_75t_SL + PLACED ( 41742 9720 ) FS ;
    - FILLER_27 FILLER_ASAP7_75t_SL + PLACED ( 41850 9720 ) FS ;
    - FILLER_28 FILLER_ASAP7_75t_SL + PLACED ( 41958 9720 ) FS ;
    - FILLER_29 FILLER_ASAP7_75t_SL + PLACED ( 42066 9720 ) FS ;
    - FILLER_30 FILLER_ASAP7_75t_SL + PLACED ( 42174 9720 ) FS ;
    - FILLER_31 FILLER_ASAP7_75t_SL + PLACED ( 42282 9720 ) FS ;
    - FILLER_32 FILLER_ASAP7_75t_SL + PLACED ( 42390 9720 ) FS ;
    - FILLER_33 FILLER_ASAP7_75t_SL + PLACED ( 42498 9720 ) FS ;
    - FILLER_34 FILLER_ASAP7_75t_SL + PLACED ( 42606 9720 ) FS ;
    - FILLER_35 FILLER_ASAP7_75t_SL + PLACED ( 42714 9720 ) FS ;
    - FILLER_36 FILLER_ASAP7_75t_SL + PLACED ( 42822 9720 ) FS ;
    - FILLER_37 FILLER_ASAP7_75t_SL + PLACED ( 42930 9720 ) FS ;
    - FILLER_38 FILLER_ASAP7_75t_SL + PLACED ( 43038 9720 ) FS ;
    - FILLER_39 FILLER_ASAP7_75t_SL + PLACED ( 43146 9720 ) FS ;
    - FILLER_40 FILLER_ASAP7_75t_SL + PLACED ( 43254 9720 ) FS ;
    - FILLER_41 FILLER_ASAP7_75t_SL + PLACED ( 43362 9720 ) FS ;
    - FILLER_42 FILLER_ASAP7_75t_SL + PLACED ( 43470 9720 ) FS ;
    - FILLER_43 FILLER_ASAP7_75t_SL + PLACED ( 43578 9720 ) FS ;
    - FILLER_44 FILLER_ASAP7_75t_SL + PLACED ( 43686 9720 ) FS ;
    - FILLER_45 FILLER_ASAP7_75t_SL + PLACED ( 43794 9720 ) FS ;
    - FILLER_46 FILLER_ASAP7_75t_SL + PLACED ( 43902 9720 ) FS ;
    - FILLER_47 FILLER_ASAP7_75t_SL + PLACED ( 44010 9720 ) FS ;
    - FILLER_48 FILLER_ASAP7_75t_SL + PLACED ( 44118 9720 ) FS ;
    - FILLER_49 FILLER_ASAP7_75t_SL + PLACED ( 44226 9720 ) FS ;
    - FILLER_50 FILLER_ASAP7_75t_SL + PLACED ( 44334 9720 ) FS ;
    - FILLER_51 FILLER_ASAP7_75t_SL + PLACED ( 44442 9720 ) FS ;
    - FILLER_52 FILLER_ASAP7_75t_SL + PLACED ( 44550 9720 ) FS ;
    - FILLER_53 FILLER_ASAP7_75t_SL + PLACED ( 44658 9720 ) FS ;
    - FILLER_54 FILLER_ASAP7_75t_SL + PLACED ( 44766 9720 ) FS ;
    - FILLER_55 FILLER_ASAP7_75t_SL + PLACED ( 44874 9720 ) FS ;
    - FILLER_56 FILLER_ASAP7_75t_SL + PLACED ( 44982 9720 ) FS ;
    - FILLER_57 FILLER_ASAP7_75t_SL + PLACED ( 45090 9720 ) FS ;
    - FILLER_58 FILLER_ASAP7_75t_SL + PLACED ( 45198 9720 ) FS ;
    - FILLER_59 FILLER_ASAP7_75t_SL + PLACED ( 45306 9720 ) FS ;
    - FILLER_60 FILLER_ASAP7_75t_SL + PLACED ( 45414 9720 ) FS ;
    - FILLER_61 FILLER_ASAP7_75t_SL + PLACED ( 45522 9720 ) FS ;
    - FILLER_62 FILLER_ASAP7_75t_SL + PLACED ( 45630 9720 ) FS ;
    - FILLER_63 FILLER_ASAP7_75t_SL + PLACED ( 45738 9720 ) FS ;
    - FILLER_64 FILLER_ASAP7_75t_SL + PLACED ( 45846 9720 ) FS ;
    - FILLER_65 FILLER_ASAP7_75t_SL + PLACED ( 45954 9720 ) FS ;
    - FILLER_66 FILLER_ASAP7_75t_SL + PLACED ( 46062 9720 ) FS ;
    - FILLER_67 FILLER_ASAP7_75t_SL + PLACED ( 46170 9720 ) FS ;
    - FILLER_68 FILLER_ASAP7_75t_SL + PLACED ( 46278 9720 ) FS ;
    - FILLER_69 FILLER_ASAP7_75t_SL + PLACED ( 46386 9720 ) FS ;
    - FILLER_70 FILLER_ASAP7_75t_SL + PLACED ( 46494 9720 ) FS ;
    - FILLER_71 FILLER_ASAP7_75t_SL + PLACED ( 46602 9720 ) FS ;
    - FILLER_72 FILLER_ASAP7_75t_SL + PLACED ( 46710 9720 ) FS ;
    - FILLER_73 FILLER_ASAP7_75t_SL + PLACED ( 46818 9720 ) FS ;
    - FILLER_74 FILLER_ASAP7_75t_SL + PLACED ( 46926 9720 ) FS ;
    - FILLER_75 FILLER_ASAP7_75t_SL + PLACED ( 47034 9720 ) FS ;
    - FILLER_76 FILLER_ASAP7_75t_SL + PLACED ( 47142 9720 ) FS ;
    - FILLER_77 FILLER_ASAP7_75t_SL + PLACED ( 47250 9720 ) FS ;
    - FILLER_78 FILLER_ASAP7_75t_SL + PLACED ( 47358 9720 ) FS ;
    - FILLER_79 FILLER_ASAP7_75t_SL + PLACED ( 47466 9720 ) FS ;
    - FILLER_80 FILLER_ASAP7_75t_SL + PLACED ( 47574 9720 ) FS ;
    - FILLER_81 FILLER_ASAP7_75t_SL + PLACED ( 47682 9720 ) FS ;
    - FILLER_82 FILLER_ASAP7_75t_SL + PLACED ( 47790 9720 ) FS ;
    - FILLER_83 FILLER_ASAP7_75t_SL + PLACED ( 47898 9720 ) FS ;
    - FILLER_84 FILLER_ASAP7_75t_SL + PLACED ( 48006 9720 ) FS ;
    - FILLER_85 FILLER_ASAP7_75t_SL + PLACED ( 48114 9720 ) FS ;
    - FILLER_86 FILLER_ASAP7_75t_SL + PLACED ( 48222 9720 ) FS ;
    - FILLER_87 FILLER_ASAP7_75t_SL + PLACED ( 48330 9720 ) FS ;
    - FILLER_88 FILLER_ASAP7_75t_SL + PLACED ( 48438 9720 ) FS ;
    - FILLER_89 FILLER_ASAP7_75t_SL + PLACED ( 36882 9990 ) N ;
    - FILLER_90 FILLER_ASAP7_75t_SL + PLACED ( 36990 9990 ) N ;
    - FILLER_91 FILLER_ASAP7_75t_SL + PLACED ( 37098 9990 ) N ;
    - FILLER_92 FILLER_ASAP7_75t_SL + PLACED ( 37206 9990 ) N ;
    - FILLER_93 FILLER_ASAP7_75t_SL + PLACED ( 37314 9990 ) N ;
    - FILLER_94 FILLER_ASAP7_75t_SL + PLACED ( 37422 9990 ) N ;
    - FILLER_95 FILLER_ASAP7_75t_SL + PLACED ( 37530 9990 ) N ;
    - FILLER_96 FILLER_ASAP7_75t_SL + PLACED ( 37638 9990 ) N ;
    - FILLER_97 FILLER_ASAP7_75t_SL + PLACED ( 37746 9990 ) N ;
    - FILLER_98 FILLER_ASAP7_75t_SL + PLACED ( 37854 9990 ) N ;
    - FILLER_99 FILLER_ASAP7_75t_SL + PLACED ( 37962 9990 ) N ;
    - FILLER_100 FILLER_ASAP7_75t_SL + PLACED ( 38070 9990 ) N ;
    - FILLER_101 FILLER_ASAP7_75t_SL + PLACED ( 38178 9990 ) N ;
    - FILLER_102 FILLER_ASAP7_75t_SL + PLACED ( 38286 9990 ) N ;
    - FILLER_103 FILLER_ASAP7_75t_SL + PLACED ( 38394 9990 ) N ;
    - FILLER_104 FILLER_ASAP7_75t_SL + PLACED ( 38502 9990 ) N ;
    - FILLER_105 FILLER_ASAP7_75t_SL + PLACED ( 38610 9990 ) N ;
    - FILLER_106 FILLER_ASAP7_75t_SL + PLACED ( 38718 9990 ) N ;
    - FILLER_107 FILLER_ASAP7_75t_SL + PLACED ( 38826 9990 ) N ;
    - FILLER_108 FILLER_ASAP7_75t_SL + PLACED ( 38934 9990 ) N ;
    - FILLER_109 FILLER_ASAP7_75t_SL + PLACED ( 39042 9990 ) N ;
    - FILLER_110 FILLER_ASAP7_75t_SL + PLACED ( 39150 9990 ) N ;
    - FILLER_111 FILLER_ASAP7_75t_SL + PLACED ( 39258 9990 ) N ;
    - FILLER_112 FILLER_ASAP7_75t_SL + PLACED ( 39366 9990 ) N ;
    - FILLER_113 FILLER_ASAP7_75t_SL + PLACED ( 39474 9990 ) N ;
    - FILLER_114 FILLER_ASAP7_75t_SL + PLACED ( 39582 9990 ) N ;
    - FILLER_115 FILLER_ASAP7_75t_SL + PLACED ( 39690 9990 ) N ;
    - FILLER_116 FILLER_ASAP7_75t_SL + PLACED ( 39798 9990 ) N ;
    - FILLER_117 FILLER_ASAP7_75t_SL + PLACED ( 39906 9990 ) N ;
    - FILLER_118 FILLER_ASAP7_75t_SL + PLACED ( 40014 9990 ) N ;
    - FILLER_119 FILLER_ASAP7_75t_SL + PLACED ( 40122 9990 ) N ;
    - FILLER_120 FILLER_ASAP7_75t_SL + PLACED ( 40230 9990 ) N ;
    - FILLER_121 FILLER_ASAP7_75t_SL + PLACED ( 40338 9990 ) N ;
    - FILLER_122 FILLER_ASAP7_75t_SL + PLACED ( 40446 9990 ) N ;
    - FILLER_123 FILLER_ASAP7_75t_SL + PLACED ( 40554 9990 ) N ;
    - FILLER_124 FILLER_ASAP7_75t_SL + PLACED ( 40662 9990 ) N ;
    - FILLER_125 FILLER_ASAP7_75t_SL + PLACED ( 40770 9990 ) N ;
    - FILLER_126 FILLER_ASAP7_75t_SL + PLACED ( 40878 9990 ) N ;
    - FILLER_127 FILLER_ASAP7_75t_SL + PLACED ( 40986 9990 ) N ;
    - FILLER_128 FILLER_ASAP7_75t_SL + PLACED ( 41094 9990 ) N ;
    - FILLER_129 FILLER_ASAP7_75t_SL + PLACED ( 41202 9990 ) N ;
    - FILLER_130 FILLER_ASAP7_75t_SL + PLACED ( 41310 9990 ) N ;
    - FILLER_131 FILLER_ASAP7_75t_SL + PLACED ( 41418 9990 ) N ;
    - FILLER_132 FILLER_ASAP7_75t_SL + PLACED ( 41526 9990 ) N ;
    - FILLER_133 FILLER_ASAP7_75t_SL + PLACED ( 41634 9990 ) N ;
    - FILLER_134 FILLER_ASAP7_75t_SL + PLACED ( 41742 9990 ) N ;
    - FILLER_135 FILLER_ASAP7_75t_SL + PLACED ( 41850 9990 ) N ;
    - FILLER_136 FILLER_ASAP7_75t_SL + PLACED ( 41958 9990 ) N ;
    - FILLER_137 FILLER_ASAP7_75t_SL + PLACED ( 42066 9990 ) N ;
    - FILLER_138 FILLER_ASAP7_75t_SL + PLACED ( 42174 9990 ) N ;
    - FILLER_139 FILLER_ASAP7_75t_SL + PLACED ( 42282 9990 ) N ;
    - FILLER_140 FILLER_ASAP7_75t_SL + PLACED ( 42390 9990 ) N ;
    - FILLER_141 FILLER_ASAP7_75t_SL + PLACED ( 42498 9990 ) N ;
    - FILLER_142 FILLER_ASAP7_75t_SL + PLACED ( 42606 9990 ) N ;
    - FILLER_143 FILLER_ASAP7_75t_SL + PLACED ( 42714 9990 ) N ;
    - FILLER_144 FILLER_ASAP7_75t_SL + PLACED ( 42822 9990 ) N ;
    - FILLER_145 FILLER_ASAP7_75t_SL + PLACED ( 42930 9990 ) N ;
    - FILLER_146 FILLER_ASAP7_75t_SL + PLACED ( 43038 9990 ) N ;
    - FILLER_147 FILLER_ASAP7_75t_SL + PLACED ( 43146 9990 ) N ;
    - FILLER_148 FILLER_ASAP7_75t_SL + PLACED ( 43254 9990 ) N ;
    - FILLER_149 FILLER_ASAP7_75t_SL + PLACED ( 43362 9990 ) N ;
    - FILLER_150 FILLER_ASAP7_75t_SL + PLACED ( 43470 9990 ) N ;
    - FILLER_151 FILLER_ASAP7_75t_SL + PLACED ( 43578 9990 ) N ;
    - FILLER_152 FILLER_ASAP7_75t_SL + PLACED ( 43686 9990 ) N ;
    - FILLER_153 FILLER_ASAP7_75t_SL + PLACED ( 43794 9990 ) N ;
    - FILLER_154 FILLER_ASAP7_75t_SL + PLACED ( 43902 9990 ) N ;
    - FILLER_155 FILLER_ASAP7_75t_SL + PLACED ( 44010 9990 ) N ;
    - FILLER_156 FILLER_ASAP7_75t_SL + PLACED ( 44118 9990 ) N ;
    - FILLER_157 FILLER_ASAP7_75t_SL + PLACED ( 44226 9990 ) N ;
    - FILLER_158 FILLER_ASAP7_75t_SL + PLACED ( 44334 9990 ) N ;
    - FILLER_159 FILLER_ASAP7_75t_SL + PLACED ( 44442 9990 ) N ;
    - FILLER_160 FILLER_ASAP7_75t_SL + PLACED ( 44550 9990 ) N ;
    - FILLER_161 FILLER_ASAP7_75t_SL + PLACED ( 44658 9990 ) N ;
    - FILLER_162 FILLER_ASAP7_75t_SL + PLACED ( 44766 9990 ) N ;
    - FILLER_163 FILLER_ASAP7_75t_SL + PLACED ( 44874 9990 ) N ;
    - FILLER_164 FILLER_ASAP7_75t_SL + PLACED ( 44982 9990 ) N ;
    - FILLER_165 FILLER_ASAP7_75t_SL + PLACED ( 45090 9990 ) N ;
    - FILLER_166 FILLER_ASAP7_75t_SL + PLACED ( 45198 9990 ) N ;
    - FILLER_167 FILLER_ASAP7_75t_SL + PLACED ( 45306 9990 ) N ;
    - FILLER_168 FILLER_ASAP7_75t_SL + PLACED ( 45414 9990 ) N ;
    - FILLER_169 FILLER_ASAP7_75t_SL + PLACED ( 45522 9990 ) N ;
    - FILLER_170 FILLER_ASAP7_75t_SL + PLACED ( 45630 9990 ) N ;
    - FILLER_171 FILLER_ASAP7_75t_SL + PLACED ( 45738 9990 ) N ;
    - FILLER_172 FILLER_ASAP7_75t_SL + PLACED ( 45846 9990 ) N ;
    - FILLER_173 FILLER_ASAP7_75t_SL + PLACED ( 45954 9990 ) N ;
    - FILLER_174 FILLER_ASAP7_75t_SL + PLACED ( 46062 9990 ) N ;
    - FILLER_175 FILLER_ASAP7_75t_SL + PLACED ( 46170 9990 ) N ;
    - FILLER_176 FILLER_ASAP7_75t_SL + PLACED ( 46278 9990 ) N ;
    - FILLER_177 FILLER_ASAP7_75t_SL + PLACED ( 46386 9990 ) N ;
    - FILLER_178 FILLER_ASAP7_75t_SL + PLACED ( 46494 9990 ) N ;
    - FILLER_179 FILLER_ASAP7_75t_SL + PLACED ( 46602 9990 ) N ;
    - FILLER_180 FILLER_ASAP7_75t_SL + PLACED ( 46710 9990 ) N ;
    - FILLER_181 FILLER_ASAP7_75t_SL + PLACED ( 46818 9990 ) N ;
    - FILLER_182 FILLER_ASAP7_75t_SL + PLACED ( 46926 9990 ) N ;
    - FILLER_183 FILLER_ASAP7_75t_SL + PLACED ( 47034 9990 ) N ;
    - FILLER_184 FILLER_ASAP7_75t_SL + PLACED ( 47142 9990 ) N ;
    - FILLER_185 FILLER_ASAP7_75t_SL + PLACED ( 47250 9990 ) N ;
    - FILLER_186 FILLER_ASAP7_75t_SL + PLACED ( 47358 9990 ) N ;
    - FILLER_187 FILLER_ASAP7_75t_SL + PLACED ( 47466 9990 ) N ;
    - FILLER_188 FILLER_ASAP7_75t_SL + PLACED ( 47574 9990 ) N ;
    - FILLER_189 FILLER_ASAP7_75t_SL + PLACED ( 47682 9990 ) N ;
    - FILLER_190 FILLER_ASAP7_75t_SL + PLACED ( 47790 9990 ) N ;
    - FILLER_191 FILLER_ASAP7_75t_SL + PLACED ( 47898 9990 ) N ;
    - FILLER_192 FILLER_ASAP7_75t_SL + PLACED ( 48006 9990 ) N ;
    - FILLER_193 FILLER_ASAP7_75t_SL + PLACED ( 48114 9990 ) N ;
    - FILLER_194 FILLER_ASAP7_75t_SL + PLACED ( 48222 9990 ) N ;
    - FILLER_195 FILLER_ASAP7_75t_SL + PLACED ( 48330 9990 ) N ;
    - FILLER_196 FILLER_ASAP7_75t_SL + PLACED ( 48438 9990 ) N ;
    - FILLER_197 FILLER_ASAP7_75t_SL + PLACED ( 36882 10260 ) FS ;
    - FILLER_198 FILLER_ASAP7_75t_SL + PLACED ( 36990 10260 ) FS ;
    - FILLER_199 FILLER_ASAP7_75t_SL + PLACED ( 37098 10260 ) FS ;
    - FILLER_200 FILLER_ASAP7_75t_SL + PLACED ( 37206 10260 ) FS ;
    - FILLER_201 FILLER_ASAP7_75t_SL + PLACED ( 37314 10260 ) FS ;
    - FILLER_202 FILLER_ASAP7_75t_SL + PLACED ( 37422 10260 ) FS ;
    - FILLER_203 FILLER_ASAP7_75t_SL + PLACED ( 37530 10260 ) FS ;
    - FILLER_204 FILLER_ASAP7_75t_SL + PLACED ( 37638 10260 ) FS ;
    - FILLER_205 FILLER_ASAP7_75t_SL + PLACED ( 37746 10260 ) FS ;
    - FILLER_206 FILLER_ASAP7_75t_SL + PLACED ( 37854 10260 ) FS ;
    - FILLER_207 FILLER_ASAP7_75t_SL + PLACED ( 37962 10260 ) FS ;
    - FILLER_208 FILLER_ASAP7_75t_SL + PLACED ( 38070 10260 ) FS ;
    - FILLER_209 FILLER_ASAP7_75t_SL + PLACED ( 38178 10260 ) FS ;
    - FILLER_210 FILLER_ASAP7_75t_SL + PLACED ( 38286 10260 ) FS ;
    - FILLER_211 FILLER_ASAP7_75t_SL + PLACED ( 38394 10260 ) FS ;
    - FILLER_212 FILLER_ASAP7_75t_SL + PLACED ( 38502 10260 ) FS ;
    - FILLER_213 FILLER_ASAP7_75t_SL + PLACED ( 38610 10260 ) FS ;
    - FILLER_214 FILLER_ASAP7_75t_SL + PLACED ( 38718 10260 ) FS ;
    - FILLER_215 FILLER_ASAP7_75t_SL + PLACED ( 38826 10260 ) FS ;
    - FILLER_216 FILLER_ASAP7_75t_SL + PLACED ( 38934 10260 ) FS ;
    - FILLER_217 FILLER_ASAP7_75t_SL + PLACED ( 39042 10260 ) FS ;
    - FILLER_218 FILLER_ASAP7_75t_SL + PLACED ( 39150 10260 ) FS ;
    - FILLER_219 FILLER_ASAP7_75t_SL + PLACED ( 39258 10260 ) FS ;
    - FILLER_220 FILLER_ASAP7_75t_SL + PLACED ( 39366 10260 ) FS ;
    - FILLER_221 FILLER_ASAP7_75t_SL + PLACED ( 39474 10260 ) FS ;
    - FILLER_222 FILLER_ASAP7_75t_SL + PLACED ( 39582 10260 ) FS ;
    - FILLER_223 FILLER_ASAP7_75t_SL + PLACED ( 39690 10260 ) FS ;
    - FILLER_224 FILLER_ASAP7_75t_SL + PLACED ( 39798 10260 ) FS ;
    - FILLER_225 FILLER_ASAP7_75t_SL + PLACED ( 39906 10260 ) FS ;
    - FILLER_226 FILLER_ASAP7_75t_SL + PLACED ( 40014 10260 ) FS ;
    - FILLER_227 FILLER_ASAP7_75t_SL + PLACED ( 40122 10260 ) FS ;
    - FILLER_228 FILLER_ASAP7_75t_SL + PLACED ( 40230 10260 ) FS ;
    - FILLER_229 FILLER_ASAP7_75t_SL + PLACED ( 40338 10260 ) FS ;
    - FILLER_230 FILLER_ASAP7_75t_SL + PLACED ( 40446 10260 ) FS ;
    - FILLER_231 FILLER_ASAP7_75t_SL + PLACED ( 40554 10260 ) FS ;
    - FILLER_232 FILLER_ASAP7_75t_SL + PLACED ( 40662 10260 ) FS ;
    - FILLER_233 FILLER_ASAP7_75t_SL + PLACED ( 40770 10260 ) FS ;
    - FILLER_234 FILLER_ASAP7_75t_SL + PLACED ( 40878 10260 ) FS ;
    - FILLER_235 FILLER_ASAP7_75t_SL + PLACED ( 40986 10260 ) FS ;
    - FILLER_236 FILLER_ASAP7_75t_SL + PLACED ( 41094 10260 ) FS ;
    - FILLER_237 FILLER_ASAP7_75t_SL + PLACED ( 41202 10260 ) FS ;
    - FILLER_238 FILLER_ASAP7_75t_SL + PLACED ( 41310 10260 ) FS ;
    - FILLER_239 FILLER_ASAP7_75t_SL + PLACED ( 41418 10260 ) FS ;
    - FILLER_240 FILLER_ASAP7_75t_SL + PLACED ( 41526 10260 ) FS ;
    - FILLER_241 FILLER_ASAP7_75t_SL + PLACED ( 41634 10260 ) FS ;
    - FILLER_242 FILLER_ASAP7_75t_SL + PLACED ( 41742 10260 ) FS ;
    - FILLER_243 FILLER_ASAP7_75t_SL + PLACED ( 41850 10260 ) FS ;
    - FILLER_244 FILLER_ASAP7_75t_SL + PLACED ( 41958 10260 ) FS ;
    - FILLER_245 FILLER_ASAP7_75t_SL + PLACED ( 42066 10260 ) FS ;
    - FILLER_246 FILLER_ASAP7_75t_SL + PLACED ( 42174 10260 ) FS ;
    - FILLER_247 FILLER_ASAP7_75t_SL + PLACED ( 42282 10260 ) FS ;
    - FILLER_248 FILLER_ASAP7_75t_SL + PLACED ( 42390 10260 ) FS ;
    - FILLER_249 FILLER_ASAP7_75t_SL + PLACED ( 42498 10260 ) FS ;
    - FILLER_250 FILLER_ASAP7_75t_SL + PLACED ( 42606 10260 ) FS ;
    - FILLER_251 FILLER_ASAP7_75t_SL + PLACED ( 42714 10260 ) FS ;
    - FILLER_252 FILLER_ASAP7_75t_SL + PLACED ( 42822 10260 ) FS ;
    - FILLER_253 FILLER_ASAP7_75t_SL + PLACED ( 42930 10260 ) FS ;
    - FILLER_254 FILLER_ASAP7_75t_SL + PLACED ( 43038 10260 ) FS ;
    - FILLER_255 FILLER_ASAP7_75t_SL + PLACED ( 43146 10260 ) FS ;
    - FILLER_256 FILLER_ASAP7_75t_SL + PLACED ( 43254 10260 ) FS ;
    - FILLER_257 FILLER_ASAP7_75t_SL + PLACED ( 43362 10260 ) FS ;
    - FILLER_258 FILLER_ASAP7_75t_SL + PLACED ( 43470 10260 ) FS ;
    - FILLER_259 FILLER_ASAP7_75t_SL + PLACED ( 43578 10260 ) FS ;
    - FILLER_260 FILLER_ASAP7_75t_SL + PLACED ( 43686 10260 ) FS ;
    - FILLER_261 FILLER_ASAP7_75t_SL + PLACED ( 43794 10260 ) FS ;
    - FILLER_262 FILLER_ASAP7_75t_SL + PLACED ( 43902 10260 ) FS ;
    - FILLER_263 FILLER_ASAP7_75t_SL + PLACED ( 44010 10260 ) FS ;
    - FILLER_264 FILLER_ASAP7_75t_SL + PLACED ( 44118 10260 ) FS ;
    - FILLER_265 FILLER_ASAP7_75t_SL + PLACED ( 44226 10260 ) FS ;
    - FILLER_266 FILLER_ASAP7_75t_SL + PLACED ( 44334 10260 ) FS ;
    - FILLER_267 FILLER_ASAP7_75t_SL + PLACED ( 44442 10260 ) FS ;
    - FILLER_268 FILLER_ASAP7_75t_SL + PLACED ( 44550 10260 ) FS ;
    - FILLER_269 FILLER_ASAP7_75t_SL + PLACED ( 44658 10260 ) FS ;
    - FILLER_270 FILLER_ASAP7_75t_SL + PLACED ( 44766 10260 ) FS ;
    - FILLER_271 FILLER_ASAP7_75t_SL + PLACED ( 44874 10260 ) FS ;
    - FILLER_272 FILLER_ASAP7_75t_SL + PLACED ( 44982 10260 ) FS ;
    - FILLER_273 FILLER_ASAP7_75t_SL + PLACED ( 45090 10260 ) FS ;
    - FILLER_274 FILLER_ASAP7_75t_SL + PLACED ( 45198 10260 ) FS ;
    - FILLER_275 FILLER_ASAP7_75t_SL + PLACED ( 45306 10260 ) FS ;
    - FILLER_276 FILLER_ASAP7_75t_SL + PLACED ( 45414 10260 ) FS ;
    - FILLER_277 FILLER_ASAP7_75t_SL + PLACED ( 45522 10260 ) FS ;
    - FILLER_278 FILLER_ASAP7_75t_SL + PLACED ( 45630 10260 ) FS ;
    - FILLER_279 FILLER_ASAP7_75t_SL + PLACED ( 45738 10260 ) FS ;
    - FILLER_280 FILLER_ASAP7_75t_SL + PLACED ( 45846 10260 ) FS ;
    - FILLER_281 FILLER_ASAP7_75t_SL + PLACED ( 45954 10260 ) FS ;
    - FILLER_282 FILLER_ASAP7_75t_SL + PLACED ( 46062 10260 ) FS ;
    - FILLER_283 FILLER_ASAP7_75t_SL + PLACED ( 46170 10260 ) FS ;
    - FILLER_284 FILLER_ASAP7_75t_SL + PLACED ( 46278 10260 ) FS ;
    - FILLER_285 FILLER_ASAP7_75t_SL + PLACED ( 46386 10260 ) FS ;
    - FILLER_286 FILLER_ASAP7_75t_SL + PLACED ( 46494 10260 ) FS ;
    - FILLER_287 FILLER_ASAP7_75t_SL + PLACED ( 46602 10260 ) FS ;
    - FILLER_288 FILLER_ASAP7_75t_SL + PLACED ( 46710 10260 ) FS ;
    - FILLER_289 FILLER_ASAP7_75t_SL + PLACED ( 46818 10260 ) FS ;
    - FILLER_290 FILLER_ASAP7_75t_SL + PLACED ( 46926 10260 ) FS ;
    - FILLER_291 FILLER_ASAP7_75t_SL + PLACED ( 47034 10260 ) FS ;
    - FILLER_292 FILLER_ASAP7_75t_SL + PLACED ( 47142 10260 ) FS ;
    - FILLER_293 FILLER_ASAP7_75t_SL + PLACED ( 47250 10260 ) FS ;
    - FILLER_294 FILLER_ASAP7_75t_SL + PLACED ( 47358 10260 ) FS ;
    - FILLER_295 FILLER_ASAP7_75t_SL + PLACED ( 47466 10260 ) FS ;
    - FILLER_296 FILLER_ASAP7_75t_SL + PLACED ( 47574 10260 ) FS ;
    - FILLER_297 FILLER_ASAP7_75t_SL + PLACED ( 47682 10260 ) FS ;
    - FILLER_298 FILLER_ASAP7_75t_SL + PLACED ( 47790 10260 ) FS ;
    - FILLER_299 FILLER_ASAP7_75t_SL + PLACED ( 47898 10260 ) FS ;
END COMPONENTS
END DESIGN
