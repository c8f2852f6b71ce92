# GLITCH-FREE MUX SELECT
set leg_first_stages [get_pins {u_slot*.u_clk_mux.u_full_sync1/D u_slot*.u_clk_mux.u_half_sync1/D}]

# A leg's first stage reads only the core select and the other leg's enable,
# so every path into it crosses clocks: bounded to one core period.
set_max_delay 938 -ignore_clock_latency -to $leg_first_stages

# Those paths cross into a synchronizer, which has no hold relation to them.
set_false_path -hold -to $leg_first_stages

# MUX STATUS
set full_clocks [get_clocks {phy0_clk_full phy1_clk_full}]
set status_first_stages [get_pins u_slot*.u_sync_rate_is_full.sync_q1*/D]

# The full-rate leg enable is reported to the core through a two-flop
# synchronizer, so its path is bounded to one core period.
set_max_delay 938 -ignore_clock_latency -from $full_clocks -to $status_first_stages

# Crossing into a synchronizer, so no hold relation to the full-rate clock.
set_false_path -hold -from $full_clocks -to $status_first_stages
