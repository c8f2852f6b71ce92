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
