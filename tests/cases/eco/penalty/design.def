# Written by tests/cases/eco/make_eco_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN penalty ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
TRACKS X 0 DO 250 STEP 80 LAYER M1 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M1 ;
TRACKS X 0 DO 250 STEP 80 LAYER M2 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M2 ;
TRACKS X 0 DO 250 STEP 80 LAYER M3 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M3 ;
TRACKS X 0 DO 250 STEP 80 LAYER M4 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M4 ;
TRACKS X 0 DO 250 STEP 80 LAYER M5 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M5 ;
TRACKS X 0 DO 250 STEP 80 LAYER M6 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M6 ;
TRACKS X 0 DO 250 STEP 80 LAYER M7 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M7 ;
TRACKS X 0 DO 250 STEP 80 LAYER M8 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M8 ;
TRACKS X 0 DO 250 STEP 80 LAYER M9 ;
TRACKS Y 0 DO 250 STEP 80 LAYER M9 ;
COMPONENTS 3 ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- u_core.u_gather_xbar.lane_q\[3\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- u_core.u_bank_arbiter.grant_q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 5000 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 10000 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 20000 10000 ) N ;
END PINS
NETS 5 ;
- clk ( PIN clk ) ( u_core.u_gather_xbar.lane_q\[3\]$_DFF_P_ CLK ) ( u_core.u_bank_arbiter.grant_q\[0\]$_DFF_P_ CLK ) ;
- din ( PIN din ) ( buffer_0 A ) ;
- net_0 ( buffer_0 Y ) ( u_core.u_gather_xbar.lane_q\[3\]$_DFF_P_ D ) ;
- net_1 ( u_core.u_gather_xbar.lane_q\[3\]$_DFF_P_ QN ) ( u_core.u_bank_arbiter.grant_q\[0\]$_DFF_P_ D ) ;
- dout ( u_core.u_bank_arbiter.grant_q\[0\]$_DFF_P_ QN ) ( PIN dout ) ;
END NETS
END DESIGN
