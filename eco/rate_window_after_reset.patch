--- a/rtl/sdhc_regs.sv
+++ b/rtl/sdhc_regs.sv
@@ -274,7 +274,9 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       rate_full_last <= '1;
-      switch_count <= '0;
+      // A core reset can turn back a switch whose request still waits in a leg's first stage, where
+      // neither leg term sees it yet, so the count restarts at its full length.
+      switch_count <= {2{6'(SWITCH_CYCLES - 1)}};
     end else begin
       for (int s = 0; s < 2; s++) begin
         rate_full_last[s] <= rate_full_q[s];
