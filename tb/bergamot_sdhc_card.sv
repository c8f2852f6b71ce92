`timescale 1ns/1ps

module bergamot_sdhc_card #(
  parameter int SLOT = 0
) (
  input  logic       clk_full,
  input  logic       clk_half,
  input  logic       rst_n,
  input  logic [9:0] tx_sym0,
  input  logic [9:0] tx_sym1,
  input  logic [1:0] lane_dir,
  input  logic       rate_full,
  output logic [9:0] rx_sym0,
  output logic [9:0] rx_sym1
);
  import bergamot_sdhc_tb_models::*;

  card_model model;

  initial begin
    model = new(SLOT);
    cards[SLOT] = model;
    rx_sym0 = 10'h17C;
    rx_sym1 = 10'h17C;
  end

  // The partner follows the rate that the host selects, so it steps on the word clock in use.
  always @(negedge clk_full)
    if (rate_full === 1'b1) begin
      model.step(rst_n, tx_sym0, tx_sym1, lane_dir);
      rx_sym0 <= model.rx0;
      rx_sym1 <= model.rx1;
    end

  always @(negedge clk_half)
    if (rate_full !== 1'b1) begin
      model.step(rst_n, tx_sym0, tx_sym1, lane_dir);
      rx_sym0 <= model.rx0;
      rx_sym1 <= model.rx1;
    end

endmodule
