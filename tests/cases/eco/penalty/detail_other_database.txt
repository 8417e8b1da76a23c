 margin ps  slack ps  cells ps  wires ps banned  trial ps  endpoint
      74.0     102.0      20.0       5.0      1      28.0  u_core.u_gather_xbar.lane_q[3]$_DFF_P_/D
      42.0      50.0       0.0       8.0      0       6.0  u_core.u_bank_arbiter.grant_q[0]$_SDFF_PN0_/D
     185.0     200.0       0.0       2.0      0      15.0  u_core.g_lane[2].u_mac_lane.product[3][10]$_DFF_P_/D
      11.1      11.6       0.0       0.5      0       0.3  wb_tvalid
