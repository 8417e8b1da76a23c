# Written by tests/cases/patch/make_patch_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN patch_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 8640 ) ;
ROW row_0 asap7sc7p5t 0 0 N DO 160 BY 1 STEP 54 0 ;
ROW row_1 asap7sc7p5t 0 270 FS DO 160 BY 1 STEP 54 0 ;
ROW row_2 asap7sc7p5t 0 540 N DO 160 BY 1 STEP 54 0 ;
ROW row_3 asap7sc7p5t 0 810 FS DO 160 BY 1 STEP 54 0 ;
ROW row_4 asap7sc7p5t 0 1080 N DO 160 BY 1 STEP 54 0 ;
ROW row_5 asap7sc7p5t 0 1350 FS DO 160 BY 1 STEP 54 0 ;
ROW row_6 asap7sc7p5t 0 1620 N DO 160 BY 1 STEP 54 0 ;
ROW row_7 asap7sc7p5t 0 1890 FS DO 160 BY 1 STEP 54 0 ;
ROW row_8 asap7sc7p5t 0 2160 N DO 160 BY 1 STEP 54 0 ;
ROW row_9 asap7sc7p5t 0 2430 FS DO 160 BY 1 STEP 54 0 ;
ROW row_10 asap7sc7p5t 0 2700 N DO 160 BY 1 STEP 54 0 ;
ROW row_11 asap7sc7p5t 0 2970 FS DO 160 BY 1 STEP 54 0 ;
ROW row_12 asap7sc7p5t 0 3240 N DO 160 BY 1 STEP 54 0 ;
ROW row_13 asap7sc7p5t 0 3510 FS DO 160 BY 1 STEP 54 0 ;
ROW row_14 asap7sc7p5t 0 3780 N DO 160 BY 1 STEP 54 0 ;
ROW row_15 asap7sc7p5t 0 4050 FS DO 160 BY 1 STEP 54 0 ;
ROW row_16 asap7sc7p5t 0 4320 N DO 160 BY 1 STEP 54 0 ;
ROW row_17 asap7sc7p5t 0 4590 FS DO 160 BY 1 STEP 54 0 ;
ROW row_18 asap7sc7p5t 0 4860 N DO 160 BY 1 STEP 54 0 ;
ROW row_19 asap7sc7p5t 0 5130 FS DO 160 BY 1 STEP 54 0 ;
ROW row_20 asap7sc7p5t 0 5400 N DO 160 BY 1 STEP 54 0 ;
ROW row_21 asap7sc7p5t 0 5670 FS DO 160 BY 1 STEP 54 0 ;
ROW row_22 asap7sc7p5t 0 5940 N DO 160 BY 1 STEP 54 0 ;
ROW row_23 asap7sc7p5t 0 6210 FS DO 160 BY 1 STEP 54 0 ;
ROW row_24 asap7sc7p5t 0 6480 N DO 160 BY 1 STEP 54 0 ;
ROW row_25 asap7sc7p5t 0 6750 FS DO 160 BY 1 STEP 54 0 ;
ROW row_26 asap7sc7p5t 0 7020 N DO 160 BY 1 STEP 54 0 ;
ROW row_27 asap7sc7p5t 0 7290 FS DO 160 BY 1 STEP 54 0 ;
ROW row_28 asap7sc7p5t 0 7560 N DO 160 BY 1 STEP 54 0 ;
ROW row_29 asap7sc7p5t 0 7830 FS DO 160 BY 1 STEP 54 0 ;
ROW row_30 asap7sc7p5t 0 8100 N DO 160 BY 1 STEP 54 0 ;
ROW row_31 asap7sc7p5t 0 8370 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_buf0 BUFx2_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
- u_inv0 INVx1_ASAP7_75t_R + FIXED ( 2160 1620 ) N ;
- u_nand0 NAND2xp5_ASAP7_75t_R + FIXED ( 3240 1080 ) N ;
- u_nor0 NOR2xp33_ASAP7_75t_R + FIXED ( 3780 2160 ) N ;
- u_buf1 BUFx2_ASAP7_75t_R + FIXED ( 4320 1620 ) N ;
- u_inv1 INVx1_ASAP7_75t_R + FIXED ( 1620 3240 ) N ;
- u_and0 AND2x2_ASAP7_75t_R + FIXED ( 2700 3780 ) N ;
- u_buf2 BUFx2_ASAP7_75t_R + FIXED ( 3780 3510 ) FS ;
END COMPONENTS
PINS 24 ;
- in0 + NET in0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1500 0 ) N ;
- in1 + NET in1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 2988 0 ) N ;
- out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 2412 ) N ;
- out1 + NET out1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 4332 ) N ;
- held_corner_m3_west + NET held_corner_m3 + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 5787 ) N ;
- held_corner_m3_east + NET held_corner_m3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -36 -9 ) ( 0 9 ) + PLACED ( 8640 5787 ) N ;
- eco_corner_m3_west + NET eco_corner_m3 + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 6057 ) N ;
- eco_corner_m3_east + NET eco_corner_m3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -36 -9 ) ( 0 9 ) + PLACED ( 8640 6057 ) N ;
- held_plain_m3_west + NET held_plain_m3 + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 6597 ) N ;
- held_plain_m3_east + NET held_plain_m3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -36 -9 ) ( 0 9 ) + PLACED ( 8640 6597 ) N ;
- eco_plain_m3_west + NET eco_plain_m3 + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( 0 -9 ) ( 36 9 ) + PLACED ( 0 6867 ) N ;
- eco_plain_m3_east + NET eco_plain_m3 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -36 -9 ) ( 0 9 ) + PLACED ( 8640 6867 ) N ;
- held_end_m5_west + NET held_end_m5 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 7212 ) N ;
- held_end_m5_east + NET held_end_m5 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 8640 7212 ) N ;
- eco_end_m5_west + NET eco_end_m5 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 48 12 ) + PLACED ( 0 7596 ) N ;
- eco_end_m5_east + NET eco_end_m5 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -48 -12 ) ( 0 12 ) + PLACED ( 8640 7596 ) N ;
- held_end_m2_south + NET held_end_m2 + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 6129 0 ) N ;
- held_end_m2_north + NET held_end_m2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -36 ) ( 9 0 ) + PLACED ( 6129 8640 ) N ;
- eco_end_m2_south + NET eco_end_m2 + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 36 ) + PLACED ( 6417 0 ) N ;
- eco_end_m2_north + NET eco_end_m2 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -36 ) ( 9 0 ) + PLACED ( 6417 8640 ) N ;
- held_corner_m4_south + NET held_corner_m4 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 6732 0 ) N ;
- held_corner_m4_north + NET held_corner_m4 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 6732 8640 ) N ;
- eco_corner_m4_south + NET eco_corner_m4 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 7116 0 ) N ;
- eco_corner_m4_north + NET eco_corner_m4 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -48 ) ( 12 0 ) + PLACED ( 7116 8640 ) N ;
END PINS
NETS 20 ;
- in0 ( PIN in0 ) ( u_buf0 A ) + USE SIGNAL ;
- in1 ( PIN in1 ) ( u_nand0 B ) ( u_inv1 A ) + USE SIGNAL ;
- n0 ( u_buf0 Y ) ( u_inv0 A ) ( u_and0 A ) + USE SIGNAL ;
- n1 ( u_inv0 Y ) ( u_nand0 A ) + USE SIGNAL ;
- n2 ( u_nand0 Y ) ( u_nor0 A ) + USE SIGNAL ;
- n3 ( u_inv1 Y ) ( u_nor0 B ) ( u_and0 B ) + USE SIGNAL ;
- n4 ( u_nor0 Y ) ( u_buf1 A ) + USE SIGNAL ;
- n5 ( u_and0 Y ) ( u_buf2 A ) + USE SIGNAL ;
- out0 ( u_buf1 Y ) ( PIN out0 ) + USE SIGNAL ;
- out1 ( u_buf2 Y ) ( PIN out1 ) + USE SIGNAL ;
- held_corner_m3 ( PIN held_corner_m3_west ) ( PIN held_corner_m3_east ) + USE SIGNAL ;
- eco_corner_m3 ( PIN eco_corner_m3_west ) ( PIN eco_corner_m3_east ) + USE SIGNAL ;
- held_plain_m3 ( PIN held_plain_m3_west ) ( PIN held_plain_m3_east ) + USE SIGNAL ;
- eco_plain_m3 ( PIN eco_plain_m3_west ) ( PIN eco_plain_m3_east ) + USE SIGNAL ;
- held_end_m5 ( PIN held_end_m5_west ) ( PIN held_end_m5_east ) + USE SIGNAL ;
- eco_end_m5 ( PIN eco_end_m5_west ) ( PIN eco_end_m5_east ) + USE SIGNAL ;
- held_end_m2 ( PIN held_end_m2_south ) ( PIN held_end_m2_north ) + USE SIGNAL ;
- eco_end_m2 ( PIN eco_end_m2_south ) ( PIN eco_end_m2_north ) + USE SIGNAL ;
- held_corner_m4 ( PIN held_corner_m4_south ) ( PIN held_corner_m4_north ) + USE SIGNAL ;
- eco_corner_m4 ( PIN eco_corner_m4_south ) ( PIN eco_corner_m4_north ) + USE SIGNAL ;
END NETS
END DESIGN
