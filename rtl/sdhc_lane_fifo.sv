// Asynchronous FIFO with Gray-coded pointers and a first-word fall-through read side.
module sdhc_lane_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 11
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,
  output logic             wr_empty,
  input  logic             rd_clk,
  input  logic             rd_rst,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_empty
);

  // DEPTH CHECK
  // Gray pointers need a power-of-two depth, otherwise the wrap changes
  // several bits at once and a synchronized pointer can read a false value.
  if (!(DEPTH == 8 || DEPTH == 16 || DEPTH == 32)) begin : g_depth_check
    $fatal(1, "sdhc_lane_fifo: DEPTH must be 8, 16 or 32");
  end

  localparam int ADDR_BITS = (DEPTH == 8) ? 3 : (DEPTH == 16) ? 4 : 5;

  logic [WIDTH-1:0]   memory [DEPTH];

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_next;
  logic [ADDR_BITS:0] read_gray_in_write;   // read pointer seen by the writer
  logic [ADDR_BITS:0] full_pattern;
  logic               write_accept;

  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_next;
  logic [ADDR_BITS:0] write_gray_in_read;   // write pointer seen by the reader
  logic               read_accept;

  // WRITE SIDE
  assign write_accept      = wr_en & ~wr_full;
  assign write_binary_next = write_binary + {{ADDR_BITS{1'b0}}, write_accept};
  assign write_gray_next   = (write_binary_next >> 1) ^ write_binary_next;
  assign full_pattern      = {~read_gray_in_write[ADDR_BITS:ADDR_BITS-1], read_gray_in_write[ADDR_BITS-2:0]};

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      write_binary <= '0;
      write_gray   <= '0;
      wr_full      <= 1'b0;
      wr_empty     <= 1'b1;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_gray_next;
      wr_full      <= (write_gray_next == full_pattern);
      wr_empty     <= (write_gray_next == read_gray_in_write);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write_accept) begin
      memory[write_binary[ADDR_BITS-1:0]] <= wr_data;
    end
  end

  sdhc_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_read_gray (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (read_gray),
    .q   (read_gray_in_write)
  );

  // READ SIDE
  assign read_accept      = rd_en & ~rd_empty;
  assign read_binary_next = read_binary + {{ADDR_BITS{1'b0}}, read_accept};
  assign read_gray_next   = (read_binary_next >> 1) ^ read_binary_next;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      read_binary <= '0;
      read_gray   <= '0;
      rd_empty    <= 1'b1;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_gray_next;
      rd_empty    <= (read_gray_next == write_gray_in_read);
    end
  end

  assign rd_data = memory[read_binary[ADDR_BITS-1:0]];

  sdhc_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_sync_write_gray (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (write_gray),
    .q   (write_gray_in_read)
  );

endmodule
