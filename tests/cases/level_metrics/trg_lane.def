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
COMPONENTS 419 ;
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
    - hold0 BUFx2_ASAP7_75t_R + PLACED ( 2700 6480 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2970 6480 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 6480 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3510 6480 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 3780 6480 ) N ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 4050 6480 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 4320 6480 ) N ;
    - hold7 BUFx2_ASAP7_75t_R + PLACED ( 4590 6480 ) N ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 4860 6480 ) N ;
    - hold9 BUFx2_ASAP7_75t_R + PLACED ( 5130 6480 ) N ;
    - hold10 BUFx2_ASAP7_75t_R + PLACED ( 5400 6480 ) N ;
    - hold11 BUFx2_ASAP7_75t_R + PLACED ( 5670 6480 ) N ;
    - hold12 BUFx2_ASAP7_75t_R + PLACED ( 5940 6480 ) N ;
    - hold13 BUFx2_ASAP7_75t_R + PLACED ( 6210 6480 ) N ;
    - hold14 BUFx2_ASAP7_75t_R + PLACED ( 6480 6480 ) N ;
    - hold15 BUFx2_ASAP7_75t_R + PLACED ( 6750 6480 ) N ;
    - hold16 BUFx2_ASAP7_75t_R + PLACED ( 7020 6480 ) N ;
    - hold17 BUFx2_ASAP7_75t_R + PLACED ( 7290 6480 ) N ;
    - hold18 BUFx2_ASAP7_75t_R + PLACED ( 7560 6480 ) N ;
    - hold19 BUFx2_ASAP7_75t_R + PLACED ( 7830 6480 ) N ;
    - hold20 BUFx2_ASAP7_75t_R + PLACED ( 8100 6480 ) N ;
    - hold21 BUFx2_ASAP7_75t_R + PLACED ( 8370 6480 ) N ;
    - hold22 BUFx2_ASAP7_75t_R + PLACED ( 8640 6480 ) N ;
    - hold23 BUFx2_ASAP7_75t_R + PLACED ( 8910 6480 ) N ;
    - hold24 BUFx2_ASAP7_75t_R + PLACED ( 9180 6480 ) N ;
    - hold25 BUFx2_ASAP7_75t_R + PLACED ( 9450 6480 ) N ;
    - hold26 BUFx2_ASAP7_75t_R + PLACED ( 9720 6480 ) N ;
    - hold27 BUFx2_ASAP7_75t_R + PLACED ( 9990 6480 ) N ;
    - hold28 BUFx2_ASAP7_75t_R + PLACED ( 10260 6480 ) N ;
    - hold29 BUFx2_ASAP7_75t_R + PLACED ( 10530 6480 ) N ;
    - tie_high0 TIEHIx1_ASAP7_75t_R + PLACED ( 108 6750 ) FS ;
    - tie_high1 TIEHIx1_ASAP7_75t_R + PLACED ( 324 6750 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_SL + PLACED ( 540 6750 ) FS ;
    - FILLER_1 FILLER_ASAP7_75t_SL + PLACED ( 648 6750 ) FS ;
    - FILLER_2 FILLER_ASAP7_75t_SL + PLACED ( 756 6750 ) FS ;
    - FILLER_3 FILLER_ASAP7_75t_SL + PLACED ( 864 6750 ) FS ;
    - FILLER_4 FILLER_ASAP7_75t_SL + PLACED ( 972 6750 ) FS ;
    - FILLER_5 FILLER_ASAP7_75t_SL + PLACED ( 1080 6750 ) FS ;
    - FILLER_6 FILLER_ASAP7_75t_SL + PLACED ( 1188 6750 ) FS ;
    - FILLER_7 FILLER_ASAP7_75t_SL + PLACED ( 1296 6750 ) FS ;
    - FILLER_8 FILLER_ASAP7_75t_SL + PLACED ( 1404 6750 ) FS ;
    - FILLER_9 FILLER_ASAP7_75t_SL + PLACED ( 1512 6750 ) FS ;
    - FILLER_10 FILLER_ASAP7_75t_SL + PLACED ( 1620 6750 ) FS ;
    - FILLER_11 FILLER_ASAP7_75t_SL + PLACED ( 1728 6750 ) FS ;
    - FILLER_12 FILLER_ASAP7_75t_SL + PLACED ( 1836 6750 ) FS ;
    - FILLER_13 FILLER_ASAP7_75t_SL + PLACED ( 1944 6750 ) FS ;
    - FILLER_14 FILLER_ASAP7_75t_SL + PLACED ( 2052 6750 ) FS ;
    - FILLER_15 FILLER_ASAP7_75t_SL + PLACED ( 2160 6750 ) FS ;
    - FILLER_16 FILLER_ASAP7_75t_SL + PLACED ( 2268 6750 ) FS ;
    - FILLER_17 FILLER_ASAP7_75t_SL + PLACED ( 2376 6750 ) FS ;
    - FILLER_18 FILLER_ASAP7_75t_SL + PLACED ( 2484 6750 ) FS ;
    - FILLER_19 FILLER_ASAP7_75t_SL + PLACED ( 2592 6750 ) FS ;
    - FILLER_20 FILLER_ASAP7_75t_SL + PLACED ( 2700 6750 ) FS ;
    - FILLER_21 FILLER_ASAP7_75t_SL + PLACED ( 2808 6750 ) FS ;
    - FILLER_22 FILLER_ASAP7_75t_SL + PLACED ( 2916 6750 ) FS ;
    - FILLER_23 FILLER_ASAP7_75t_SL + PLACED ( 3024 6750 ) FS ;
    - FILLER_24 FILLER_ASAP7_75t_SL + PLACED ( 3132 6750 ) FS ;
    - FILLER_25 FILLER_ASAP7_75t_SL + PLACED ( 3240 6750 ) FS ;
    - FILLER_26 FILLER_ASAP7_75t_SL + PLACED ( 3348 6750 ) FS ;
    - FILLER_27 FILLER_ASAP7_75t_SL + PLACED ( 3456 6750 ) FS ;
    - FILLER_28 FILLER_ASAP7_75t_SL + PLACED ( 3564 6750 ) FS ;
    - FILLER_29 FILLER_ASAP7_75t_SL + PLACED ( 3672 6750 ) FS ;
    - FILLER_30 FILLER_ASAP7_75t_SL + PLACED ( 3780 6750 ) FS ;
    - FILLER_31 FILLER_ASAP7_75t_SL + PLACED ( 3888 6750 ) FS ;
    - FILLER_32 FILLER_ASAP7_75t_SL + PLACED ( 3996 6750 ) FS ;
    - FILLER_33 FILLER_ASAP7_75t_SL + PLACED ( 4104 6750 ) FS ;
    - FILLER_34 FILLER_ASAP7_75t_SL + PLACED ( 4212 6750 ) FS ;
    - FILLER_35 FILLER_ASAP7_75t_SL + PLACED ( 4320 6750 ) FS ;
    - FILLER_36 FILLER_ASAP7_75t_SL + PLACED ( 4428 6750 ) FS ;
    - FILLER_37 FILLER_ASAP7_75t_SL + PLACED ( 4536 6750 ) FS ;
    - FILLER_38 FILLER_ASAP7_75t_SL + PLACED ( 4644 6750 ) FS ;
    - FILLER_39 FILLER_ASAP7_75t_SL + PLACED ( 4752 6750 ) FS ;
    - FILLER_40 FILLER_ASAP7_75t_SL + PLACED ( 4860 6750 ) FS ;
    - FILLER_41 FILLER_ASAP7_75t_SL + PLACED ( 4968 6750 ) FS ;
    - FILLER_42 FILLER_ASAP7_75t_SL + PLACED ( 5076 6750 ) FS ;
    - FILLER_43 FILLER_ASAP7_75t_SL + PLACED ( 5184 6750 ) FS ;
    - FILLER_44 FILLER_ASAP7_75t_SL + PLACED ( 5292 6750 ) FS ;
    - FILLER_45 FILLER_ASAP7_75t_SL + PLACED ( 5400 6750 ) FS ;
    - FILLER_46 FILLER_ASAP7_75t_SL + PLACED ( 5508 6750 ) FS ;
    - FILLER_47 FILLER_ASAP7_75t_SL + PLACED ( 5616 6750 ) FS ;
    - FILLER_48 FILLER_ASAP7_75t_SL + PLACED ( 5724 6750 ) FS ;
    - FILLER_49 FILLER_ASAP7_75t_SL + PLACED ( 5832 6750 ) FS ;
    - FILLER_50 FILLER_ASAP7_75t_SL + PLACED ( 5940 6750 ) FS ;
    - FILLER_51 FILLER_ASAP7_75t_SL + PLACED ( 6048 6750 ) FS ;
    - FILLER_52 FILLER_ASAP7_75t_SL + PLACED ( 6156 6750 ) FS ;
    - FILLER_53 FILLER_ASAP7_75t_SL + PLACED ( 6264 6750 ) FS ;
    - FILLER_54 FILLER_ASAP7_75t_SL + PLACED ( 6372 6750 ) FS ;
    - FILLER_55 FILLER_ASAP7_75t_SL + PLACED ( 6480 6750 ) FS ;
    - FILLER_56 FILLER_ASAP7_75t_SL + PLACED ( 6588 6750 ) FS ;
    - FILLER_57 FILLER_ASAP7_75t_SL + PLACED ( 6696 6750 ) FS ;
    - FILLER_58 FILLER_ASAP7_75t_SL + PLACED ( 6804 6750 ) FS ;
    - FILLER_59 FILLER_ASAP7_75t_SL + PLACED ( 6912 6750 ) FS ;
    - FILLER_60 FILLER_ASAP7_75t_SL + PLACED ( 7020 6750 ) FS ;
    - FILLER_61 FILLER_ASAP7_75t_SL + PLACED ( 7128 6750 ) FS ;
    - FILLER_62 FILLER_ASAP7_75t_SL + PLACED ( 7236 6750 ) FS ;
    - FILLER_63 FILLER_ASAP7_75t_SL + PLACED ( 7344 6750 ) FS ;
    - FILLER_64 FILLER_ASAP7_75t_SL + PLACED ( 7452 6750 ) FS ;
    - FILLER_65 FILLER_ASAP7_75t_SL + PLACED ( 7560 6750 ) FS ;
    - FILLER_66 FILLER_ASAP7_75t_SL + PLACED ( 7668 6750 ) FS ;
    - FILLER_67 FILLER_ASAP7_75t_SL + PLACED ( 7776 6750 ) FS ;
    - FILLER_68 FILLER_ASAP7_75t_SL + PLACED ( 7884 6750 ) FS ;
    - FILLER_69 FILLER_ASAP7_75t_SL + PLACED ( 7992 6750 ) FS ;
    - FILLER_70 FILLER_ASAP7_75t_SL + PLACED ( 8100 6750 ) FS ;
    - FILLER_71 FILLER_ASAP7_75t_SL + PLACED ( 8208 6750 ) FS ;
    - FILLER_72 FILLER_ASAP7_75t_SL + PLACED ( 8316 6750 ) FS ;
    - FILLER_73 FILLER_ASAP7_75t_SL + PLACED ( 8424 6750 ) FS ;
    - FILLER_74 FILLER_ASAP7_75t_SL + PLACED ( 8532 6750 ) FS ;
    - FILLER_75 FILLER_ASAP7_75t_SL + PLACED ( 8640 6750 ) FS ;
    - FILLER_76 FILLER_ASAP7_75t_SL + PLACED ( 8748 6750 ) FS ;
    - FILLER_77 FILLER_ASAP7_75t_SL + PLACED ( 8856 6750 ) FS ;
    - FILLER_78 FILLER_ASAP7_75t_SL + PLACED ( 8964 6750 ) FS ;
    - FILLER_79 FILLER_ASAP7_75t_SL + PLACED ( 9072 6750 ) FS ;
    - FILLER_80 FILLER_ASAP7_75t_SL + PLACED ( 9180 6750 ) FS ;
    - FILLER_81 FILLER_ASAP7_75t_SL + PLACED ( 9288 6750 ) FS ;
    - FILLER_82 FILLER_ASAP7_75t_SL + PLACED ( 9396 6750 ) FS ;
    - FILLER_83 FILLER_ASAP7_75t_SL + PLACED ( 9504 6750 ) FS ;
    - FILLER_84 FILLER_ASAP7_75t_SL + PLACED ( 9612 6750 ) FS ;
    - FILLER_85 FILLER_ASAP7_75t_SL + PLACED ( 9720 6750 ) FS ;
    - FILLER_86 FILLER_ASAP7_75t_SL + PLACED ( 9828 6750 ) FS ;
    - FILLER_87 FILLER_ASAP7_75t_SL + PLACED ( 9936 6750 ) FS ;
    - FILLER_88 FILLER_ASAP7_75t_SL + PLACED ( 10044 6750 ) FS ;
    - FILLER_89 FILLER_ASAP7_75t_SL + PLACED ( 10152 6750 ) FS ;
    - FILLER_90 FILLER_ASAP7_75t_SL + PLACED ( 10260 6750 ) FS ;
    - FILLER_91 FILLER_ASAP7_75t_SL + PLACED ( 10368 6750 ) FS ;
    - FILLER_92 FILLER_ASAP7_75t_SL + PLACED ( 10476 6750 ) FS ;
    - FILLER_93 FILLER_ASAP7_75t_SL + PLACED ( 10584 6750 ) FS ;
    - FILLER_94 FILLER_ASAP7_75t_SL + PLACED ( 10692 6750 ) FS ;
    - FILLER_95 FILLER_ASAP7_75t_SL + PLACED ( 108 7020 ) N ;
    - FILLER_96 FILLER_ASAP7_75t_SL + PLACED ( 216 7020 ) N ;
    - FILLER_97 FILLER_ASAP7_75t_SL + PLACED ( 324 7020 ) N ;
    - FILLER_98 FILLER_ASAP7_75t_SL + PLACED ( 432 7020 ) N ;
    - FILLER_99 FILLER_ASAP7_75t_SL + PLACED ( 540 7020 ) N ;
    - FILLER_100 FILLER_ASAP7_75t_SL + PLACED ( 648 7020 ) N ;
    - FILLER_101 FILLER_ASAP7_75t_SL + PLACED ( 756 7020 ) N ;
    - FILLER_102 FILLER_ASAP7_75t_SL + PLACED ( 864 7020 ) N ;
    - FILLER_103 FILLER_ASAP7_75t_SL + PLACED ( 972 7020 ) N ;
    - FILLER_104 FILLER_ASAP7_75t_SL + PLACED ( 1080 7020 ) N ;
    - FILLER_105 FILLER_ASAP7_75t_SL + PLACED ( 1188 7020 ) N ;
    - FILLER_106 FILLER_ASAP7_75t_SL + PLACED ( 1296 7020 ) N ;
    - FILLER_107 FILLER_ASAP7_75t_SL + PLACED ( 1404 7020 ) N ;
    - FILLER_108 FILLER_ASAP7_75t_SL + PLACED ( 1512 7020 ) N ;
    - FILLER_109 FILLER_ASAP7_75t_SL + PLACED ( 1620 7020 ) N ;
    - FILLER_110 FILLER_ASAP7_75t_SL + PLACED ( 1728 7020 ) N ;
    - FILLER_111 FILLER_ASAP7_75t_SL + PLACED ( 1836 7020 ) N ;
    - FILLER_112 FILLER_ASAP7_75t_SL + PLACED ( 1944 7020 ) N ;
    - FILLER_113 FILLER_ASAP7_75t_SL + PLACED ( 2052 7020 ) N ;
    - FILLER_114 FILLER_ASAP7_75t_SL + PLACED ( 2160 7020 ) N ;
    - FILLER_115 FILLER_ASAP7_75t_SL + PLACED ( 2268 7020 ) N ;
    - FILLER_116 FILLER_ASAP7_75t_SL + PLACED ( 2376 7020 ) N ;
    - FILLER_117 FILLER_ASAP7_75t_SL + PLACED ( 2484 7020 ) N ;
    - FILLER_118 FILLER_ASAP7_75t_SL + PLACED ( 2592 7020 ) N ;
    - FILLER_119 FILLER_ASAP7_75t_SL + PLACED ( 2700 7020 ) N ;
    - FILLER_120 FILLER_ASAP7_75t_SL + PLACED ( 2808 7020 ) N ;
    - FILLER_121 FILLER_ASAP7_75t_SL + PLACED ( 2916 7020 ) N ;
    - FILLER_122 FILLER_ASAP7_75t_SL + PLACED ( 3024 7020 ) N ;
    - FILLER_123 FILLER_ASAP7_75t_SL + PLACED ( 3132 7020 ) N ;
    - FILLER_124 FILLER_ASAP7_75t_SL + PLACED ( 3240 7020 ) N ;
    - FILLER_125 FILLER_ASAP7_75t_SL + PLACED ( 3348 7020 ) N ;
    - FILLER_126 FILLER_ASAP7_75t_SL + PLACED ( 3456 7020 ) N ;
    - FILLER_127 FILLER_ASAP7_75t_SL + PLACED ( 3564 7020 ) N ;
    - FILLER_128 FILLER_ASAP7_75t_SL + PLACED ( 3672 7020 ) N ;
    - FILLER_129 FILLER_ASAP7_75t_SL + PLACED ( 3780 7020 ) N ;
    - FILLER_130 FILLER_ASAP7_75t_SL + PLACED ( 3888 7020 ) N ;
    - FILLER_131 FILLER_ASAP7_75t_SL + PLACED ( 3996 7020 ) N ;
    - FILLER_132 FILLER_ASAP7_75t_SL + PLACED ( 4104 7020 ) N ;
    - FILLER_133 FILLER_ASAP7_75t_SL + PLACED ( 4212 7020 ) N ;
    - FILLER_134 FILLER_ASAP7_75t_SL + PLACED ( 4320 7020 ) N ;
    - FILLER_135 FILLER_ASAP7_75t_SL + PLACED ( 4428 7020 ) N ;
    - FILLER_136 FILLER_ASAP7_75t_SL + PLACED ( 4536 7020 ) N ;
    - FILLER_137 FILLER_ASAP7_75t_SL + PLACED ( 4644 7020 ) N ;
    - FILLER_138 FILLER_ASAP7_75t_SL + PLACED ( 4752 7020 ) N ;
    - FILLER_139 FILLER_ASAP7_75t_SL + PLACED ( 4860 7020 ) N ;
    - FILLER_140 FILLER_ASAP7_75t_SL + PLACED ( 4968 7020 ) N ;
    - FILLER_141 FILLER_ASAP7_75t_SL + PLACED ( 5076 7020 ) N ;
    - FILLER_142 FILLER_ASAP7_75t_SL + PLACED ( 5184 7020 ) N ;
    - FILLER_143 FILLER_ASAP7_75t_SL + PLACED ( 5292 7020 ) N ;
    - FILLER_144 FILLER_ASAP7_75t_SL + PLACED ( 5400 7020 ) N ;
    - FILLER_145 FILLER_ASAP7_75t_SL + PLACED ( 5508 7020 ) N ;
    - FILLER_146 FILLER_ASAP7_75t_SL + PLACED ( 5616 7020 ) N ;
    - FILLER_147 FILLER_ASAP7_75t_SL + PLACED ( 5724 7020 ) N ;
    - FILLER_148 FILLER_ASAP7_75t_SL + PLACED ( 5832 7020 ) N ;
    - FILLER_149 FILLER_ASAP7_75t_SL + PLACED ( 5940 7020 ) N ;
    - FILLER_150 FILLER_ASAP7_75t_SL + PLACED ( 6048 7020 ) N ;
    - FILLER_151 FILLER_ASAP7_75t_SL + PLACED ( 6156 7020 ) N ;
    - FILLER_152 FILLER_ASAP7_75t_SL + PLACED ( 6264 7020 ) N ;
    - FILLER_153 FILLER_ASAP7_75t_SL + PLACED ( 6372 7020 ) N ;
    - FILLER_154 FILLER_ASAP7_75t_SL + PLACED ( 6480 7020 ) N ;
    - FILLER_155 FILLER_ASAP7_75t_SL + PLACED ( 6588 7020 ) N ;
    - FILLER_156 FILLER_ASAP7_75t_SL + PLACED ( 6696 7020 ) N ;
    - FILLER_157 FILLER_ASAP7_75t_SL + PLACED ( 6804 7020 ) N ;
    - FILLER_158 FILLER_ASAP7_75t_SL + PLACED ( 6912 7020 ) N ;
    - FILLER_159 FILLER_ASAP7_75t_SL + PLACED ( 7020 7020 ) N ;
    - FILLER_160 FILLER_ASAP7_75t_SL + PLACED ( 7128 7020 ) N ;
    - FILLER_161 FILLER_ASAP7_75t_SL + PLACED ( 7236 7020 ) N ;
    - FILLER_162 FILLER_ASAP7_75t_SL + PLACED ( 7344 7020 ) N ;
    - FILLER_163 FILLER_ASAP7_75t_SL + PLACED ( 7452 7020 ) N ;
    - FILLER_164 FILLER_ASAP7_75t_SL + PLACED ( 7560 7020 ) N ;
    - FILLER_165 FILLER_ASAP7_75t_SL + PLACED ( 7668 7020 ) N ;
    - FILLER_166 FILLER_ASAP7_75t_SL + PLACED ( 7776 7020 ) N ;
    - FILLER_167 FILLER_ASAP7_75t_SL + PLACED ( 7884 7020 ) N ;
    - FILLER_168 FILLER_ASAP7_75t_SL + PLACED ( 7992 7020 ) N ;
    - FILLER_169 FILLER_ASAP7_75t_SL + PLACED ( 8100 7020 ) N ;
    - FILLER_170 FILLER_ASAP7_75t_SL + PLACED ( 8208 7020 ) N ;
    - FILLER_171 FILLER_ASAP7_75t_SL + PLACED ( 8316 7020 ) N ;
    - FILLER_172 FILLER_ASAP7_75t_SL + PLACED ( 8424 7020 ) N ;
    - FILLER_173 FILLER_ASAP7_75t_SL + PLACED ( 8532 7020 ) N ;
    - FILLER_174 FILLER_ASAP7_75t_SL + PLACED ( 8640 7020 ) N ;
    - FILLER_175 FILLER_ASAP7_75t_SL + PLACED ( 8748 7020 ) N ;
    - FILLER_176 FILLER_ASAP7_75t_SL + PLACED ( 8856 7020 ) N ;
    - FILLER_177 FILLER_ASAP7_75t_SL + PLACED ( 8964 7020 ) N ;
    - FILLER_178 FILLER_ASAP7_75t_SL + PLACED ( 9072 7020 ) N ;
    - FILLER_179 FILLER_ASAP7_75t_SL + PLACED ( 9180 7020 ) N ;
    - FILLER_180 FILLER_ASAP7_75t_SL + PLACED ( 9288 7020 ) N ;
    - FILLER_181 FILLER_ASAP7_75t_SL + PLACED ( 9396 7020 ) N ;
    - FILLER_182 FILLER_ASAP7_75t_SL + PLACED ( 9504 7020 ) N ;
    - FILLER_183 FILLER_ASAP7_75t_SL + PLACED ( 9612 7020 ) N ;
    - FILLER_184 FILLER_ASAP7_75t_SL + PLACED ( 9720 7020 ) N ;
    - FILLER_185 FILLER_ASAP7_75t_SL + PLACED ( 9828 7020 ) N ;
    - FILLER_186 FILLER_ASAP7_75t_SL + PLACED ( 9936 7020 ) N ;
    - FILLER_187 FILLER_ASAP7_75t_SL + PLACED ( 10044 7020 ) N ;
    - FILLER_188 FILLER_ASAP7_75t_SL + PLACED ( 10152 7020 ) N ;
    - FILLER_189 FILLER_ASAP7_75t_SL + PLACED ( 10260 7020 ) N ;
    - FILLER_190 FILLER_ASAP7_75t_SL + PLACED ( 10368 7020 ) N ;
    - FILLER_191 FILLER_ASAP7_75t_SL + PLACED ( 10476 7020 ) N ;
    - FILLER_192 FILLER_ASAP7_75t_SL + PLACED ( 10584 7020 ) N ;
    - FILLER_193 FILLER_ASAP7_75t_SL + PLACED ( 10692 7020 ) N ;
    - FILLER_194 FILLER_ASAP7_75t_SL + PLACED ( 108 7290 ) FS ;
    - FILLER_195 FILLER_ASAP7_75t_SL + PLACED ( 216 7290 ) FS ;
    - FILLER_196 FILLER_ASAP7_75t_SL + PLACED ( 324 7290 ) FS ;
    - FILLER_197 FILLER_ASAP7_75t_SL + PLACED ( 432 7290 ) FS ;
    - FILLER_198 FILLER_ASAP7_75t_SL + PLACED ( 540 7290 ) FS ;
    - FILLER_199 FILLER_ASAP7_75t_SL + PLACED ( 648 7290 ) FS ;
END COMPONENTS
END DESIGN
