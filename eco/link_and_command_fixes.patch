--- a/rtl/sdhc_adma.sv
+++ b/rtl/sdhc_adma.sv
@@ -24,6 +24,7 @@
   output logic [15:0]  blocks_done,
   output logic         cmd_valid,
   input  logic         cmd_ready,
+  input  logic         cmd_sent,
   output logic [5:0]   cmd_index,
   output logic [31:0]  cmd_arg,
   output logic         cmd_resp,
@@ -342,11 +343,11 @@
         cmd_valid   <= 1'b1;
         direct_busy <= 1'b1;
       end
+      // A command without response is done once the link has read it
       if (direct_busy & cmd_valid & cmd_ready) begin
-        cmd_valid   <= 1'b0;
-        direct_busy <= cmd_resp;
+        cmd_valid <= 1'b0;
       end
-      if (direct_busy & !cmd_valid & (rsp_valid | err_timeout)) begin
+      if (direct_busy & !cmd_valid & (cmd_resp ? (rsp_valid | err_timeout) : cmd_sent)) begin
         direct_busy <= 1'b0;
       end
 
@@ -550,7 +551,7 @@
 
           S_SET_END: begin
             pf_on <= 1'b0;
-            if (~dr_out & ~dw_out & (xfer_seen | ~set_data) & !direct_busy) begin
+            if (~dr_out & ~dw_out & (xfer_seen | ~set_data) & !direct_busy & cmd_sent) begin
               if (chain_end) begin
                 state <= S_FINISH;
               end else begin
@@ -585,12 +586,12 @@
           S_DCMD_SEND: begin
             if (cmd_ready) begin
               cmd_valid <= 1'b0;
-              state     <= cmd_resp ? S_DCMD_RSP : S_IDLE;
+              state     <= S_DCMD_RSP;
             end
           end
 
           S_DCMD_RSP: begin
-            if (rsp_seen | err_timeout) begin
+            if (cmd_resp ? (rsp_seen | err_timeout) : cmd_sent) begin
               state <= S_IDLE;
             end
           end
--- a/rtl/sdhc_link_core.sv
+++ b/rtl/sdhc_link_core.sv
@@ -5,6 +5,8 @@
   input  logic         full_duplex,
   input  logic         cmd_valid,
   output logic         cmd_ready,
+  output logic         cmd_sent,         // the link has read every taken command from its FIFO
+  input  logic         host_owns,
   input  logic [5:0]   cmd_index,
   input  logic [31:0]  cmd_arg,
   input  logic         cmd_resp,
@@ -1021,23 +1023,41 @@
     end
   end
 
+  // COMMAND SENT
+  // Low from the clock after a command is taken until the link has read its
+  // last entry from the command FIFO, as seen through the FIFO's pointers.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      cmd_sent <= 1'b1;
+    end else begin
+      cmd_sent <= !command_accept & !command_busy & !cmd_wr_en & cmd_wr_empty;
+    end
+  end
+
   // RESPONSE TIMER
   // The 16-bit count is split into two bytes with a registered carry and a
   // registered top-byte compare, so no stage holds a long carry chain. The
-  // wait ends in the 65,536th clock after the command was taken.
+  // count measures the card's silence: it starts again while the command
+  // waits behind the host's own traffic, at a window grant and at every good
+  // block of a read window, because the card answers only after its window.
   logic [7:0] timer_low;
   logic [7:0] timer_high;
   logic       timer_carry;
   logic       timer_high_full;
+  logic       timer_restart;
+  logic       window_grant;
   logic       response_end;
   logic       response_expired;
   logic       response_read;     // the awaited response opens a read
 
+  assign window_grant     = (rx_state == RX_WAIT_EMPTY) & (buf_count == 10'd0) & !push_valid & !aborting;
+  assign timer_restart    = command_accept | (!cmd_sent & host_owns) | window_grant
+                          | (block_good & (rx_state == RX_RECEIVE));
   assign response_end     = judge & eop_res;
-  assign response_expired = response_wait & timer_high_full & (timer_low == 8'hFF) & !response_end;
+  assign response_expired = response_wait & !timer_restart & timer_high_full & (timer_low == 8'hFF) & !response_end;
 
   always_ff @(posedge clk) begin
-    if (rst | command_accept) begin
+    if (rst | timer_restart) begin
       timer_low       <= 8'd0;
       timer_high      <= 8'd0;
       timer_carry     <= 1'b0;
--- a/rtl/sdhc_link_phy.sv
+++ b/rtl/sdhc_link_phy.sv
@@ -8,6 +8,7 @@
   output logic        abort_ack,
   output logic [3:0]  tx_window_gray,
   output logic        host_owns,
+  output logic        keep_clock,         // lanes with the card, or their direction not yet at the pins
   output logic        err_bad_symbol_toggle,
   output logic        err_unexpected_toggle,
   output logic        err_rx_overflow_toggle,
@@ -251,7 +252,9 @@
     k = k28;
     if (!k28) begin
       if (x == 5'd23 | x == 5'd27 | x == 5'd29 | x == 5'd30) begin
-        k = alternate7;
+        // K.x.7 pairs a 6b block and a 4b block of opposite disparity
+        k      = alternate7;
+        valid4 = valid4 & !(four == 4'b1000 & count6 == 3'd2) & !(four == 4'b0111 & count6 == 3'd4);
       end else if (x == 5'd17 | x == 5'd18 | x == 5'd20) begin
         valid4 = valid4 & !(four == 4'b1110 | four == 4'b1000);
       end else if (x == 5'd11 | x == 5'd13 | x == 5'd14) begin
@@ -652,7 +655,8 @@
     end
   end
 
-  assign host_owns = owns;
+  assign host_owns  = owns;
+  assign keep_clock = !owns | (lane_dir != drive);
 
   // FIFO READ AND ENCODE REGISTER
   logic [1:0][10:0] tx_encoded;
--- a/rtl/sdhc_slot.sv
+++ b/rtl/sdhc_slot.sv
@@ -129,8 +129,11 @@
 
   // LINK CLOCK GATE
   // The gate is also open during reset so that the gated registers see their synchronous reset.
+  // It stays open while the card owns the lanes in half duplex, so the DIRSW that hands them
+  // back is still received after ENABLE has been cleared, and until the lanes are driven again.
   logic link_enable;
   logic link_clock_on;
+  logic keep_clock_link;
 
   sdhc_sync u_sync_enable (
     .clk (link_clk),
@@ -139,7 +142,7 @@
     .q   (link_enable)
   );
 
-  assign link_clock_on = link_enable | link_rst;
+  assign link_clock_on = link_enable | link_rst | keep_clock_link;
 
   sdhc_clock_gate u_link_gate (
     .clk     (link_clk),
@@ -225,9 +228,9 @@
 
   // LINK TO CORE CROSSINGS
   logic       abort_ack_link;
+  logic       host_owns_link;
   logic       abort_ack;
   logic [3:0] tx_window_gray_link;
-  logic       host_owns_link;
   logic [2:0] err_toggle_link;
   logic [2:0] err_toggle;
 
@@ -401,6 +404,7 @@
     .abort_ack              (abort_ack_link),
     .tx_window_gray         (tx_window_gray_link),
     .host_owns              (host_owns_link),
+    .keep_clock             (keep_clock_link),
     .err_bad_symbol_toggle  (err_toggle_link[0]),
     .err_unexpected_toggle  (err_toggle_link[1]),
     .err_rx_overflow_toggle (err_toggle_link[2]),
@@ -427,6 +431,7 @@
   // PACKET LAYER
   logic         cmd_valid;
   logic         cmd_ready;
+  logic         cmd_sent;
   logic [5:0]   cmd_index;
   logic [31:0]  cmd_arg;
   logic         cmd_resp;
@@ -462,6 +467,8 @@
     .full_duplex            (ctrl_full_duplex),
     .cmd_valid              (cmd_valid),
     .cmd_ready              (cmd_ready),
+    .cmd_sent               (cmd_sent),
+    .host_owns              (host_owns),
     .cmd_index              (cmd_index),
     .cmd_arg                (cmd_arg),
     .cmd_resp               (cmd_resp),
@@ -579,6 +586,7 @@
     .blocks_done     (blocks_done),
     .cmd_valid       (cmd_valid),
     .cmd_ready       (cmd_ready),
+    .cmd_sent        (cmd_sent),
     .cmd_index       (cmd_index),
     .cmd_arg         (cmd_arg),
     .cmd_resp        (cmd_resp),
