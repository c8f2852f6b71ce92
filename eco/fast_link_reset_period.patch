--- a/constraints/crossings_link.sdc
+++ b/constraints/crossings_link.sdc
@@ -69,12 +69,12 @@
 # stage is the only core register before the clears; it is found by its clock,
 # not its name, because a metal-only change builds it from a spare cell.
 set link_reset_clears [get_pins u_slot*.u_link_rst.sync_q*/RESETN]
-set_max_delay 938 -ignore_clock_latency -from $core_clock -to $link_reset_clears
+set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $link_reset_clears
 set_false_path -hold -from $core_clock -to $link_reset_clears
 
 # The stage also reaches each link's reset register through the link
 # synchronizer's test bypass, which the timer does not cut at test_mode 0, so
 # that path gets the same bound.
 set link_reset_registers [get_pins u_slot*.link_rst*/D]
-set_max_delay 938 -ignore_clock_latency -from $core_clock -to $link_reset_registers
+set_max_delay $core_period -ignore_clock_latency -from $core_clock -to $link_reset_registers
 set_false_path -hold -from $core_clock -to $link_reset_registers
