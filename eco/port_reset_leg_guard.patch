--- a/constraints/crossings_mux.sdc
+++ b/constraints/crossings_mux.sdc
@@ -10,11 +10,15 @@
 
 # MUX STATUS
 set full_clocks [get_clocks {phy0_clk_full phy1_clk_full}]
+set half_clocks [get_clocks {phy0_clk_half phy1_clk_half}]
 set status_first_stages [get_pins u_slot*.u_sync_rate_is_full.sync_q1*/D]
+set half_status_first_stages [get_pins u_slot*.u_sync_rate_is_half.sync_q1*/D]
 
-# The full-rate leg enable is reported to the core through a two-flop
-# synchronizer, so its path is bounded to one core period.
+# Each leg enable is reported to the core through a two-flop synchronizer, so
+# its path is bounded to one core period.
 set_max_delay 938 -ignore_clock_latency -from $full_clocks -to $status_first_stages
+set_max_delay 938 -ignore_clock_latency -from $half_clocks -to $half_status_first_stages
 
-# Crossing into a synchronizer, so no hold relation to the full-rate clock.
+# Crossings into synchronizers, so no hold relation to the leg clocks.
 set_false_path -hold -from $full_clocks -to $status_first_stages
+set_false_path -hold -from $half_clocks -to $half_status_first_stages
--- a/constraints/flow.sdc
+++ b/constraints/flow.sdc
@@ -51,7 +51,7 @@
 # hold repair. The timer adds the removal time to it (22 ps at FF, 37 at SS),
 # so 90 ps covers both corners.
 set reset_pins [get_ports {core_rst_n phy0_rst_n phy1_rst_n}]
-set reset_clears [get_pins -hierarchical {u_core_rst.sync_q*/RESETN u_slot*.u_link_rst.sync_q*/RESETN}]
+set reset_clears [get_pins -hierarchical {u_core_rst.sync_q*/RESETN u_port_rst.sync_q*/RESETN u_slot*.u_link_rst.sync_q*/RESETN}]
 set_input_delay 0 $reset_pins
 set_max_delay 938 -ignore_clock_latency -from $reset_pins
 set_false_path -hold -from $reset_pins -to [concat [all_outputs] [get_pins [all_registers -data_pins] -filter "name != RESETN"]]
--- a/rtl/bergamot_sdhc.sv
+++ b/rtl/bergamot_sdhc.sv
@@ -131,6 +131,7 @@
 
   logic [1:0]        link_ready;
   logic [1:0]        rate_is_full;
+  logic [1:0]        rate_is_half;
   logic [1:0]        host_owns;
   logic [1:0][3:0]   tx_window_gray;
   logic [1:0]        busy;
@@ -161,6 +162,7 @@
     .cfg_irq          (cfg_irq),
     .link_ready       (link_ready),
     .rate_is_full     (rate_is_full),
+    .rate_is_half     (rate_is_half),
     .host_owns        (host_owns),
     .tx_window_gray   (tx_window_gray),
     .busy             (busy),
@@ -324,14 +326,33 @@
   );
 
   // PORT HANDSHAKES
-  // The reset pin closes every handshake at once, before the synchronized reset reaches the logic.
-  assign cfg_req_ready = req_ready & core_rst_n;
-  assign cfg_rsp_valid = rsp_valid & core_rst_n;
-  assign m_axi_awvalid = awvalid & core_rst_n;
-  assign m_axi_wvalid = wvalid & core_rst_n;
-  assign m_axi_bready = bready & core_rst_n;
-  assign m_axi_arvalid = arvalid & core_rst_n;
-  assign m_axi_rready = rready & core_rst_n;
+  // The reset pin closes every handshake at once, and they stay closed until the synchronized
+  // reset has left the pipeline, so a reset too short to reach the logic through the synchronizer
+  // cannot let a transfer in just before the logic behind the port is reset. The west pipeline
+  // matches the east one clock for clock.
+  // The ports take their own copy of the reset synchronizer, beside them at the east edge, because
+  // the core's copy sits mid-strip behind the reset pin's long wire. Both copies clear at once, and
+  // at the release the pipeline, which follows the core's copy, keeps the ports closed longer than
+  // either copy can differ.
+  logic port_rst_n_sync;
+  logic port_open;
+
+  sdhc_reset_sync u_port_rst (
+    .clk       (clk),
+    .arst_n    (core_rst_n),
+    .test_mode (test_mode),
+    .rst_n     (port_rst_n_sync)
+  );
+
+  assign port_open = core_rst_n & port_rst_n_sync & !rst_east_pipe[0] & !rst_east_pipe[1];
+
+  assign cfg_req_ready = req_ready & port_open;
+  assign cfg_rsp_valid = rsp_valid & port_open;
+  assign m_axi_awvalid = awvalid & port_open;
+  assign m_axi_wvalid = wvalid & port_open;
+  assign m_axi_bready = bready & port_open;
+  assign m_axi_arvalid = arvalid & port_open;
+  assign m_axi_rready = rready & port_open;
 
   // SLOTS
   sdhc_slot #(
@@ -365,6 +386,7 @@
     .abort_req        (abort_req[0]),
     .link_ready       (link_ready[0]),
     .rate_is_full     (rate_is_full[0]),
+    .rate_is_half     (rate_is_half[0]),
     .host_owns        (host_owns[0]),
     .tx_window_gray   (tx_window_gray[0]),
     .busy             (busy[0]),
@@ -441,6 +463,7 @@
     .abort_req        (abort_req[1]),
     .link_ready       (link_ready[1]),
     .rate_is_full     (rate_is_full[1]),
+    .rate_is_half     (rate_is_half[1]),
     .host_owns        (host_owns[1]),
     .tx_window_gray   (tx_window_gray[1]),
     .busy             (busy[1]),
--- a/rtl/sdhc_clock_mux_gf.sv
+++ b/rtl/sdhc_clock_mux_gf.sv
@@ -4,7 +4,8 @@
   input  logic clk_half,
   input  logic sel_full,
   output logic clk_out,
-  output logic full_on
+  output logic full_on,
+  output logic half_on
 );
 
   logic full_request;
@@ -72,5 +73,6 @@
   );
 
   assign full_on = full_enable;
+  assign half_on = half_enable;
 
 endmodule
--- a/rtl/sdhc_link_phy.sv
+++ b/rtl/sdhc_link_phy.sv
@@ -306,7 +306,9 @@
   // RX INPUT REGISTER
   // In half duplex the receiver listens only once the lanes have been
   // turned around for a full word clock, and drops everything behind a
-  // DIRSW from the card, because the lanes are undriven around a turn.
+  // DIRSW from the card, because the lanes are undriven around a turn. The
+  // word behind the DIRSW is already decoded when the DIRSW is detected, so
+  // the flush also blocks the detect stage.
   logic [1:0] rx_listen;
   logic       rx_flush;
 
@@ -386,7 +388,7 @@
       push_next[lane]   = 1'b0;
       bad_next[lane]    = 1'b0;
       push_entry[lane]  = {3'b000, decode_value[lane]};
-      if (decode_valid[lane]) begin
+      if (decode_valid[lane] & !rx_flush) begin
         if (!rx_in_packet[lane]) begin
           if (symbol_sop[lane]) begin
             push_next[lane]  = 1'b1;
@@ -404,7 +406,7 @@
         end
       end
     end
-    control_symbol = decode_valid[control_lane] & !rx_in_packet[control_lane]
+    control_symbol = decode_valid[control_lane] & !rx_flush & !rx_in_packet[control_lane]
                    & decode_code_ok[control_lane] & decode_k[control_lane];
     fcrdy_next     = control_symbol & (decode_value[control_lane] == SYMBOL_FCRDY);
     dirsw_next     = control_symbol & (decode_value[control_lane] == SYMBOL_DIRSW) & !full_duplex;
--- a/rtl/sdhc_regs.sv
+++ b/rtl/sdhc_regs.sv
@@ -19,6 +19,7 @@
   // slot status, already in the core domain
   input  logic [1:0]        link_ready,
   input  logic [1:0]        rate_is_full,
+  input  logic [1:0]        rate_is_half,
   input  logic [1:0]        host_owns,
   input  logic [1:0][3:0]   tx_window_gray,
 
@@ -180,6 +181,7 @@
   logic [1:0]        link_ready_d2;
   logic [1:0]        link_seen;
   logic [1:0]        rate_is_full_q;
+  logic [1:0]        rate_is_half_q;
   logic [1:0]        host_owns_q;
   logic [1:0][3:0]   tx_windows_q;
   logic [1:0][15:0]  xfer_blocks_q;
@@ -222,6 +224,7 @@
 
   always_ff @(posedge clk) begin
     rate_is_full_q <= rate_is_full;
+    rate_is_half_q <= rate_is_half;
     host_owns_q <= host_owns;
     xfer_blocks_q <= blocks_done;
     rsp_index_q <= resp_index;
@@ -261,8 +264,8 @@
 
   // RATE SWITCH WINDOW
   // A second RATE_FULL change is refused until the glitch-free mux has finished the first. The
-  // count covers the handshake with running clocks, and the RATE_IS_FULL term holds the window
-  // open in most cases where a stopped source clock keeps the mux from finishing.
+  // count covers the handshake with running clocks, and the two leg terms hold the window open
+  // while a stopped source clock keeps the mux from finishing.
   logic [1:0]        rate_full_last;
   logic [1:0][5:0]   switch_count;
   logic [1:0]        switching;
@@ -287,7 +290,7 @@
   always_comb begin
     for (int s = 0; s < 2; s++) begin
       switching[s] = (rate_full_q[s] != rate_full_last[s]) | (switch_count[s] != 6'd0)
-                   | (rate_is_full_q[s] != rate_full_q[s]);
+                   | (rate_is_full_q[s] != rate_full_q[s]) | (rate_is_half_q[s] == rate_full_q[s]);
     end
   end
 
--- a/rtl/sdhc_slot.sv
+++ b/rtl/sdhc_slot.sv
@@ -34,6 +34,7 @@
   input  logic         abort_req,
   output logic         link_ready,
   output logic         rate_is_full,
+  output logic         rate_is_half,
   output logic         host_owns,
   output logic [3:0]   tx_window_gray,
   output logic         busy,
@@ -88,13 +89,15 @@
   logic link_clk;
   logic link_gclk;
   logic full_on;
+  logic half_on;
 
   sdhc_clock_mux_gf u_clk_mux (
     .clk_full (phy_clk_full),
     .clk_half (phy_clk_half),
     .sel_full (ctrl_rate_full),
     .clk_out  (link_mux_clk),
-    .full_on  (full_on)
+    .full_on  (full_on),
+    .half_on  (half_on)
   );
 
   sdhc_clock_mux_test u_test_mux (
@@ -269,6 +272,13 @@
     .q   (rate_is_full)
   );
 
+  sdhc_sync u_sync_rate_is_half (
+    .clk (clk),
+    .rst (rst_west),
+    .d   (half_on),
+    .q   (rate_is_half)
+  );
+
   // LANE FIFOS
   logic [1:0]       tx_wr_en;
   logic [1:0][10:0] tx_wr_data;
