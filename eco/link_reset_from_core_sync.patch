--- a/constraints/crossings_link.sdc
+++ b/constraints/crossings_link.sdc
@@ -62,3 +62,19 @@
 
 # The word has been still for two core clocks when it is read: no hold relation.
 set_false_path -hold -from $link_words -to $core_clock
+
+# LINK RESETS
+# The core reset's last stage clears each link's reset synchronizer
+# asynchronously, and the link releases on its own clock two edges later. The
+# stage is the only core register before the clears; it is found by its clock,
+# not its name, because a metal-only change builds it from a spare cell.
+set link_reset_clears [get_pins u_slot*.u_link_rst.sync_q*/RESETN]
+set_max_delay 938 -ignore_clock_latency -from $core_clock -to $link_reset_clears
+set_false_path -hold -from $core_clock -to $link_reset_clears
+
+# The stage also reaches each link's reset register through the link
+# synchronizer's test bypass, which the timer does not cut at test_mode 0, so
+# that path gets the same bound.
+set link_reset_registers [get_pins u_slot*.link_rst*/D]
+set_max_delay 938 -ignore_clock_latency -from $core_clock -to $link_reset_registers
+set_false_path -hold -from $core_clock -to $link_reset_registers
--- a/rtl/bergamot_sdhc.sv
+++ b/rtl/bergamot_sdhc.sv
@@ -111,6 +111,20 @@
     rst_east_pipe <= {rst_east_pipe[0], !core_rst_n_sync};
   end
 
+  // LINK RELEASE
+  // The links are cleared with the pin and released one core clock after the
+  // synchronizer, when the core registers take their reset. A core clock that
+  // pauses after the synchronizer's release then cannot let a link out first.
+  logic link_core_rst_n;
+
+  sdhc_reset_stage u_link_release (
+    .clk       (clk),
+    .arst_n    (core_rst_n),
+    .test_mode (test_mode),
+    .d         (core_rst_n_sync),
+    .rst_n     (link_core_rst_n)
+  );
+
   assign rst_west = rst_west_pipe[1];
   assign rst_east = rst_east_pipe[1];
 
@@ -361,7 +375,7 @@
     .clk              (clk),
     .rst_west         (rst_west),
     .rst_east         (rst_east),
-    .core_rst_n       (core_rst_n),
+    .core_rst_n       (link_core_rst_n),
     .scan_clk         (scan_clk),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
@@ -438,7 +452,7 @@
     .clk              (clk),
     .rst_west         (rst_west),
     .rst_east         (rst_east),
-    .core_rst_n       (core_rst_n),
+    .core_rst_n       (link_core_rst_n),
     .scan_clk         (scan_clk),
     .scan_en          (scan_en),
     .test_mode        (test_mode),
--- a/rtl/files.f
+++ b/rtl/files.f
@@ -1,5 +1,6 @@
 rtl/sdhc_sync.sv
 rtl/sdhc_reset_sync.sv
+rtl/sdhc_reset_stage.sv
 rtl/sdhc_clock_gate.sv
 rtl/sdhc_clock_mux_gf.sv
 rtl/sdhc_clock_mux_test.sv
--- a/rtl/sdhc_reset_stage.sv
+++ b/rtl/sdhc_reset_stage.sv
@@ -0,0 +1,22 @@
+// One more reset synchronizer stage, cleared with the pin and bypassed in test mode.
+module sdhc_reset_stage (
+  input  logic clk,
+  input  logic arst_n,
+  input  logic test_mode,
+  input  logic d,
+  output logic rst_n
+);
+
+  logic stage_q;
+
+  always_ff @(posedge clk or negedge arst_n) begin
+    if (!arst_n) begin
+      stage_q <= 1'b0;
+    end else begin
+      stage_q <= d;
+    end
+  end
+
+  assign rst_n = test_mode ? arst_n : stage_q;
+
+endmodule
--- a/rtl/sdhc_reset_sync.sv
+++ b/rtl/sdhc_reset_sync.sv
@@ -9,7 +9,7 @@
   logic sync_q1;
   logic sync_q2;
 
-  // These are the only flops with an asynchronous reset in the design
+  // With sdhc_reset_stage, the only flops with an asynchronous reset
   always_ff @(posedge clk or negedge arst_n) begin
     if (!arst_n) begin
       sync_q1 <= 1'b0;
--- a/rtl/sdhc_slot.sv
+++ b/rtl/sdhc_slot.sv
@@ -5,7 +5,7 @@
   input  logic         clk,
   input  logic         rst_west,         // core reset, link and buffer zone copy
   input  logic         rst_east,         // core reset, NoC zone copy
-  input  logic         core_rst_n,
+  input  logic         core_rst_n,       // core reset, released after the core registers
   input  logic         scan_clk,
   input  logic         scan_en,
   input  logic         test_mode,
@@ -112,6 +112,8 @@
   logic link_rst_n_sync;
   logic link_rst;
 
+  // The core reset comes from the core's own synchronizer, so a link cannot
+  // leave reset before the core registers have taken theirs.
   assign link_arst_n = phy_rst_n & core_rst_n;
 
   sdhc_reset_sync u_link_rst (
