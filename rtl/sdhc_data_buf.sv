// Slot data buffer of 8 KB in two interleaved single-port banks.
module sdhc_data_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         clear,
  input  logic         write_to_card,

  // AXI side
  input  logic         axi_push,
  input  logic [127:0] axi_wdata,
  input  logic         axi_pop,
  output logic [127:0] axi_rdata,
  output logic         axi_rvalid,

  // link side
  input  logic         lnk_pop,
  output logic         lnk_pop_gnt,
  output logic [127:0] lnk_rdata,
  output logic         lnk_rvalid,
  input  logic         lnk_push,
  output logic         lnk_push_gnt,
  input  logic [127:0] lnk_wdata,

  output logic [9:0]   count
);

  // RING POINTERS
  logic [8:0] wr_ptr;
  logic [8:0] rd_ptr;

  logic       axi_op;
  logic [8:0] axi_ptr;
  logic       lnk_want;
  logic [8:0] lnk_ptr;
  logic       lnk_gnt;
  logic       push_now;
  logic       pop_now;

  assign axi_op = write_to_card ? axi_push : axi_pop;
  assign axi_ptr = write_to_card ? wr_ptr : rd_ptr;
  assign lnk_want = write_to_card ? lnk_pop : lnk_push;
  assign lnk_ptr = write_to_card ? rd_ptr : wr_ptr;

  // The two pointers address the same bank exactly when the count is even. The AXI side alternates
  // banks on every beat, and a blocked link access gets its bank on the next clock.
  assign lnk_gnt = lnk_want & !(axi_op & !count[0]);
  assign lnk_pop_gnt = lnk_gnt & write_to_card;
  assign lnk_push_gnt = lnk_gnt & !write_to_card;

  assign push_now = write_to_card ? axi_push : lnk_gnt;
  assign pop_now = write_to_card ? lnk_gnt : axi_pop;

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      count <= '0;
    end else begin
      if (push_now) begin
        wr_ptr <= wr_ptr + 9'd1;
      end
      if (pop_now) begin
        rd_ptr <= rd_ptr + 9'd1;
      end
      if (push_now && !pop_now) begin
        count <= count + 10'd1;
      end else if (pop_now && !push_now) begin
        count <= count - 10'd1;
      end
    end
  end

  // BANKS
  logic [1:0]        bank_ce;
  logic [1:0]        bank_we;
  logic [1:0][7:0]   bank_addr;
  logic [1:0][127:0] bank_wdata;
  logic [1:0][127:0] bank_rdata;

  logic [1:0] axi_on;
  logic [1:0] lnk_on;

  // Write data comes only from the pushing side and is selected by the static direction.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      axi_on[b] = axi_op && axi_ptr[0] == 1'(b);
      lnk_on[b] = lnk_gnt && lnk_ptr[0] == 1'(b);
      bank_ce[b] = axi_on[b] | lnk_on[b];
      bank_we[b] = write_to_card ? axi_on[b] : lnk_on[b];
      bank_addr[b] = axi_on[b] ? axi_ptr[8:1] : lnk_ptr[8:1];
      bank_wdata[b] = write_to_card ? axi_wdata : lnk_wdata;
    end
  end

  sdhc_sram_256x64 u_bank0_lo (
    .clk   (clk),
    .rst   (rst),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0][63:0]),
    .rdata (bank_rdata[0][63:0])
  );

  sdhc_sram_256x64 u_bank0_hi (
    .clk   (clk),
    .rst   (rst),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (bank_wdata[0][127:64]),
    .rdata (bank_rdata[0][127:64])
  );

  sdhc_sram_256x64 u_bank1_lo (
    .clk   (clk),
    .rst   (rst),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1][63:0]),
    .rdata (bank_rdata[1][63:0])
  );

  sdhc_sram_256x64 u_bank1_hi (
    .clk   (clk),
    .rst   (rst),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (bank_wdata[1][127:64]),
    .rdata (bank_rdata[1][127:64])
  );

  // READ RETURN
  logic [1:0] axi_read;
  logic [1:0] axi_bank;
  logic [1:0] lnk_read;
  logic [1:0] lnk_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_read <= '0;
      lnk_read <= '0;
    end else begin
      axi_read <= {axi_read[0], axi_op & !write_to_card};
      lnk_read <= {lnk_read[0], lnk_gnt & write_to_card};
    end
  end

  always_ff @(posedge clk) begin
    axi_bank <= {axi_bank[0], axi_ptr[0]};
    lnk_bank <= {lnk_bank[0], lnk_ptr[0]};
  end

  assign axi_rvalid = axi_read[1];
  assign axi_rdata = axi_bank[1] ? bank_rdata[1] : bank_rdata[0];
  assign lnk_rvalid = lnk_read[1];
  assign lnk_rdata = lnk_bank[1] ? bank_rdata[1] : bank_rdata[0];

endmodule
