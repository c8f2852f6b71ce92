// Reset synchronizer with asynchronous assertion and synchronous release.
module sdhc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic sync_q1;
  logic sync_q2;

  // These are the only flops with an asynchronous reset in the design
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // Scan bypass so the pin controls reset directly
  assign rst_n = test_mode ? arst_n : sync_q2;

endmodule
