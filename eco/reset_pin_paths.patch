--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -57,6 +57,18 @@
 set_false_path -hold -from $reset_pins -to [concat [all_outputs] [get_pins [all_registers -data_pins] -filter "name != RESETN"]]
 set_min_delay 90 -ignore_clock_latency -from $reset_pins -to $reset_clears
 
+# The core reset's third stage is cleared by the pin like the synchronizers
+# above, and sign-off times its removal in shift the same way.
+set_min_delay 90 -ignore_clock_latency -from $reset_pins -to [get_pins u_link_release.stage_q*/RESETN]
+
+# The handshake outputs are gated by core_rst_n itself. The hand-off timing
+# models carry no arc from a reset pin, so the pin's path through the gates
+# is held here to 330 ps, inside the gates' paths from the ports' reset
+# synchronizer, which the models carry.
+set_max_delay 780 -ignore_clock_latency -from [get_ports core_rst_n] \
+  -to [get_ports {m_axi_arvalid m_axi_awvalid m_axi_wvalid m_axi_bready m_axi_rready}]
+set_max_delay 705 -ignore_clock_latency -from [get_ports core_rst_n] -to [get_ports {cfg_req_ready cfg_rsp_valid}]
+
 # EXCEPTIONS
 source $constraints_dir/crossings_link.sdc
 source $constraints_dir/crossings_mux.sdc
