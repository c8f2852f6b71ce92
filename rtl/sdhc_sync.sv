// Two-flop synchronizer for levels and Gray-coded buses.
module sdhc_sync #(
  parameter int WIDTH = 1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_q1;
  logic [WIDTH-1:0] sync_q2;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_q1 <= {WIDTH{RESET_VALUE}};
      sync_q2 <= {WIDTH{RESET_VALUE}};
    end else begin
      sync_q1 <= d;
      sync_q2 <= sync_q1;
    end
  end

  assign q = sync_q2;

endmodule
