// Descriptor SRAM macro with its read data register.
module sdhc_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  fakeram7_128x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    rdata <= macro_rdata;
  end

endmodule
