VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 12420 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 0 2430 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 0 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 0 2970 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 0 3240 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 0 3510 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 0 3780 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 0 4050 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 0 4320 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 0 4590 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 0 4860 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 0 5130 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 0 5400 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 0 5670 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 0 5940 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 0 6210 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 0 6480 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 0 6750 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 0 7020 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 0 7290 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 0 7560 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 0 7830 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 0 8100 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 0 8370 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 0 8640 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 0 8910 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 0 9180 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 0 9450 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 0 9720 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 0 9990 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 0 10260 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 0 10800 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 0 11070 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 0 11340 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 0 11610 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 0 11880 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 0 12150 FS DO 200 BY 1 STEP 54 0 ;
COMPONENTS 189 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 270 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 0 540 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 0 810 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 0 1350 ) FS ;
    - TAP_6 TAPCELL_ASAP7_75t_R + FIXED ( 0 1620 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + FIXED ( 0 1890 ) FS ;
    - TAP_8 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - TAP_9 TAPCELL_ASAP7_75t_R + FIXED ( 0 2430 ) FS ;
    - TAP_10 TAPCELL_ASAP7_75t_R + FIXED ( 0 2700 ) N ;
    - TAP_11 TAPCELL_ASAP7_75t_R + FIXED ( 0 2970 ) FS ;
    - TAP_12 TAPCELL_ASAP7_75t_R + FIXED ( 0 3240 ) N ;
    - TAP_13 TAPCELL_ASAP7_75t_R + FIXED ( 0 3510 ) FS ;
    - TAP_14 TAPCELL_ASAP7_75t_R + FIXED ( 0 3780 ) N ;
    - TAP_15 TAPCELL_ASAP7_75t_R + FIXED ( 0 4050 ) FS ;
    - TAP_16 TAPCELL_ASAP7_75t_R + FIXED ( 0 4320 ) N ;
    - TAP_17 TAPCELL_ASAP7_75t_R + FIXED ( 0 4590 ) FS ;
    - TAP_18 TAPCELL_ASAP7_75t_R + FIXED ( 0 4860 ) N ;
    - TAP_19 TAPCELL_ASAP7_75t_R + FIXED ( 0 5130 ) FS ;
    - TAP_20 TAPCELL_ASAP7_75t_R + FIXED ( 0 5400 ) N ;
    - TAP_21 TAPCELL_ASAP7_75t_R + FIXED ( 0 5670 ) FS ;
    - TAP_22 TAPCELL_ASAP7_75t_R + FIXED ( 0 5940 ) N ;
    - TAP_23 TAPCELL_ASAP7_75t_R + FIXED ( 0 6210 ) FS ;
    - TAP_24 TAPCELL_ASAP7_75t_R + FIXED ( 0 6480 ) N ;
    - TAP_25 TAPCELL_ASAP7_75t_R + FIXED ( 0 6750 ) FS ;
    - TAP_26 TAPCELL_ASAP7_75t_R + FIXED ( 0 7020 ) N ;
    - TAP_27 TAPCELL_ASAP7_75t_R + FIXED ( 0 7290 ) FS ;
    - TAP_28 TAPCELL_ASAP7_75t_R + FIXED ( 0 7560 ) N ;
    - TAP_29 TAPCELL_ASAP7_75t_R + FIXED ( 0 7830 ) FS ;
    - TAP_30 TAPCELL_ASAP7_75t_R + FIXED ( 0 8100 ) N ;
    - TAP_31 TAPCELL_ASAP7_75t_R + FIXED ( 0 8370 ) FS ;
    - TAP_32 TAPCELL_ASAP7_75t_R + FIXED ( 0 8640 ) N ;
    - TAP_33 TAPCELL_ASAP7_75t_R + FIXED ( 0 8910 ) FS ;
    - TAP_34 TAPCELL_ASAP7_75t_R + FIXED ( 0 9180 ) N ;
    - TAP_35 TAPCELL_ASAP7_75t_R + FIXED ( 0 9450 ) FS ;
    - TAP_36 TAPCELL_ASAP7_75t_R + FIXED ( 0 9720 ) N ;
    - TAP_37 TAPCELL_ASAP7_75t_R + FIXED ( 0 9990 ) FS ;
    - TAP_38 TAPCELL_ASAP7_75t_R + FIXED ( 0 10260 ) N ;
    - TAP_39 TAPCELL_ASAP7_75t_R + FIXED ( 0 10530 ) FS ;
    - TAP_40 TAPCELL_ASAP7_75t_R + FIXED ( 0 10800 ) N ;
    - TAP_41 TAPCELL_ASAP7_75t_R + FIXED ( 0 11070 ) FS ;
    - TAP_42 TAPCELL_ASAP7_75t_R + FIXED ( 0 11340 ) N ;
    - TAP_43 TAPCELL_ASAP7_75t_R + FIXED ( 0 11610 ) FS ;
    - TAP_44 TAPCELL_ASAP7_75t_R + FIXED ( 0 11880 ) N ;
    - TAP_45 TAPCELL_ASAP7_75t_R + FIXED ( 0 12150 ) FS ;
    - u_core.data_q\[0\] SDFHx4_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - u_core.data_q\[1\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 0 ) N ;
    - u_core.data_q\[2\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 0 ) N ;
    - u_core.data_q\[3\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 0 ) N ;
    - u_core.data_q\[4\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 0 ) N ;
    - u_core.data_q\[5\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 0 ) N ;
    - u_core.data_q\[6\] SDFHx4_ASAP7_75t_R + PLACED ( 108 270 ) FS ;
    - u_core.data_q\[7\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 270 ) FS ;
    - u_core.data_q\[8\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 270 ) FS ;
    - u_core.data_q\[9\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 270 ) FS ;
    - u_core.data_q\[10\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 270 ) FS ;
    - u_core.data_q\[11\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 270 ) FS ;
    - u_core.data_q\[12\] SDFHx4_ASAP7_75t_R + PLACED ( 108 540 ) N ;
    - u_core.data_q\[13\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 540 ) N ;
    - u_core.data_q\[14\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 540 ) N ;
    - u_core.data_q\[15\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 540 ) N ;
    - u_core.data_q\[16\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 540 ) N ;
    - u_core.data_q\[17\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 540 ) N ;
    - u_core.data_q\[18\] SDFHx4_ASAP7_75t_R + PLACED ( 108 810 ) FS ;
    - u_core.data_q\[19\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 810 ) FS ;
    - u_core.data_q\[20\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 810 ) FS ;
    - u_core.data_q\[21\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 810 ) FS ;
    - u_core.data_q\[22\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 810 ) FS ;
    - u_core.data_q\[23\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 810 ) FS ;
    - u_core.data_q\[24\] SDFHx4_ASAP7_75t_R + PLACED ( 108 1080 ) N ;
    - u_core.data_q\[25\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 1080 ) N ;
    - u_core.data_q\[26\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 1080 ) N ;
    - u_core.data_q\[27\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - u_core.data_q\[28\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 1080 ) N ;
    - u_core.data_q\[29\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 1080 ) N ;
    - u_core.data_q\[30\] SDFHx4_ASAP7_75t_R + PLACED ( 108 1350 ) FS ;
    - u_core.data_q\[31\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 1350 ) FS ;
    - u_core.data_q\[32\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 1350 ) FS ;
    - u_core.data_q\[33\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 1350 ) FS ;
    - u_core.data_q\[34\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 1350 ) FS ;
    - u_core.data_q\[35\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 1350 ) FS ;
    - u_core.data_q\[36\] SDFHx4_ASAP7_75t_R + PLACED ( 108 1620 ) N ;
    - u_core.data_q\[37\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 1620 ) N ;
    - u_core.data_q\[38\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 1620 ) N ;
    - u_core.data_q\[39\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 1620 ) N ;
    - u_core.data_q\[40\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 1620 ) N ;
    - u_core.data_q\[41\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 1620 ) N ;
    - u_core.data_q\[42\] SDFHx4_ASAP7_75t_R + PLACED ( 108 1890 ) FS ;
    - u_core.data_q\[43\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 1890 ) FS ;
    - u_core.data_q\[44\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 1890 ) FS ;
    - u_core.data_q\[45\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 1890 ) FS ;
    - u_core.data_q\[46\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 1890 ) FS ;
    - u_core.data_q\[47\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 1890 ) FS ;
    - u_core.data_q\[48\] SDFHx4_ASAP7_75t_R + PLACED ( 108 2160 ) N ;
    - u_core.data_q\[49\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 2160 ) N ;
    - u_core.data_q\[50\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 2160 ) N ;
    - u_core.data_q\[51\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 2160 ) N ;
    - u_core.data_q\[52\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 2160 ) N ;
    - u_core.data_q\[53\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 2160 ) N ;
    - u_core.data_q\[54\] SDFHx4_ASAP7_75t_R + PLACED ( 108 2430 ) FS ;
    - u_core.data_q\[55\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 2430 ) FS ;
    - u_core.data_q\[56\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 2430 ) FS ;
    - u_core.data_q\[57\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 2430 ) FS ;
    - u_core.data_q\[58\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 2430 ) FS ;
    - u_core.data_q\[59\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 2430 ) FS ;
    - u_core.data_q\[60\] SDFHx4_ASAP7_75t_R + PLACED ( 108 2700 ) N ;
    - u_core.data_q\[61\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 2700 ) N ;
    - u_core.data_q\[62\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 2700 ) N ;
    - u_core.data_q\[63\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 2700 ) N ;
    - u_core.data_q\[64\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 2700 ) N ;
    - u_core.data_q\[65\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 2700 ) N ;
    - u_core.data_q\[66\] SDFHx4_ASAP7_75t_R + PLACED ( 108 2970 ) FS ;
    - u_core.data_q\[67\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 2970 ) FS ;
    - u_core.data_q\[68\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 2970 ) FS ;
    - u_core.data_q\[69\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 2970 ) FS ;
    - u_core.data_q\[70\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 2970 ) FS ;
    - u_core.data_q\[71\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 2970 ) FS ;
    - u_core.data_q\[72\] SDFHx4_ASAP7_75t_R + PLACED ( 108 3240 ) N ;
    - u_core.data_q\[73\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 3240 ) N ;
    - u_core.data_q\[74\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 3240 ) N ;
    - u_core.data_q\[75\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 3240 ) N ;
    - u_core.data_q\[76\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 3240 ) N ;
    - u_core.data_q\[77\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 3240 ) N ;
    - u_core.data_q\[78\] SDFHx4_ASAP7_75t_R + PLACED ( 108 3510 ) FS ;
    - u_core.data_q\[79\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 3510 ) FS ;
    - u_core.data_q\[80\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 3510 ) FS ;
    - u_core.data_q\[81\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 3510 ) FS ;
    - u_core.data_q\[82\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 3510 ) FS ;
    - u_core.data_q\[83\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 3510 ) FS ;
    - u_core.data_q\[84\] SDFHx4_ASAP7_75t_R + PLACED ( 108 3780 ) N ;
    - u_core.data_q\[85\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 3780 ) N ;
    - u_core.data_q\[86\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 3780 ) N ;
    - u_core.data_q\[87\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 3780 ) N ;
    - u_core.data_q\[88\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 3780 ) N ;
    - u_core.data_q\[89\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 3780 ) N ;
    - u_core.data_q\[90\] SDFHx4_ASAP7_75t_R + PLACED ( 108 4050 ) FS ;
    - u_core.data_q\[91\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 4050 ) FS ;
    - u_core.data_q\[92\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 4050 ) FS ;
    - u_core.data_q\[93\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 4050 ) FS ;
    - u_core.data_q\[94\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 4050 ) FS ;
    - u_core.data_q\[95\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 4050 ) FS ;
    - u_core.data_q\[96\] SDFHx4_ASAP7_75t_R + PLACED ( 108 4320 ) N ;
    - u_core.data_q\[97\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 4320 ) N ;
    - u_core.data_q\[98\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 4320 ) N ;
    - u_core.data_q\[99\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 4320 ) N ;
    - u_core.data_q\[100\] SDFHx4_ASAP7_75t_R + PLACED ( 108 4860 ) N ;
    - u_core.data_q\[101\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 4860 ) N ;
    - u_core.data_q\[102\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 4860 ) N ;
    - u_core.data_q\[103\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 4860 ) N ;
    - u_core.data_q\[104\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 4860 ) N ;
    - u_core.data_q\[105\] SDFHx4_ASAP7_75t_R + PLACED ( 8478 4860 ) N ;
    - u_core.data_q\[106\] SDFHx4_ASAP7_75t_R + PLACED ( 108 5130 ) FS ;
    - u_core.data_q\[107\] SDFHx4_ASAP7_75t_R + PLACED ( 1782 5130 ) FS ;
    - u_core.data_q\[108\] SDFHx4_ASAP7_75t_R + PLACED ( 3456 5130 ) FS ;
    - u_core.data_q\[109\] SDFHx4_ASAP7_75t_R + PLACED ( 5130 5130 ) FS ;
    - u_core.data_q\[110\] SDFHx4_ASAP7_75t_R + PLACED ( 6804 5130 ) FS ;
    - u_core.u_gate0.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 6804 4320 ) N ;
    - u_core.u_gate1.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 4590 ) FS ;
    - u_core.u_gate2.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 2700 4590 ) FS ;
    - u_core.u_gate3.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 5292 4590 ) FS ;
    - u_core.u_gate4.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 7884 4590 ) FS ;
    - u_core.u_gate5.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 4860 ) N ;
    - u_core.u_gate6.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 2700 4860 ) N ;
    - u_core.u_gate7.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 5292 4860 ) N ;
    - u_core.u_gate8.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 7884 4860 ) N ;
    - u_core.u_gate9.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 5130 ) FS ;
    - u_core.u_gate10.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 2700 5130 ) FS ;
    - u_core.u_gate11.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 5292 5130 ) FS ;
    - u_core.u_gate12.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 7884 5130 ) FS ;
    - u_core.u_gate13.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 5400 ) N ;
    - u_core.u_gate14.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 2700 5400 ) N ;
    - u_core.u_gate15.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 5292 5400 ) N ;
    - u_core.u_gate16.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 7884 5400 ) N ;
    - u_core.u_gate17.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 5670 ) FS ;
    - u_core.u_gate18.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 2700 5670 ) FS ;
    - u_core.u_gate19.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 5292 5670 ) FS ;
    - u_core.u_gate20.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 7884 5670 ) FS ;
    - u_core.u_gate21.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 5940 ) N ;
    - u_core.u_gate22.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 2700 5940 ) N ;
    - u_core.u_gate23.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 5292 5940 ) N ;
    - u_core.u_gate24.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 7884 5940 ) N ;
    - u_core.u_gate25.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 6210 ) FS ;
    - u_core.u_gate26.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 2700 6210 ) FS ;
    - u_core.u_gate27.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 5292 6210 ) FS ;
    - u_core.u_gate28.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 7884 6210 ) FS ;
    - u_core.u_gate29.u_icg ICGx8DC_ASAP7_75t_SL + PLACED ( 108 6480 ) N ;
    - tie_high0 TIEHIx1_ASAP7_75t_R + PLACED ( 108 6750 ) FS ;
    - tie_high1 TIEHIx1_ASAP7_75t_R + PLACED ( 324 6750 ) FS ;
END COMPONENTS
END DESIGN
