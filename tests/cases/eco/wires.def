# Written by tests/cases/eco/make_eco_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wires ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
PINS 24 ;
- m2_0_in + NET m2_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + PLACED ( 2000 5000 ) N ;
- m2_0_out + NET m2_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + PLACED ( 32000 5000 ) N ;
- m2_1_in + NET m2_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + PLACED ( 2000 5036 ) N ;
- m2_1_out + NET m2_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M2 ( -9 -9 ) ( 9 9 ) + PLACED ( 32000 5036 ) N ;
- m3_0_in + NET m3_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 10000 2000 ) N ;
- m3_0_out + NET m3_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 10000 32000 ) N ;
- m3_1_in + NET m3_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 10036 2000 ) N ;
- m3_1_out + NET m3_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M3 ( -9 -9 ) ( 9 9 ) + PLACED ( 10036 32000 ) N ;
- m4_0_in + NET m4_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 15000 ) N ;
- m4_0_out + NET m4_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 15000 ) N ;
- m4_1_in + NET m4_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 2000 15048 ) N ;
- m4_1_out + NET m4_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 32000 15048 ) N ;
- m5_0_in + NET m5_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 2000 ) N ;
- m5_0_out + NET m5_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 32000 ) N ;
- m5_1_in + NET m5_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20048 2000 ) N ;
- m5_1_out + NET m5_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20048 32000 ) N ;
- m6_0_in + NET m6_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 2000 25000 ) N ;
- m6_0_out + NET m6_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 32000 25000 ) N ;
- m6_1_in + NET m6_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 2000 25064 ) N ;
- m6_1_out + NET m6_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -16 -16 ) ( 16 16 ) + PLACED ( 32000 25064 ) N ;
- m7_0_in + NET m7_0 + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 30000 2000 ) N ;
- m7_0_out + NET m7_0 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 30000 32000 ) N ;
- m7_1_in + NET m7_1 + DIRECTION INPUT + USE SIGNAL
  + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 30064 2000 ) N ;
- m7_1_out + NET m7_1 + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M7 ( -16 -16 ) ( 16 16 ) + PLACED ( 30064 32000 ) N ;
END PINS
NETS 12 ;
- m2_0 ( PIN m2_0_in ) ( PIN m2_0_out )
  + ROUTED M2 ( 2000 5000 ) ( 32000 * ) ;
- m2_1 ( PIN m2_1_in ) ( PIN m2_1_out )
  + ROUTED M2 ( 2000 5036 ) ( 32000 * ) ;
- m3_0 ( PIN m3_0_in ) ( PIN m3_0_out )
  + ROUTED M3 ( 10000 2000 ) ( * 32000 ) ;
- m3_1 ( PIN m3_1_in ) ( PIN m3_1_out )
  + ROUTED M3 ( 10036 2000 ) ( * 32000 ) ;
- m4_0 ( PIN m4_0_in ) ( PIN m4_0_out )
  + ROUTED M4 ( 2000 15000 ) ( 32000 * ) ;
- m4_1 ( PIN m4_1_in ) ( PIN m4_1_out )
  + ROUTED M4 ( 2000 15048 ) ( 32000 * ) ;
- m5_0 ( PIN m5_0_in ) ( PIN m5_0_out )
  + ROUTED M5 ( 20000 2000 ) ( * 32000 ) ;
- m5_1 ( PIN m5_1_in ) ( PIN m5_1_out )
  + ROUTED M5 ( 20048 2000 ) ( * 32000 ) ;
- m6_0 ( PIN m6_0_in ) ( PIN m6_0_out )
  + ROUTED M6 ( 2000 25000 ) ( 32000 * ) ;
- m6_1 ( PIN m6_1_in ) ( PIN m6_1_out )
  + ROUTED M6 ( 2000 25064 ) ( 32000 * ) ;
- m7_0 ( PIN m7_0_in ) ( PIN m7_0_out )
  + ROUTED M7 ( 30000 2000 ) ( * 32000 ) ;
- m7_1 ( PIN m7_1_in ) ( PIN m7_1_out )
  + ROUTED M7 ( 30064 2000 ) ( * 32000 ) ;
END NETS
END DESIGN
