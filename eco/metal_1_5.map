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
