VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trg_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25920 10800 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 480 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 0 10530 FS DO 480 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_decode.sym_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_eb.read_index_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - u_eb.u_sync_write.meta_q\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
    - u_accum.crc_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 8640 540 ) N ;
    - _00100_ BUFx2_ASAP7_75t_R + PLACED ( 12960 5400 ) N ;
    - _00101_ BUFx2_ASAP7_75t_R + PLACED ( 25000 540 ) N ;
    - _00102_ BUFx2_ASAP7_75t_R + UNPLACED ;
END COMPONENTS
PINS 9 ;
    - lane_clk + NET lane_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 12000 42 ) N ;
    - lane_sym[0] + NET lane_sym[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 5004 10758 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9036 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9084 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10044 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 10140 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11004 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 11100 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -60 -5400 ) ( 60 5400 )
        + FIXED ( 1080 5400 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 12000 5000 ) ( 14000 6000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M6 120 + SHAPE STRIPE ( 1080 0 ) ( 1080 10800 ) ;
END SPECIALNETS
NETS 12 ;
    - lane_clk ( PIN lane_clk ) ( u_decode.sym_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_eb.read_index_q\[0\]$_DFF_P_ CLK ) ( u_eb.u_sync_write.meta_q\[0\]$_DFF_P_ CLK )
      ( u_accum.crc_q\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - lane_sym[0] ( PIN lane_sym[0] ) ( _00100_ A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_decode.sym_q\[0\]$_DFF_P_ SE ) ( u_eb.u_sync_write.meta_q\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_decode.sym_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_eb.u_sync_write.meta_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _00001_ ( u_decode.sym_q\[0\]$_DFF_P_ QN ) ( u_eb.read_index_q\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - _00002_ ( u_eb.read_index_q\[0\]$_DFF_P_ QN ) ( _00101_ A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( _00101_ Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_eb.u_sync_write.meta_q\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - _00003_ ( _00100_ Y ) ( u_eb.read_index_q\[0\]$_DFF_P_ SE ) + USE SIGNAL
      + ROUTED M6 ( 12960 5400 ) ( 4320 * ) ;
    - _00004_ ( u_accum.crc_q\[0\]$_DFF_P_ QN ) ( u_eb.u_sync_write.meta_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
