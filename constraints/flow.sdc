set constraints_dir [file dirname [info script]]
set word_rate full

# CLOCKS
source $constraints_dir/clocks_core.sdc
source $constraints_dir/clocks_phy.sdc
source $constraints_dir/clocks_scan.sdc

# CASE ANALYSIS
# test_mode and scan_en stay free here, unlike in the sign-off modes: shift
# paths then get hold repair, and registers behind the clock gates stay timed
# (a gate with its test enable held at 1 passes no edge in the timer).

# One leg per glitch-free mux, so the tree builder sees one word clock on each
# link tree: the full-rate leg on, as in the main mode.
set_case_analysis 1 [get_pins {u_slot0.u_clk_mux.u_nand_full/B u_slot1.u_clk_mux.u_nand_full/B}]

# One leg per glitch-free mux: the half-rate leg off.
set_case_analysis 0 [get_pins {u_slot0.u_clk_mux.u_nand_half/B u_slot1.u_clk_mux.u_nand_half/B}]

# The shift clock and the functional clocks meet only behind the test muxes,
# which pass one of them at a time.
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk phy*_clk_full phy*_clk_half}]

# ENVIRONMENT
source $constraints_dir/environment.sdc

# PORTS
source /opt/signoff/sdc.tcl
source $constraints_dir/ports_core.sdc
source $constraints_dir/ports_phy.sdc

# SHIFT PORTS
# Timed here too, so that the chain ends get hold repair.
set scan_io [at_mean_arrival scan_clk]
set_input_delay {*}$scan_io -max 4000 [get_ports {scan_in* scan_en}]
set_input_delay {*}$scan_io -min 0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$scan_io -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_io -min 0 [get_ports scan_out*]

# RESET PINS
# The bounds of resets.sdc, with two changes for the flow. The pins get an
# unclocked arrival, without which the timer starts no path at them and the
# bounds go unchecked here. The hold false path leaves out the reset
# synchronizers' clears, because in shift those run on scan_clk and sign-off
# times the pins against it from the clock's mean arrival. The link trees
# take the scan clock 40 to 70 ps after that mean, so a PHY reset's path to
# its synchronizer needs as much delay again, the uncertainty and the removal
# time: 74 ps at FF and 114 ps at SS in run R8, where it missed by 16 ps at
# FF. The minimum delay below stands in for that removal check and gets the
# hold repair. The timer adds the removal time to it (22 ps at FF, 37 at SS),
# so 90 ps covers both corners.
set reset_pins [get_ports {core_rst_n phy0_rst_n phy1_rst_n}]
set reset_clears [get_pins -hierarchical {u_core_rst.sync_q*/RESETN u_slot*.u_link_rst.sync_q*/RESETN}]
set_input_delay 0 $reset_pins
set_max_delay 938 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins -to [concat [all_outputs] [get_pins [all_registers -data_pins] -filter "name != RESETN"]]
set_min_delay 90 -ignore_clock_latency -from $reset_pins -to $reset_clears

# EXCEPTIONS
source $constraints_dir/crossings_link.sdc
source $constraints_dir/crossings_mux.sdc
