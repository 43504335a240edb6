VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad_block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;

ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 0 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 0 1890 FS DO 80 BY 1 STEP 54 0 ;

TRACKS X 16 DO 68 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 34 STEP 64 LAYER M7 ;

COMPONENTS 29 ;
- tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- ff0 DFFHQNx1_ASAP7_75t_SL + PLACED ( 108 0 ) N ;
- ff1 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1188 0 ) N ;
- fill_0 FILLERxp5_ASAP7_75t_L + PLACED ( 2268 0 ) N ;
- ff2 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2322 0 ) N ;
- ff3 DFFHQNx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
- ff4 DFFHQNx1_ASAP7_75t_SL + PLACED ( 1134 270 ) FS ;
- ff5 DFFHQNx1_ASAP7_75t_SL + PLACED ( 2268 270 ) FS ;
- ig0 ICGx1_ASAP7_75t_L + PLACED ( 3348 270 ) FS ;
- ff6 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 540 ) N ;
- ff7 DFFHQNx1_ASAP7_75t_L + PLACED ( 1134 540 ) N ;
- ff8 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 540 ) N ;
- ao0 AO222x2_ASAP7_75t_SL + PLACED ( 3402 540 ) N ;
- ff9 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
- ff10 DFFHQNx1_ASAP7_75t_L + PLACED ( 1134 810 ) FS ;
- ff11 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 810 ) FS ;
- cb0 BUFx2_ASAP7_75t_L + PLACED ( 3402 810 ) FS ;
- h1 HB4xp67_ASAP7_75t_SL + PLACED ( 3726 810 ) FS ;
- h2 HB4xp67_ASAP7_75t_SL + PLACED ( 0 1080 ) N ;
- h3 HB4xp67_ASAP7_75t_SL + PLACED ( 432 1080 ) N ;
- h4 HB4xp67_ASAP7_75t_SL + PLACED ( 864 1080 ) N ;
- h5 HB4xp67_ASAP7_75t_SL + PLACED ( 1296 1080 ) N ;
- h6 HB4xp67_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
- h7 HB4xp67_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
- ao1 AO222x2_ASAP7_75t_SL + PLACED ( 0 1350 ) FS ;
- inv0 INVx1_ASAP7_75t_SL + PLACED ( 648 1350 ) FS ;
- fill_1 FILLER_ASAP7_75t_L + PLACED ( 810 1350 ) FS ;
- tie0 TIELOx1_ASAP7_75t_SL + PLACED ( 1026 1350 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 1620 ) N ;
END COMPONENTS

PINS 3 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 3444 0 ) N ;
- q + NET q_out + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 0 ) ( 16 64 ) + PLACED ( 208 2096 ) N ;
- enable + NET enable + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 1485 ) N ;
END PINS

BLOCKAGES 2 ;
- LAYER M7
  RECT ( 3000 0 ) ( 3040 2160 ) ;
- LAYER M7
  RECT ( 1920 0 ) ( 1952 2160 ) ;
END BLOCKAGES

SPECIALNETS 1 ;
- VDD + USE POWER
  + ROUTED M7 64 + SHAPE STRIPE ( 1000 0 ) ( 1000 2160 ) ;
END SPECIALNETS

NETS 12 ;
- core_clk ( PIN core_clk ) ( cb0 A ) + USE CLOCK
  + ROUTED M5 ( 3444 24 ) ( * 945 ) VIA45
    NEW M4 ( 3444 945 ) VIA34
    NEW M3 ( 3444 945 ) VIA23
    NEW M2 ( 3444 945 ) VIA12 ;
- clk_trunk ( cb0 Y ) ( ff0 CLK ) ( ff1 CLK ) ( ff2 CLK ) ( ff3 CLK ) ( ff4 CLK ) ( ig0 CLK ) ( h1 A ) + USE CLOCK
  + ROUTED M2 ( 200 135 ) ( 3600 * ) ;
- gclk ( ig0 GCLK ) ( ff5 CLK ) + USE CLOCK
  + ROUTED M2 ( 2500 405 ) ( 3500 * ) ;
- clk_d1 ( h1 Y ) ( h2 A ) + USE CLOCK
  + ROUTED M3 ( 3915 945 ) ( * 2000 ) ;
- clk_d2 ( h2 Y ) ( h3 A ) + USE CLOCK
  + ROUTED M5 ( 300 1200 ) ( 500 * ) ;
- clk_d3 ( h3 Y ) ( h4 A ) + USE CLOCK
  + ROUTED M5 ( 700 1200 ) ( 900 * )
    NEW M1 ( 936 1215 ) VIA12
    NEW M2 ( 936 1215 ) VIA23
    NEW M3 ( 936 1215 ) ( * 1515 ) VIA34
    NEW M4 ( 936 1515 ) VIA45 ;
- clk_d4 ( h4 Y ) ( h5 A ) + USE CLOCK
  + ROUTED M5 ( 1100 1200 ) ( 1400 * ) ;
- clk_d5 ( h5 Y ) ( h6 A ) + USE CLOCK
  + ROUTED M5 ( 1500 1200 ) ( 1800 * )
    NEW M1 ( 1782 1215 ) VIA12
    NEW M2 ( 1782 1215 ) ( 1764 * ) VIA23
    NEW M2 ( 1764 1215 ) RECT ( -14 -9 40 9 )
    NEW M3 ( 1764 1215 ) ( * 1203 ) VIA34
    NEW M4 ( 1764 1203 ) ( 1728 * ) VIA45 ;
- clk_d6 ( h6 Y ) ( h7 A ) + USE CLOCK
  + ROUTED M5 ( 1900 1200 ) ( 2200 * ) ;
- clk_late ( h7 Y ) ( ff6 CLK ) ( ff7 CLK ) ( ff8 CLK ) ( ff9 CLK ) ( ff10 CLK ) ( ff11 CLK ) + USE CLOCK
  + ROUTED M2 ( 200 675 ) ( 2500 * ) ;
- q_out ( PIN q ) ( ff11 QN ) + USE SIGNAL
  + ROUTED M7 ( 400 200 ) ( * 1800 )
    NEW M7 ( 80 200 ) ( * 1800 ) ;
- enable ( PIN enable ) ( ig0 ENA ) + USE SIGNAL ;
END NETS

END DESIGN
