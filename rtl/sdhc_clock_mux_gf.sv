// Glitch-free mux between the full-rate and half-rate word clocks.
module sdhc_clock_mux_gf (
  input  logic clk_full,
  input  logic clk_half,
  input  logic sel_full,
  output logic clk_out,
  output logic full_on
);

  logic full_request;
  logic half_request;
  logic full_sync1_n;
  logic half_sync1_n;
  logic full_enable;
  logic half_enable;
  logic full_leg_n;
  logic half_leg_n;

  // LEG REQUESTS
  // A leg may turn on only after the other leg's enable has dropped.
  assign full_request = sel_full & ~half_enable;
  assign half_request = ~sel_full & ~full_enable;

  // SYNCHRONIZERS
  // Kit flops without reset, kept off the scan chains. Both enables settle
  // within two cycles of each source clock once sel_full is defined, so no
  // reset and no extra reset synchronizer per source clock is needed. The
  // second stage samples on the falling edge, so an enable only changes while
  // its own clock is low and the leg output cannot be cut short.
  DFFHQNx1_ASAP7_75t_R u_full_sync1 (
    .CLK (clk_full),
    .D   (full_request),
    .QN  (full_sync1_n)
  );

  DFFLQNx1_ASAP7_75t_R u_full_sync2 (
    .CLK (clk_full),
    .D   (full_sync1_n),
    .QN  (full_enable)
  );

  DFFHQNx1_ASAP7_75t_R u_half_sync1 (
    .CLK (clk_half),
    .D   (half_request),
    .QN  (half_sync1_n)
  );

  DFFLQNx1_ASAP7_75t_R u_half_sync2 (
    .CLK (clk_half),
    .D   (half_sync1_n),
    .QN  (half_enable)
  );

  // LEGS
  NAND2x1_ASAP7_75t_R u_nand_full (
    .A (clk_full),
    .B (full_enable),
    .Y (full_leg_n)
  );

  NAND2x1_ASAP7_75t_R u_nand_half (
    .A (clk_half),
    .B (half_enable),
    .Y (half_leg_n)
  );

  // OUTPUT
  NAND2x1_ASAP7_75t_R u_nand_out (
    .A (full_leg_n),
    .B (half_leg_n),
    .Y (clk_out)
  );

  assign full_on = full_enable;

endmodule
