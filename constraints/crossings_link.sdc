set core_clock [get_clocks core_clk]
set link_clocks [get_clocks {phy0_clk_full phy0_clk_half phy1_clk_full phy1_clk_half}]

# CORE TO LINK LEVELS
set link_first_stages [get_pins {u_slot*.u_sync_enable.sync_q1*/D u_slot*.u_sync_full_duplex.sync_q1*/D u_slot*.u_sync_rate_full.sync_q1*/D u_slot*.u_sync_grant.sync_q1*/D u_slot*.u_sync_abort_req.sync_q1*/D}]

# Core registers read by the first stage of a link synchronizer: bounded to one
# core period so the value settles within a stage.
set_max_delay 938 -ignore_clock_latency -from $core_clock -to $link_first_stages

# Crossing into a synchronizer, so no hold relation between the clocks.
set_false_path -hold -from $core_clock -to $link_first_stages

# LINK TO CORE LEVELS
set core_first_stages [get_pins {u_slot*.u_sync_link_down.sync_q1*/D u_slot*.u_sync_abort_ack.sync_q1*/D u_slot*.u_sync_tx_window.sync_q1*/D u_slot*.u_sync_host_owns.sync_q1*/D u_slot*.u_sync_err_toggle.sync_q1*/D}]

# Link registers read by the first stage of a core synchronizer, bounded to one
# core period; the window count is Gray coded, so its bits arrive together.
set_max_delay 938 -ignore_clock_latency -from $link_clocks -to $core_first_stages

# Crossing into a synchronizer, so no hold relation between the clocks.
set_false_path -hold -from $link_clocks -to $core_first_stages

# LANE FIFO POINTERS
set gray_write [get_cells u_slot*.u_*_fifo*.write_gray*]
set gray_read [get_cells u_slot*.u_*_fifo*.read_gray*]
set gray_write_first [get_pins u_slot*.u_*_fifo*.u_sync_write_gray.sync_q1*/D]
set gray_read_first [get_pins u_slot*.u_*_fifo*.u_sync_read_gray.sync_q1*/D]
set link_side_firsts [get_pins {u_slot*.u_tx_fifo*.u_sync_write_gray.sync_q1*/D u_slot*.u_cmd_fifo.u_sync_write_gray.sync_q1*/D
  u_slot*.u_rx_fifo*.u_sync_read_gray.sync_q1*/D}]
set core_side_firsts [get_pins {u_slot*.u_rx_fifo*.u_sync_write_gray.sync_q1*/D u_slot*.u_tx_fifo*.u_sync_read_gray.sync_q1*/D
  u_slot*.u_cmd_fifo.u_sync_read_gray.sync_q1*/D}]

# The write pointer crosses in Gray code into the reader's synchronizer, bounded
# to one core period so that at most one bit is in flight.
set_max_delay 938 -ignore_clock_latency -from $gray_write -to $gray_write_first

# The read pointer goes back to the writer the same way, with the same bound.
set_max_delay 938 -ignore_clock_latency -from $gray_read -to $gray_read_first

# Pointers from the core into link synchronizers: no hold relation between the
# clocks. The exceptions name the functional clocks, so that in shift, where
# both ends run on the shift clock, these paths keep their hold check.
set_false_path -hold -from $core_clock -to $link_side_firsts

# Pointers from the links into core synchronizers: no hold relation either.
set_false_path -hold -from $link_clocks -to $core_side_firsts

# LANE FIFO WORDS
set core_words [get_cells {u_slot*.u_tx_fifo*.memory* u_slot*.u_cmd_fifo.memory*}]
set link_words [get_cells u_slot*.u_rx_fifo*.memory*]

# A word written on the core clock is read on the link clock only after its
# write pointer has passed the synchronizer, so the path is bounded, not timed.
set_max_delay 938 -ignore_clock_latency -from $core_words -to $link_clocks

# The word has been still for two link clocks when it is read: no hold relation.
set_false_path -hold -from $core_words -to $link_clocks

# Words written on a link clock and read by the core, bounded the same way.
set_max_delay 938 -ignore_clock_latency -from $link_words -to $core_clock

# The word has been still for two core clocks when it is read: no hold relation.
set_false_path -hold -from $link_words -to $core_clock
