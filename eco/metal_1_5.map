# Release 1.5 on release 1.4's 1.066 GHz layout: instance, pin, net. A net that
# the layout lacks is created.

# THIRD RESET STAGE (u_link_release)
spare_7_INVx2_0 A _11264_
spare_7_INVx2_0 Y link_release_d
spare_7_DFFASRHQNx1_0 D link_release_d
spare_7_DFFASRHQNx1_0 RESETN net9119
spare_7_DFFASRHQNx1_0 CLK clknet_leaf_42_core_tap0_net
spare_7_DFFASRHQNx1_0 QN link_release_qn
spare_7_INVx2_1 A link_release_qn
spare_7_INVx2_1 Y link_release_q

# TEST BYPASS
spare_7_AO22x1_0 A1 net19
spare_7_AO22x1_0 A2 net9119
spare_7_AO22x1_0 B1 net26
spare_7_AO22x1_0 B2 link_release_q
spare_7_AO22x1_0 Y link_core_rst_n

# LINK CLEARS
load_slew6326 A link_core_rst_n

# RATE WINDOW AFTER A CORE RESET
# Each switch_count flop's D becomes the OR of its old D and the core reset, so
# the count restarts at 63. An inverter of the island takes the reset from a
# nearby copy of its tree whose wires stay below M7, since a reconnected net is
# routed again in full. The XOR2 serves as an OR because the old D is 0
# whenever the reset is 1, and an AOI21 with its A inputs paired serves as a
# NOR2.

# SLOT 0 COUNT (island 12)
spare_12_INVx2_0 A net5118
spare_12_INVx2_0 Y rate_window_rst_0
spare_12_OR2x2_0 A eco_net10167
spare_12_OR2x2_0 B rate_window_rst_0
spare_12_OR2x2_0 Y rate_window_d_0
{u_regs.switch_count\[0\]$_DFFE_PP_} D rate_window_d_0
spare_12_OR2x2_1 A eco_net10170
spare_12_OR2x2_1 B rate_window_rst_0
spare_12_OR2x2_1 Y rate_window_d_1
{u_regs.switch_count\[1\]$_DFFE_PP_} D rate_window_d_1
spare_12_AO22x1_0 A1 rate_window_rst_0
spare_12_AO22x1_0 A2 rate_window_rst_0
spare_12_AO22x1_0 B1 eco_net10171
spare_12_AO22x1_0 B2 eco_net10171
spare_12_AO22x1_0 Y rate_window_d_2
{u_regs.switch_count\[2\]$_DFFE_PP_} D rate_window_d_2
spare_12_NOR2x1_0 A eco_net10172
spare_12_NOR2x1_0 B rate_window_rst_0
spare_12_NOR2x1_0 Y rate_window_dn_3
spare_12_INVx2_1 A rate_window_dn_3
spare_12_INVx2_1 Y rate_window_d_3
{u_regs.switch_count\[3\]$_DFFE_PP_} D rate_window_d_3
spare_12_NOR2x1_1 A eco_net10173
spare_12_NOR2x1_1 B rate_window_rst_0
spare_12_NOR2x1_1 Y rate_window_dn_4
spare_12_INVx2_2 A rate_window_dn_4
spare_12_INVx2_2 Y rate_window_d_4
{u_regs.switch_count\[4\]$_DFFE_PP_} D rate_window_d_4
spare_12_XOR2x2_0 A eco_net10174
spare_12_XOR2x2_0 B rate_window_rst_0
spare_12_XOR2x2_0 Y rate_window_d_5
{u_regs.switch_count\[5\]$_DFFE_PP_} D rate_window_d_5

# SLOT 1 COUNT (island 11)
spare_11_INVx2_0 A net5117
spare_11_INVx2_0 Y rate_window_rst_1
spare_11_OR2x2_0 A eco_net10175
spare_11_OR2x2_0 B rate_window_rst_1
spare_11_OR2x2_0 Y rate_window_d_6
{u_regs.switch_count\[6\]$_DFFE_PP_} D rate_window_d_6
spare_11_OR2x2_1 A eco_net10176
spare_11_OR2x2_1 B rate_window_rst_1
spare_11_OR2x2_1 Y rate_window_d_7
{u_regs.switch_count\[7\]$_DFFE_PP_} D rate_window_d_7
spare_11_AO22x1_0 A1 rate_window_rst_1
spare_11_AO22x1_0 A2 rate_window_rst_1
spare_11_AO22x1_0 B1 eco_net10177
spare_11_AO22x1_0 B2 eco_net10177
spare_11_AO22x1_0 Y rate_window_d_8
{u_regs.switch_count\[8\]$_DFFE_PP_} D rate_window_d_8
spare_11_NOR2x1_0 A eco_net10178
spare_11_NOR2x1_0 B rate_window_rst_1
spare_11_NOR2x1_0 Y rate_window_dn_9
spare_11_INVx2_1 A rate_window_dn_9
spare_11_INVx2_1 Y rate_window_d_9
{u_regs.switch_count\[9\]$_DFFE_PP_} D rate_window_d_9
spare_11_NOR2x1_1 A eco_net10168
spare_11_NOR2x1_1 B rate_window_rst_1
spare_11_NOR2x1_1 Y rate_window_dn_10
spare_11_INVx2_2 A rate_window_dn_10
spare_11_INVx2_2 Y rate_window_d_10
{u_regs.switch_count\[10\]$_DFFE_PP_} D rate_window_d_10
spare_11_AOI21x1_0 A1 rate_window_rst_1
spare_11_AOI21x1_0 A2 rate_window_rst_1
spare_11_AOI21x1_0 B eco_net10169
spare_11_AOI21x1_0 Y rate_window_dn_11
spare_11_INVx2_3 A rate_window_dn_11
spare_11_INVx2_3 Y rate_window_d_11
{u_regs.switch_count\[11\]$_DFFE_PP_} D rate_window_d_11
