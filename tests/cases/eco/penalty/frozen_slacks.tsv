endpoint	slack_ps
u_core.u_gather_xbar.lane_q[3]$_DFF_P_/D	100.000
u_core.u_bank_arbiter.grant_q[0]$_SDFF_PN0_/D	50.000
u_core.g_lane[2].u_mac_lane.product[3][10]$_DFF_P_/D	200.000
wb_tvalid	11.600
