# Written by tests/cases/eco/make_eco_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 50000 ) ;
COMPONENTS 57 ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
- buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- buffer_10 BUFx2_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
- buffer_11 BUFx2_ASAP7_75t_R + PLACED ( 11880 1620 ) N ;
- buffer_12 BUFx2_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
- buffer_13 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- buffer_14 BUFx2_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
- buffer_15 BUFx2_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
- buffer_16 BUFx2_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
- buffer_17 BUFx2_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
- buffer_18 BUFx2_ASAP7_75t_R + PLACED ( 1080 2700 ) N ;
- buffer_19 BUFx2_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
- buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- buffer_20 BUFx2_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
- buffer_21 BUFx2_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
- buffer_22 BUFx2_ASAP7_75t_R + PLACED ( 9720 2700 ) N ;
- buffer_23 BUFx2_ASAP7_75t_R + PLACED ( 11880 2700 ) N ;
- buffer_24 BUFx2_ASAP7_75t_R + PLACED ( 1080 3240 ) N ;
- buffer_25 BUFx2_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
- buffer_26 BUFx2_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
- buffer_27 BUFx2_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
- buffer_28 BUFx2_ASAP7_75t_R + PLACED ( 9720 3240 ) N ;
- buffer_29 BUFx2_ASAP7_75t_R + PLACED ( 11880 3240 ) N ;
- buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 7776 1080 ) N ;
- buffer_30 BUFx2_ASAP7_75t_R + PLACED ( 1080 3780 ) N ;
- buffer_31 BUFx2_ASAP7_75t_R + PLACED ( 3240 3780 ) N ;
- buffer_32 BUFx2_ASAP7_75t_R + PLACED ( 5400 3780 ) N ;
- buffer_33 BUFx2_ASAP7_75t_R + PLACED ( 7560 3780 ) N ;
- buffer_34 BUFx2_ASAP7_75t_R + PLACED ( 9720 3780 ) N ;
- buffer_35 BUFx2_ASAP7_75t_R + PLACED ( 11880 3780 ) N ;
- buffer_36 BUFx2_ASAP7_75t_R + PLACED ( 1080 4320 ) N ;
- buffer_37 BUFx2_ASAP7_75t_R + PLACED ( 3240 4320 ) N ;
- buffer_38 BUFx2_ASAP7_75t_R + PLACED ( 5400 4320 ) N ;
- buffer_39 BUFx2_ASAP7_75t_R + PLACED ( 7560 4320 ) N ;
- buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
- buffer_40 BUFx2_ASAP7_75t_R + PLACED ( 9720 4320 ) N ;
- buffer_41 BUFx2_ASAP7_75t_R + PLACED ( 11880 4320 ) N ;
- buffer_42 BUFx2_ASAP7_75t_R + PLACED ( 1080 4860 ) N ;
- buffer_43 BUFx2_ASAP7_75t_R + PLACED ( 3240 4860 ) N ;
- buffer_44 BUFx2_ASAP7_75t_R + PLACED ( 5400 4860 ) N ;
- buffer_45 BUFx2_ASAP7_75t_R + PLACED ( 7560 4860 ) N ;
- buffer_46 BUFx2_ASAP7_75t_R + PLACED ( 9720 4860 ) N ;
- buffer_47 BUFx2_ASAP7_75t_R + PLACED ( 11880 4860 ) N ;
- buffer_5 BUFx4_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
- buffer_6 BUFx2_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
- buffer_7 BUFx2_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
- buffer_8 BUFx2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
- buffer_9 BUFx2_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
- decap_0 DECAPx1_ASAP7_75t_R + PLACED ( 5400 7020 ) N ;
- eco_ban_gate_0_a AO22x1_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
- eco_ban_gate_0_b INVx1_ASAP7_75t_R + PLACED ( 1728 6480 ) N ;
- eco_ban_gate_1_a OA22x2_ASAP7_75t_R + PLACED ( 5400 6480 ) N ;
- eco_ban_gate_1_b INVx1_ASAP7_75t_R + PLACED ( 6480 6480 ) N ;
- eco_hold_0 BUFx2_ASAP7_75t_R + PLACED ( 9720 6480 ) N ;
- fill_1 FILLER_ASAP7_75t_R + PLACED ( 3780 7020 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 7020 ) N ;
- bank fakeram_256x64 + FIXED ( 20000 4000 ) N ;
END COMPONENTS
PINS 3 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -36 -36 ) ( 36 36 ) + PLACED ( 10000 0 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + LAYER M6 ( -36 -36 ) ( 36 36 ) + PLACED ( 0 20000 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -36 -36 ) ( 36 36 ) + PLACED ( 40000 20000 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( buffer_0 A ) ;
- din ( PIN din ) ( buffer_1 A ) ;
- dout ( PIN dout ) ( buffer_2 A ) ;
END NETS
END DESIGN
