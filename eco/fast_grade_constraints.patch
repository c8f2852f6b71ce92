--- a/constraints/clocks_core.sdc
+++ b/constraints/clocks_core.sdc
@@ -1,4 +1,4 @@
 # CORE CLOCK
-create_clock -name core_clk -period 938 [get_ports core_clk]
+create_clock -name core_clk -period $core_period [get_ports core_clk]
 set_clock_uncertainty -setup 30 [get_clocks core_clk]
 set_clock_uncertainty -hold 10 [get_clocks core_clk]
--- a/constraints/core_period.sdc
+++ b/constraints/core_period.sdc
@@ -0,0 +1,4 @@
+# CORE PERIOD
+# The fast grade runs the core at 1.2 GHz. Every bound of one core period
+# takes this value too.
+set core_period 833
--- a/constraints/crossings_link.sdc
+++ b/constraints/crossings_link.sdc
@@ -6,7 +6,7 @@
 
 # Core registers read by the first stage of a link synchronizer: bounded to one
 # core period so the value settles within a stage.
-set_max_delay 938 -ignore_clock_latency -from $core_clock -to $link_first_stages
+set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $link_first_stages
 
 # Crossing into a synchronizer, so no hold relation between the clocks.
 set_false_path -hold -from $core_clock -to $link_first_stages
@@ -16,7 +16,7 @@
 
 # Link registers read by the first stage of a core synchronizer, bounded to one
 # core period; the window count is Gray coded, so its bits arrive together.
-set_max_delay 938 -ignore_clock_latency -from $link_clocks -to $core_first_stages
+set_max_delay $core_period -ignore_clock_latency -from $link_clocks -to $core_first_stages
 
 # Crossing into a synchronizer, so no hold relation between the clocks.
 set_false_path -hold -from $link_clocks -to $core_first_stages
@@ -33,10 +33,10 @@
 
 # The write pointer crosses in Gray code into the reader's synchronizer, bounded
 # to one core period so that at most one bit is in flight.
-set_max_delay 938 -ignore_clock_latency -from $gray_write -to $gray_write_first
+set_max_delay $core_period -ignore_clock_latency -from $gray_write -to $gray_write_first
 
 # The read pointer goes back to the writer the same way, with the same bound.
-set_max_delay 938 -ignore_clock_latency -from $gray_read -to $gray_read_first
+set_max_delay $core_period -ignore_clock_latency -from $gray_read -to $gray_read_first
 
 # Pointers from the core into link synchronizers: no hold relation between the
 # clocks. The exceptions name the functional clocks, so that in shift, where
@@ -52,13 +52,13 @@
 
 # A word written on the core clock is read on the link clock only after its
 # write pointer has passed the synchronizer, so the path is bounded, not timed.
-set_max_delay 938 -ignore_clock_latency -from $core_words -to $link_clocks
+set_max_delay $core_period -ignore_clock_latency -from $core_words -to $link_clocks
 
 # The word has been still for two link clocks when it is read: no hold relation.
 set_false_path -hold -from $core_words -to $link_clocks
 
 # Words written on a link clock and read by the core, bounded the same way.
-set_max_delay 938 -ignore_clock_latency -from $link_words -to $core_clock
+set_max_delay $core_period -ignore_clock_latency -from $link_words -to $core_clock
 
 # The word has been still for two core clocks when it is read: no hold relation.
 set_false_path -hold -from $link_words -to $core_clock
--- a/constraints/crossings_mux.sdc
+++ b/constraints/crossings_mux.sdc
@@ -3,7 +3,7 @@
 
 # A leg's first stage reads only the core select and the other leg's enable,
 # so every path into it crosses clocks: bounded to one core period.
-set_max_delay 938 -ignore_clock_latency -to $leg_first_stages
+set_max_delay $core_period -ignore_clock_latency -to $leg_first_stages
 
 # Those paths cross into a synchronizer, which has no hold relation to them.
 set_false_path -hold -to $leg_first_stages
@@ -16,8 +16,8 @@
 
 # Each leg enable is reported to the core through a two-flop synchronizer, so
 # its path is bounded to one core period.
-set_max_delay 938 -ignore_clock_latency -from $full_clocks -to $status_first_stages
-set_max_delay 938 -ignore_clock_latency -from $half_clocks -to $half_status_first_stages
+set_max_delay $core_period -ignore_clock_latency -from $full_clocks -to $status_first_stages
+set_max_delay $core_period -ignore_clock_latency -from $half_clocks -to $half_status_first_stages
 
 # Crossings into synchronizers, so no hold relation to the leg clocks.
 set_false_path -hold -from $full_clocks -to $status_first_stages
--- a/constraints/environment.sdc
+++ b/constraints/environment.sdc
@@ -3,7 +3,7 @@
 set_load 10 [all_outputs]
 
 # OUTPUT EDGES
-# About a tenth of the core period, so the receivers outside see sharp edges.
+# About an eighth of the core period, so the receivers outside see sharp edges.
 set_max_transition 100 [all_outputs]
 
 # DERATES
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -1,4 +1,5 @@
 set constraints_dir [file dirname [info script]]
+source $constraints_dir/core_period.sdc
 set word_rate full
 
 # CLOCKS
@@ -53,7 +54,7 @@
 set reset_pins [get_ports {core_rst_n phy0_rst_n phy1_rst_n}]
 set reset_clears [get_pins -hierarchical {u_core_rst.sync_q*/RESETN u_port_rst.sync_q*/RESETN u_slot*.u_link_rst.sync_q*/RESETN}]
 set_input_delay 0 $reset_pins
-set_max_delay 938 -ignore_clock_latency -from $reset_pins
+set_max_delay $core_period -ignore_clock_latency -from $reset_pins
 set_false_path -hold -from $reset_pins -to [concat [all_outputs] [get_pins [all_registers -data_pins] -filter "name != RESETN"]]
 set_min_delay 90 -ignore_clock_latency -from $reset_pins -to $reset_clears
 
--- a/constraints/func_full.sdc
+++ b/constraints/func_full.sdc
@@ -1,4 +1,5 @@
 set constraints_dir [file dirname [info script]]
+source $constraints_dir/core_period.sdc
 set word_rate full
 
 # CLOCKS
--- a/constraints/func_half.sdc
+++ b/constraints/func_half.sdc
@@ -1,4 +1,5 @@
 set constraints_dir [file dirname [info script]]
+source $constraints_dir/core_period.sdc
 set word_rate half
 
 # CLOCKS
--- a/constraints/resets.sdc
+++ b/constraints/resets.sdc
@@ -3,7 +3,7 @@
 
 # The reset pins assert asynchronously and are released through a synchronizer
 # in each domain, so their paths are bounded to one core period.
-set_max_delay 938 -ignore_clock_latency -from $reset_pins
+set_max_delay $core_period -ignore_clock_latency -from $reset_pins
 
 # An asynchronous pin has no hold relation to any clock.
 set_false_path -hold -from $reset_pins
--- a/constraints/scan_shift.sdc
+++ b/constraints/scan_shift.sdc
@@ -1,4 +1,5 @@
 set constraints_dir [file dirname [info script]]
+source $constraints_dir/core_period.sdc
 
 # CLOCKS
 # The word clocks stay defined because they still clock the glitch-free muxes'
