VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pcr_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 700 BY 176 STEP 54 270 ;
COMPONENTS 13 ;
    - u_bank0 fakeram7_256x32 + FIXED ( 2160 3240 ) FN ;
    - u_bank1 fakeram7_256x32 + FIXED ( 17540 3240 ) N ;
    - in_buf BUFx2_ASAP7_75t_R + PLACED ( 36000 20250 ) N ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 33000 20250 ) N ;
    - flop1 SDFHx1_ASAP7_75t_R + PLACED ( 33000 21060 ) N ;
    - out_buf BUFx2_ASAP7_75t_R + PLACED ( 36000 21060 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 30000 20250 ) N ;
    - gate0 ICGx1_ASAP7_75t_R + PLACED ( 30000 21870 ) N ;
    - tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 32000 21870 ) N ;
    - sync0_scan_enable_n INVx1_ASAP7_75t_R + PLACED ( 33000 21870 ) N ;
    - sync0_scan_mux AO22x1_ASAP7_75t_R + PLACED ( 34000 21870 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 36000 21870 ) N ;
    - sync0 DFFASRHQNx1_ASAP7_75t_R + PLACED ( 33000 22140 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 25000 ) W ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 26000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 27000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M6 ( -12 -12 ) ( 12 12 ) + PLACED ( 40000 28000 ) W ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -144 -500 ) ( 144 500 ) + FIXED ( 20000 49500 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -144 -500 ) ( 144 500 ) + FIXED ( 30000 49500 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 20000 0 ) ( 20000 50000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 38880 1080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 30000 0 ) ( 30000 50000 ) ;
END SPECIALNETS
NETS 14 ;
    - clk ( PIN clk ) ( flop0 CLK ) ( flop1 CLK ) ( gate0 CLK ) + USE CLOCK ;
    - gclk ( gate0 GCLK ) ( sync0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( gate0 SE ) ( sync0_scan_mux A1 ) ( sync0_scan_enable_n A ) + USE SIGNAL ;
    - sync0_scan_enable_n ( sync0_scan_enable_n Y ) ( sync0_scan_mux B1 ) + USE SIGNAL ;
    - high ( tie_hi H ) ( sync0 SETN ) ( sync0 RESETN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( in_buf A ) + USE SIGNAL ;
    - scan_head ( in_buf Y ) ( flop0 SI ) + USE SIGNAL ;
    - q0 ( flop0 QN ) ( flop1 SI ) ( flop1 D ) ( sync0_scan_mux B2 ) + USE SIGNAL ;
    - q1 ( flop1 QN ) ( sync0_scan_mux A2 ) ( flop0 D ) ( gate0 ENA ) + USE SIGNAL ;
    - sync0_scan_d ( sync0_scan_mux Y ) ( hold1 A ) + USE SIGNAL ;
    - sync0_d ( hold1 Y ) ( sync0 D ) + USE SIGNAL ;
    - q2 ( sync0 QN ) ( out_buf A ) + USE SIGNAL ;
    - scan_out[0] ( out_buf Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
