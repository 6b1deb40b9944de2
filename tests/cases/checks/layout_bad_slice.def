VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rate_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12150 18225 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 185 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 16875 FS DO 185 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - flop_a SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_SL + PLACED ( 4320 1080 ) N ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - hold7 HB1xp67_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
    - hold8 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -6075 -144 ) ( 6075 144 )
        + FIXED ( 6075 12144 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 12138 9112 ) N ;
    - lvl_valid[0] + NET lvl_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 12138 6000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 12138 7000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -48 ) ( 12 48 )
        + PLACED ( 12138 8000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 15188 ) ( 12150 15188 )
      NEW M6 288 + SHAPE STRIPE ( 0 12144 ) ( 12150 12144 ) ;
END SPECIALNETS
NETS 7 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) + USE SIGNAL ;
    - lvl_valid[0] ( PIN lvl_valid[0] ) ( hold8 A ) + USE SIGNAL ;
    - flop_a_q ( flop_a QN ) ( hold7 A ) + USE SIGNAL ;
    - hold7_out ( hold7 Y ) ( flop_b SI ) + USE SIGNAL
      + ROUTED M6 ( 1000 9000 ) ( 6000 * ) ;
    - hold8_out ( hold8 Y ) ( flop_a D ) + USE SIGNAL
      + ROUTED M5 ( 3000 2000 ) ( * 4000 ) VIA56 ( 8000 * ) ;
    - scan_out[0] ( flop_b QN ) ( buffer1 A ) ( buffer1 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
