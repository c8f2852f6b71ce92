# Release 1.5 on release 1.4's fast grade layout: instance, pin, net. A net
# that the layout lacks is created. The core reset synchronizer stands beside
# island 11. The new stage's clear and the test bypass take the pin from the
# net that clears the synchronizer's first stage, behind the hold buffers that
# the removal stand-in needs; the test_mode net there is the inverted one, so
# an inverter of the island gives the other sense.

# THIRD RESET STAGE (u_link_release)
spare_11_INVx2_0 A _11280_
spare_11_INVx2_0 Y link_release_d
spare_11_DFFASRHQNx1_0 D link_release_d
spare_11_DFFASRHQNx1_0 RESETN net7544
spare_11_DFFASRHQNx1_0 CLK clknet_leaf_8_core_tap2_net
spare_11_DFFASRHQNx1_0 QN link_release_qn
spare_11_INVx2_1 A link_release_qn
spare_11_INVx2_1 Y link_release_q

# TEST BYPASS
spare_11_INVx2_3 A net4320
spare_11_INVx2_3 Y link_release_test
spare_11_AO22x1_0 A1 link_release_test
spare_11_AO22x1_0 A2 net7544
spare_11_AO22x1_0 B1 net4320
spare_11_AO22x1_0 B2 link_release_q
spare_11_AO22x1_0 Y link_core_rst_n

# REPEATERS WEST ALONG THE BAND
spare_9_BUFx4_0 A link_core_rst_n
spare_9_BUFx4_0 Y link_core_rst_n_164
spare_7_BUFx4_0 A link_core_rst_n_164
spare_7_BUFx4_0 Y link_core_rst_n_105

# LINK CLEARS
rebuffer5 A link_core_rst_n_105

# RATE WINDOW AFTER A CORE RESET
# Each switch_count flop's D becomes the OR of its old D and the core reset, so
# the count restarts at 63. An inverter of the island takes the reset from a
# nearby copy of its tree whose wires stay below M7, since a reconnected net is
# routed again in full. The XOR2 serves as an OR because the old D is 0
# whenever the reset is 1.

# SLOT 0 COUNT (island 13)
spare_13_INVx2_0 A net2732
spare_13_INVx2_0 Y rate_window_rst_0
spare_13_OR2x2_0 A _38563_
spare_13_OR2x2_0 B rate_window_rst_0
spare_13_OR2x2_0 Y rate_window_d_0
{u_regs.switch_count\[0\]$_DFFE_PP_} D rate_window_d_0
spare_13_OR2x2_1 A _38565_
spare_13_OR2x2_1 B rate_window_rst_0
spare_13_OR2x2_1 Y rate_window_d_1
{u_regs.switch_count\[1\]$_DFFE_PP_} D rate_window_d_1
spare_13_AO22x1_0 A1 rate_window_rst_0
spare_13_AO22x1_0 A2 rate_window_rst_0
spare_13_AO22x1_0 B1 _38570_
spare_13_AO22x1_0 B2 _38570_
spare_13_AO22x1_0 Y rate_window_d_2
{u_regs.switch_count\[2\]$_DFFE_PP_} D rate_window_d_2
spare_13_NOR2x1_0 A _38573_
spare_13_NOR2x1_0 B rate_window_rst_0
spare_13_NOR2x1_0 Y rate_window_dn_3
spare_13_INVx2_1 A rate_window_dn_3
spare_13_INVx2_1 Y rate_window_d_3
{u_regs.switch_count\[3\]$_DFFE_PP_} D rate_window_d_3
spare_13_NOR2x1_1 A _38576_
spare_13_NOR2x1_1 B rate_window_rst_0
spare_13_NOR2x1_1 Y rate_window_dn_4
spare_13_INVx2_2 A rate_window_dn_4
spare_13_INVx2_2 Y rate_window_d_4
{u_regs.switch_count\[4\]$_DFFE_PP_} D rate_window_d_4
spare_13_XOR2x2_0 A _38578_
spare_13_XOR2x2_0 B rate_window_rst_0
spare_13_XOR2x2_0 Y rate_window_d_5
{u_regs.switch_count\[5\]$_DFFE_PP_} D rate_window_d_5

# SLOT 1 COUNT (island 12)
spare_12_INVx2_0 A net4795
spare_12_INVx2_0 Y rate_window_rst_1
spare_12_OR2x2_0 A _38579_
spare_12_OR2x2_0 B rate_window_rst_1
spare_12_OR2x2_0 Y rate_window_d_6
{u_regs.switch_count\[6\]$_DFFE_PP_} D rate_window_d_6
spare_12_OR2x2_1 A _38581_
spare_12_OR2x2_1 B rate_window_rst_1
spare_12_OR2x2_1 Y rate_window_d_7
{u_regs.switch_count\[7\]$_DFFE_PP_} D rate_window_d_7
spare_12_AO22x1_0 A1 rate_window_rst_1
spare_12_AO22x1_0 A2 rate_window_rst_1
spare_12_AO22x1_0 B1 _38584_
spare_12_AO22x1_0 B2 _38584_
spare_12_AO22x1_0 Y rate_window_d_8
{u_regs.switch_count\[8\]$_DFFE_PP_} D rate_window_d_8
spare_12_NOR2x1_0 A _38585_
spare_12_NOR2x1_0 B rate_window_rst_1
spare_12_NOR2x1_0 Y rate_window_dn_9
spare_12_INVx2_1 A rate_window_dn_9
spare_12_INVx2_1 Y rate_window_d_9
{u_regs.switch_count\[9\]$_DFFE_PP_} D rate_window_d_9
spare_12_NOR2x1_1 A _38588_
spare_12_NOR2x1_1 B rate_window_rst_1
spare_12_NOR2x1_1 Y rate_window_dn_10
spare_12_INVx2_3 A rate_window_dn_10
spare_12_INVx2_3 Y rate_window_d_10
{u_regs.switch_count\[10\]$_DFFE_PP_} D rate_window_d_10
spare_12_XOR2x2_0 A _38589_
spare_12_XOR2x2_0 B rate_window_rst_1
spare_12_XOR2x2_0 Y rate_window_d_11
{u_regs.switch_count\[11\]$_DFFE_PP_} D rate_window_d_11
