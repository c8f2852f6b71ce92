// Lane FIFO testbench with unrelated write and read clocks.
module tb_lane_fifo;

  localparam int DEPTH = 16;
  localparam int WIDTH = 11;
  localparam int WORDS = 4000;

  logic             wr_clk = 1'b0;
  logic             rd_clk = 1'b0;
  logic             wr_rst = 1'b1;
  logic             rd_rst = 1'b1;
  logic             wr_en  = 1'b0;
  logic [WIDTH-1:0] wr_data = '0;
  logic             wr_full;
  logic             wr_empty;
  logic             rd_en = 1'b0;
  logic [WIDTH-1:0] rd_data;
  logic             rd_empty;

  sdhc_lane_fifo #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) dut (
    .wr_clk   (wr_clk),
    .wr_rst   (wr_rst),
    .wr_en    (wr_en),
    .wr_data  (wr_data),
    .wr_full  (wr_full),
    .wr_empty (wr_empty),
    .rd_clk   (rd_clk),
    .rd_rst   (rd_rst),
    .rd_en    (rd_en),
    .rd_data  (rd_data),
    .rd_empty (rd_empty)
  );

  // Half periods in picoseconds, far from any common multiple
  int write_half = 469;
  int read_half  = 3205;
  int phase      = 0;

  initial begin
    forever #(write_half * 1ps) wr_clk = ~wr_clk;
  end

  initial begin
    #(phase * 1ps);
    forever #(read_half * 1ps) rd_clk = ~rd_clk;
  end

  logic [WIDTH-1:0] expected [$];
  int written  = 0;
  int read     = 0;
  int errors   = 0;
  int full_seen  = 0;
  int write_rate = 100;
  int read_rate  = 100;
  int level      = 0;

  // WRITER
  always @(posedge wr_clk) begin
    if (wr_en & !wr_full) begin
      expected.push_back(wr_data);
      written++;
    end
    if (wr_full) begin
      full_seen++;
    end
    if (!wr_rst & written < WORDS & ($urandom_range(99) < write_rate)) begin
      wr_en   <= 1'b1;
      wr_data <= WIDTH'($urandom);
    end else begin
      wr_en   <= 1'b0;
    end
  end

  // READER
  always @(posedge rd_clk) begin
    if (rd_en & !rd_empty) begin
      if (expected.size() == 0) begin
        $display("ERROR read from an empty FIFO");
        errors++;
      end else begin
        if (rd_data !== expected[0]) begin
          $display("ERROR word %0d: read %h, expected %h", read, rd_data, expected[0]);
          errors++;
        end
        void'(expected.pop_front());
      end
      read++;
    end
    rd_en <= !rd_rst & ($urandom_range(99) < read_rate);
  end

  // Occupancy never exceeds the depth
  always @(posedge wr_clk) begin
    level = written - read;
    if (level > DEPTH) begin
      $display("ERROR occupancy %0d above depth", level);
      errors++;
    end
  end

  task automatic run(input int w_half, input int r_half, input int w_rate, input int r_rate, input int offset);
    write_half = w_half;
    read_half  = r_half;
    write_rate = w_rate;
    read_rate  = r_rate;
    phase      = offset;
    wr_rst = 1'b1;
    rd_rst = 1'b1;
    expected.delete();
    written = 0;
    read    = 0;
    full_seen = 0;
    repeat (4) @(posedge rd_clk);
    @(posedge wr_clk);
    wr_rst <= 1'b0;
    @(posedge rd_clk);
    rd_rst <= 1'b0;
    wait (read == WORDS);
    repeat (4) @(posedge rd_clk);
    repeat (4) @(posedge wr_clk);
    if (!rd_empty | !wr_empty) begin
      $display("ERROR flags after draining: rd_empty %b wr_empty %b", rd_empty, wr_empty);
      errors++;
    end
    $display("run write %0d ps read %0d ps: %0d words, full for %0d write clocks", 2 * w_half, 2 * r_half,
             read, full_seen);
  endtask

  // WATCHDOG
  initial begin
    #2ms;
    $display("FAIL tb_lane_fifo: watchdog expired");
    $finish;
  end

  initial begin
    // Fast writer into a slow reader, then the reverse
    run(469, 3205, 100, 100, 0);
    if (full_seen == 0) begin
      $display("ERROR the FIFO never filled");
      errors++;
    end
    run(3205, 469, 100, 100, 0);
    run(469, 6410, 60, 90, 0);
    run(1733, 1999, 50, 50, 0);
    if (errors == 0) begin
      $display("PASS tb_lane_fifo");
    end else begin
      $display("FAIL tb_lane_fifo: %0d errors", errors);
    end
    $finish;
  end

endmodule
