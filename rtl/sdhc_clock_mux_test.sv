// Test clock mux that passes the scan clock while test_mode is set.
module sdhc_clock_mux_test (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic test_mode,
  output logic clk_out
);

  logic test_mode_n;
  logic func_leg_n;
  logic scan_leg_n;

  assign test_mode_n = ~test_mode;

  // LEGS
  // Matched NAND2 cells in both legs and at the output keep rise and fall
  // delays equal, so the mux adds no duty-cycle distortion of its own.
  NAND2x1_ASAP7_75t_R u_nand_func (
    .A (clk_func),
    .B (test_mode_n),
    .Y (func_leg_n)
  );

  NAND2x1_ASAP7_75t_R u_nand_scan (
    .A (clk_scan),
    .B (test_mode),
    .Y (scan_leg_n)
  );

  // OUTPUT
  NAND2x1_ASAP7_75t_R u_nand_out (
    .A (func_leg_n),
    .B (scan_leg_n),
    .Y (clk_out)
  );

endmodule
