*SPEF "IEEE 1481-1998"
*DESIGN "penalty"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET clk 1.5
*CONN
*P clk I
*I u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:CLK I
*I u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:CLK I
*CAP
1 clk 0.5
2 u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:CLK 0.5
3 u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:CLK 0.5
*RES
1 clk u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:CLK 0.1
2 clk u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:CLK 0.1
*END

*D_NET din 1.0
*CONN
*P din I
*I buffer_0:A I
*CAP
1 din 0.5
2 buffer_0:A 0.5
*RES
1 din buffer_0:A 0.1
*END

*D_NET net_0 1.0
*CONN
*I buffer_0:Y O
*I u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:D I
*CAP
1 buffer_0:Y 0.5
2 u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:D 0.5
*RES
1 buffer_0:Y u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:D 0.1
*END

*D_NET net_1 1.0
*CONN
*I u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:QN O
*I u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:D I
*CAP
1 u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:QN 0.5
2 u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:D 0.5
*RES
1 u_core\.u_gather_xbar\.lane_q\[3\]\$_DFF_P_:QN u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:D 0.1
*END

*D_NET dout 1.0
*CONN
*I u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:QN O
*P dout O
*CAP
1 u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:QN 0.5
2 dout 0.5
*RES
1 u_core\.u_bank_arbiter\.grant_q\[0\]\$_DFF_P_:QN dout 0.1
*END

