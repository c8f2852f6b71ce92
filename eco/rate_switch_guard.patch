--- a/rtl/sdhc_regs.sv
+++ b/rtl/sdhc_regs.sv
@@ -74,6 +74,9 @@
   localparam int R_XFER_BLOCKS = 12;
   localparam int SLOT_REGS = 13;
 
+  // Core clocks from a RATE_FULL change until a reversal can no longer find both mux legs on
+  localparam int SWITCH_CYCLES = 64;
+
   typedef enum logic [2:0] {
     S_HEAD,
     S_DATA,
@@ -256,9 +259,40 @@
     end
   end
 
+  // RATE SWITCH WINDOW
+  // A second RATE_FULL change is refused until the glitch-free mux has finished the first. The
+  // count covers the handshake with running clocks, and the RATE_IS_FULL term holds the window
+  // open in most cases where a stopped source clock keeps the mux from finishing.
+  logic [1:0]        rate_full_last;
+  logic [1:0][5:0]   switch_count;
+  logic [1:0]        switching;
+  logic [1:0]        rate_full_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      rate_full_last <= '1;
+      switch_count <= '0;
+    end else begin
+      for (int s = 0; s < 2; s++) begin
+        rate_full_last[s] <= rate_full_q[s];
+        if (rate_full_q[s] != rate_full_last[s]) begin
+          switch_count[s] <= 6'(SWITCH_CYCLES - 1);
+        end else if (switch_count[s] != 6'd0) begin
+          switch_count[s] <= switch_count[s] - 6'd1;
+        end
+      end
+    end
+  end
+
+  always_comb begin
+    for (int s = 0; s < 2; s++) begin
+      switching[s] = (rate_full_q[s] != rate_full_last[s]) | (switch_count[s] != 6'd0)
+                   | (rate_is_full_q[s] != rate_full_q[s]);
+    end
+  end
+
   // REGISTER FILE
   logic [1:0]        enable_q;
-  logic [1:0]        rate_full_q;
   logic [1:0]        full_duplex_q;
   logic [1:0]        abort_pending;
   logic [1:0][4:0]   int_status;
@@ -289,6 +323,7 @@
   always_comb begin
     for (int s = 0; s < 2; s++) begin
       ctrl_conflict[s] = (engaged[s] & ((wdata[1] != rate_full_q[s]) | (wdata[2] != full_duplex_q[s])))
+                       | (switching[s] & (wdata[1] != rate_full_q[s]))
                        | ((engaged[s] | aborting_q[s]) & enable_q[s] & !wdata[0]);
       launch_blocked[s] = !link_ready_q[s] | !enable_q[s] | engaged[s] | aborting_q[s];
       // The launch guard also covers a CMD written in a data phase until cmd_open has dropped here.
@@ -433,8 +468,8 @@
   always_comb begin
     for (int s = 0; s < 2; s++) begin
       slot_value[s][R_CTRL] = {28'd0, abort_pending[s], full_duplex_q[s], rate_full_q[s], enable_q[s]};
-      slot_value[s][R_STATUS] = {20'd0, tx_windows_q[s], 2'd0, cmd_accepted[s], aborting_q[s], host_owns_q[s], rate_is_full_q[s],
-                                 busy_q[s], link_ready_q[s]};
+      slot_value[s][R_STATUS] = {20'd0, tx_windows_q[s], 1'b0, switching[s], cmd_accepted[s], aborting_q[s], host_owns_q[s],
+                                 rate_is_full_q[s], busy_q[s], link_ready_q[s]};
       slot_value[s][R_INT_STATUS] = {27'd0, int_status[s]};
       slot_value[s][R_INT_ENABLE] = {27'd0, int_enable[s]};
       slot_value[s][R_ERR_STATUS] = {24'd0, err_status[s]};
