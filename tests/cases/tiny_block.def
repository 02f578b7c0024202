# ============================================================================
# tiny_block.def
# Small rectangular block with SLVT, hold cells and clock skew
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;
ROW ROW_0 asap7sc7p5t 1026 1080 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1026 1350 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1026 1620 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1026 1890 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1026 2160 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1026 2430 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1026 2700 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1026 2970 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1026 3240 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1026 3510 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1026 3780 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1026 4050 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1026 4320 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1026 4590 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1026 4860 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1026 5130 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1026 5400 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1026 5670 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1026 5940 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1026 6210 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1026 6480 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1026 6750 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1026 7020 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1026 7290 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1026 7560 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1026 7830 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1026 8100 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1026 8370 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1026 8640 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1026 8910 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1026 9180 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1026 9450 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1026 9720 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1026 9990 FS DO 184 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1026 10260 N DO 184 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1026 10530 FS DO 184 BY 1 STEP 54 0 ;
TRACKS X 36 DO 333 STEP 36 LAYER M1 ;
TRACKS Y 36 DO 333 STEP 36 LAYER M1 ;
TRACKS X 18 DO 333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 333 STEP 36 LAYER M2 ;
TRACKS X 18 DO 333 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 45 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 44 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 44 STEP 270 LAYER M2 ;
TRACKS X 36 DO 333 STEP 36 LAYER M3 ;
TRACKS Y 36 DO 333 STEP 36 LAYER M3 ;
TRACKS X 51 DO 249 STEP 48 LAYER M4 ;
TRACKS Y 51 DO 249 STEP 48 LAYER M4 ;
TRACKS X 48 DO 249 STEP 48 LAYER M5 ;
TRACKS Y 48 DO 249 STEP 48 LAYER M5 ;
TRACKS X 64 DO 187 STEP 64 LAYER M6 ;
TRACKS Y 64 DO 187 STEP 64 LAYER M6 ;
TRACKS X 64 DO 187 STEP 64 LAYER M7 ;
TRACKS Y 64 DO 187 STEP 64 LAYER M7 ;
TRACKS X 80 DO 149 STEP 80 LAYER M8 ;
TRACKS Y 80 DO 149 STEP 80 LAYER M8 ;
TRACKS X 80 DO 149 STEP 80 LAYER M9 ;
TRACKS Y 80 DO 149 STEP 80 LAYER M9 ;
TRACKS X 80 DO 149 STEP 80 LAYER Pad ;
TRACKS Y 80 DO 149 STEP 80 LAYER Pad ;
COMPONENTS 21 ;
    - clock_delay_0 BUFx2_ASAP7_75t_SL + PLACED ( 4212 5670 ) FS ;
    - clock_delay_1 BUFx2_ASAP7_75t_SL + PLACED ( 4968 5670 ) FS ;
    - clock_delay_10 BUFx2_ASAP7_75t_SL + PLACED ( 5832 5400 ) N ;
    - clock_delay_11 BUFx2_ASAP7_75t_SL + PLACED ( 5562 5400 ) N ;
    - clock_delay_2 BUFx2_ASAP7_75t_SL + PLACED ( 5238 5670 ) FS ;
    - clock_delay_3 BUFx2_ASAP7_75t_SL + PLACED ( 5400 5940 ) N ;
    - clock_delay_4 BUFx2_ASAP7_75t_SL + PLACED ( 5508 5670 ) FS ;
    - clock_delay_5 BUFx2_ASAP7_75t_SL + PLACED ( 6048 5670 ) FS ;
    - clock_delay_6 BUFx2_ASAP7_75t_SL + PLACED ( 5940 5940 ) N ;
    - clock_delay_7 BUFx2_ASAP7_75t_SL + PLACED ( 5670 5940 ) N ;
    - clock_delay_8 BUFx2_ASAP7_75t_SL + PLACED ( 6210 5940 ) N ;
    - clock_delay_9 BUFx2_ASAP7_75t_SL + PLACED ( 5778 5670 ) FS ;
    - hold1 HB4xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5292 4860 ) N ;
    - hold2 HB4xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5184 5400 ) N ;
    - hold3 HB2xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 4968 5130 ) FS ;
    - hold4 HB1xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 5670 4860 ) N ;
    - hold5 HB2xp67_ASAP7_75t_L + SOURCE TIMING + PLACED ( 2646 5400 ) N ;
    - i1 INVx1_ASAP7_75t_SL + PLACED ( 6264 3780 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2538 5670 ) FS ;
    - r2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 3942 5400 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 5238 5130 ) FS ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5715 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 5811 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6288 42 ) N ;
END PINS
NETS 23 ;
    - a ( r2 D ) ( r1 QN ) + USE SIGNAL ;
    - b ( r2 QN ) ( hold1 A ) + USE SIGNAL ;
    - c ( r3 QN ) ( i1 A ) + USE SIGNAL ;
    - clock_0 ( clock_delay_1 A ) ( clock_delay_0 Y ) + USE SIGNAL ;
    - clock_1 ( clock_delay_2 A ) ( clock_delay_1 Y ) + USE SIGNAL ;
    - clock_10 ( clock_delay_11 A ) ( clock_delay_10 Y ) + USE SIGNAL ;
    - clock_11 ( r3 CLK ) ( clock_delay_11 Y ) + USE SIGNAL ;
    - clock_2 ( clock_delay_3 A ) ( clock_delay_2 Y ) + USE SIGNAL ;
    - clock_3 ( clock_delay_4 A ) ( clock_delay_3 Y ) + USE SIGNAL ;
    - clock_4 ( clock_delay_5 A ) ( clock_delay_4 Y ) + USE SIGNAL ;
    - clock_5 ( clock_delay_6 A ) ( clock_delay_5 Y ) + USE SIGNAL ;
    - clock_6 ( clock_delay_7 A ) ( clock_delay_6 Y ) + USE SIGNAL ;
    - clock_7 ( clock_delay_8 A ) ( clock_delay_7 Y ) + USE SIGNAL ;
    - clock_8 ( clock_delay_9 A ) ( clock_delay_8 Y ) + USE SIGNAL ;
    - clock_9 ( clock_delay_9 Y ) ( clock_delay_10 A ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( r2 CLK ) ( r1 CLK ) ( clock_delay_0 A ) + USE SIGNAL ;
    - d ( PIN d ) ( hold5 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - net2 ( hold2 Y ) ( hold3 A ) + USE SIGNAL ;
    - net3 ( hold3 Y ) ( hold4 A ) + USE SIGNAL ;
    - net4 ( hold4 Y ) ( r3 D ) + USE SIGNAL ;
    - net5 ( hold5 Y ) ( r1 D ) + USE SIGNAL ;
    - q ( PIN q ) ( i1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
