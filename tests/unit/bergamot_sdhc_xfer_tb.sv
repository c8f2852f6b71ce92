`timescale 1ns / 1ps
module bergamot_sdhc_xfer_tb;

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         cfg_req_valid = 1'b0;
  logic         cfg_req_ready;
  logic [31:0]  cfg_req_data = '0;
  logic         cfg_req_last = 1'b0;
  logic         cfg_rsp_valid;
  logic         cfg_rsp_ready = 1'b1;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_last;
  logic [1:0]   cfg_irq;

  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         phy0_clk_full = 1'b0;
  logic         phy0_clk_half = 1'b0;
  logic         phy0_rst_n = 1'b0;
  logic [9:0]   phy0_rx_sym0 = 10'h17C;
  logic [9:0]   phy0_rx_sym1;
  logic [9:0]   phy0_tx_sym0;
  logic [9:0]   phy0_tx_sym1;
  logic [1:0]   phy0_lane_dir;
  logic         phy0_rate_full;
  logic         phy1_clk_full = 1'b0;
  logic         phy1_clk_half = 1'b0;
  logic         phy1_rst_n = 1'b0;
  logic [9:0]   phy1_rx_sym0 = 10'h17C;
  logic [9:0]   phy1_rx_sym1;
  logic [9:0]   phy1_tx_sym0;
  logic [9:0]   phy1_tx_sym1;
  logic [1:0]   phy1_lane_dir;
  logic         phy1_rate_full;

  logic         scan_clk = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bergamot_sdhc dut (.*);

  sdhc_axi_master_mem u_mem (
    .clk       (core_clk),
    .rst       (!core_rst_n),
    .ready_pct (80),
    .valid_pct (85),
    .err_base  ('1),
    .awid      (m_axi_awid),
    .awaddr    (m_axi_awaddr),
    .awlen     (m_axi_awlen),
    .awsize    (m_axi_awsize),
    .awburst   (m_axi_awburst),
    .awvalid   (m_axi_awvalid),
    .awready   (m_axi_awready),
    .wdata     (m_axi_wdata),
    .wstrb     (m_axi_wstrb),
    .wlast     (m_axi_wlast),
    .wvalid    (m_axi_wvalid),
    .wready    (m_axi_wready),
    .bid       (m_axi_bid),
    .bresp     (m_axi_bresp),
    .bvalid    (m_axi_bvalid),
    .bready    (m_axi_bready),
    .arid      (m_axi_arid),
    .araddr    (m_axi_araddr),
    .arlen     (m_axi_arlen),
    .arsize    (m_axi_arsize),
    .arburst   (m_axi_arburst),
    .arvalid   (m_axi_arvalid),
    .arready   (m_axi_arready),
    .rid       (m_axi_rid),
    .rdata     (m_axi_rdata),
    .rresp     (m_axi_rresp),
    .rlast     (m_axi_rlast),
    .rvalid    (m_axi_rvalid),
    .rready    (m_axi_rready)
  );

  // CLOCKS
  always #0.469 core_clk = !core_clk;
  always #3.205 phy0_clk_full = !phy0_clk_full;
  always #6.41 phy0_clk_half = !phy0_clk_half;
  always #3.3 phy1_clk_full = !phy1_clk_full;
  always #6.6 phy1_clk_half = !phy1_clk_half;
  always #5.0 scan_clk = !scan_clk;

  int errors = 0;
  int checks = 0;

  // CARDS
  sdhc_card_model #(.SEED(11)) u_card0 (
    .clk      (phy0_clk_full),
    .enable   (core_rst_n && phy0_rst_n),
    .lane_dir (phy0_lane_dir),
    .host_sym (phy0_tx_sym0),
    .card_sym (phy0_rx_sym1)
  );

  sdhc_card_model #(.SEED(73)) u_card1 (
    .clk      (phy1_clk_full),
    .enable   (core_rst_n && phy1_rst_n),
    .lane_dir (phy1_lane_dir),
    .host_sym (phy1_tx_sym0),
    .card_sym (phy1_rx_sym1)
  );

  function automatic logic [7:0] memory_byte(input logic [63:0] address);
    logic [127:0] word;
    word = u_mem.peek(address);
    return word[8 * int'(address[3:0]) +: 8];
  endfunction

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen 0x%08h, expected 0x%08h at %0t", what, seen, expected, $time);
    end
  endtask

  // CONFIGURATION ACCESS
  task automatic send_flit(input logic [31:0] data, input logic last);
    cfg_req_valid = 1'b1;
    cfg_req_data = data;
    cfg_req_last = last;
    while (!cfg_req_ready) @(negedge core_clk);
    @(negedge core_clk);
    cfg_req_valid = 1'b0;
  endtask

  task automatic get_flit(output logic [31:0] data);
    while (!(cfg_rsp_valid && cfg_rsp_ready)) @(negedge core_clk);
    data = cfg_rsp_data;
    @(negedge core_clk);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic [31:0] flit;
    send_flit({2'b01, 6'd1, 12'd0, addr[11:2], 2'b00}, 1'b1);
    get_flit(flit);
    check($sformatf("read 0x%03h status", addr), 32'(flit[1:0]), 32'd0);
    get_flit(data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] flit;
    send_flit({2'b10, 6'd2, 12'd0, addr[11:2], 2'b00}, 1'b0);
    send_flit(data, 1'b1);
    get_flit(flit);
    check($sformatf("write 0x%03h status", addr), 32'(flit[1:0]), 32'd0);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    reg_read(addr, data);
    check($sformatf("read 0x%03h", addr), data, expected);
  endtask

  task automatic wait_done(input int slot, input logic [31:0] mask, input int microseconds);
    logic [31:0] data;
    logic [11:0] addr;
    realtime     limit;
    addr = 12'h108 + 12'h100 * 12'(slot);
    limit = $realtime + microseconds * 1000.0;
    forever begin
      reg_read(addr, data);
      if ((data & mask) != 0 || $realtime > limit) break;
      repeat (200) @(negedge core_clk);
    end
    check($sformatf("slot %0d transfer end", slot), data & (mask | 32'h4), mask);
    reg_write(addr, data);
  endtask

  // DESCRIPTORS
  function automatic logic [63:0] cmd_word(input int index, input bit resp, input bit write, input int blocks);
    return 64'h09 | (64'(index) << 8) | (64'(resp) << 14) | (64'(write) << 15) | (64'(blocks) << 16);
  endfunction

  function automatic logic [63:0] tran_word(input int length, input bit last);
    return 64'h11 | (64'(last) << 1) | (64'(length) << 32);
  endfunction

  logic [31:0] data;
  logic [63:0] source0 [$];
  logic [63:0] source1 [$];

  task automatic expect_command(input int slot, input int index, input logic [31:0] arg, input logic [7:0] flags,
                                input int blocks);
    if (slot == 0) begin
      u_card0.expect_index = 6'(index);
      u_card0.expect_arg = arg;
      u_card0.expect_flags = flags;
      u_card0.expect_blocks = blocks;
    end else begin
      u_card1.expect_index = 6'(index);
      u_card1.expect_arg = arg;
      u_card1.expect_flags = flags;
      u_card1.expect_blocks = blocks;
    end
  endtask

  // One command set with two TRAN descriptors, started on the slot.
  task automatic start_chain(input int slot, input logic [63:0] chain, input int index, input bit write, input int blocks,
                             input logic [63:0] addr0, input int len0, input logic [63:0] addr1, input int len1);
    logic [63:0] set;
    logic [11:0] base;
    set = chain + 64'h100;
    base = 12'h100 * 12'(slot + 1);
    u_mem.poke(chain, {set, 64'h3B});
    u_mem.poke(set, {32'h0000_0000, 32'(blocks * 3 + 1), cmd_word(index, 1'b1, write, blocks)});
    u_mem.poke(set + 16, {addr0, tran_word(len0, 1'b0)});
    u_mem.poke(set + 32, {addr1, tran_word(len1, 1'b1)});
    expect_command(slot, index, 32'(blocks * 3 + 1), {6'd0, write, 1'b1}, blocks);
    if (slot == 0) begin
      source0.delete();
      for (int i = 0; i < len0; i++) source0.push_back(addr0 + 64'(i));
      for (int i = 0; i < len1; i++) source0.push_back(addr1 + 64'(i));
    end else begin
      source1.delete();
      for (int i = 0; i < len0; i++) source1.push_back(addr0 + 64'(i));
      for (int i = 0; i < len1; i++) source1.push_back(addr1 + 64'(i));
    end
    reg_write(base + 12'h14, chain[31:0]);
    reg_write(base + 12'h18, chain[63:32]);
    reg_write(base + 12'h1C, 32'h1);
  endtask

  // Data that reached the card against memory, or memory against the card's read pattern.
  task automatic check_data(input int slot, input bit write, input int blocks);
    logic [63:0] address;
    logic [7:0]  seen;
    logic [7:0]  expected;
    int          size;
    size = (slot == 0) ? u_card0.received.size() : u_card1.received.size();
    if (write) begin
      check($sformatf("slot %0d bytes at the card", slot), 32'(size), 32'(blocks * 512));
    end
    for (int i = 0; i < blocks * 512; i++) begin
      address = (slot == 0) ? source0[i] : source1[i];
      if (write) begin
        seen = (i >= size) ? 8'hxx : ((slot == 0) ? u_card0.received[i] : u_card1.received[i]);
        expected = memory_byte(address);
      end else begin
        seen = memory_byte(address);
        expected = (slot == 0) ? u_card0.read_byte(i / 512, i % 512) : u_card1.read_byte(i / 512, i % 512);
      end
      if (seen !== expected) begin
        errors++;
        $display("FAIL slot %0d %s byte %0d: seen %02h, expected %02h", slot, write ? "card" : "memory", i, seen, expected);
        break;
      end
    end
    checks++;
    if (slot == 0) begin
      u_card0.received.delete();
    end else begin
      u_card1.received.delete();
    end
  endtask

  initial begin
    repeat (20) @(negedge core_clk);
    phy0_rst_n = 1'b1;
    phy1_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (100) @(negedge core_clk);

    reg_write(12'h100, 32'h7);
    reg_write(12'h200, 32'h7);
    reg_write(12'h10C, 32'h1F);
    reg_write(12'h20C, 32'h1F);
    repeat (200) @(negedge core_clk);
    check("slot 0 full duplex lanes", 32'(phy0_lane_dir), 32'h1);
    check("slot 1 full duplex lanes", 32'(phy1_lane_dir), 32'h1);

    // DIRECT COMMANDS
    for (int slot = 0; slot < 2; slot++) begin
      expect_command(slot, 13 + slot, 32'h1234_5678 + 32'(slot), 8'h00, 0);
      reg_write(12'h120 + 12'h100 * 12'(slot), 32'h1234_5678 + 32'(slot));
      reg_write(12'h124 + 12'h100 * 12'(slot), 32'h4D + 32'(slot));
      wait_done(slot, 32'h2, 20);
      expect_read(12'h128 + 12'h100 * 12'(slot), 32'h0000_0900);
      expect_read(12'h12C + 12'h100 * 12'(slot), 32'(13 + slot));
    end

    // WRITE ON SLOT 0 WHILE SLOT 1 READS
    start_chain(0, 64'h1000, 25, 1'b1, 18, 64'h0001_0000, 8192, 64'h0003_0040, 1024);
    start_chain(1, 64'h1400, 18, 1'b0, 17, 64'h0004_0000, 4096, 64'h0005_0020, 4608);
    wait_done(0, 32'h1, 400);
    wait_done(1, 32'h1, 400);
    check_data(0, 1'b1, 18);
    check_data(1, 1'b0, 17);
    expect_read(12'h130, 32'd18);
    expect_read(12'h230, 32'd17);

    // AND THE OTHER WAY ROUND
    start_chain(0, 64'h1800, 17, 1'b0, 20, 64'h0006_0000, 2048, 64'h0007_0ff0, 8192);
    start_chain(1, 64'h1C00, 24, 1'b1, 3, 64'h0008_0400, 512, 64'h0009_0000, 1024);
    wait_done(0, 32'h1, 400);
    wait_done(1, 32'h1, 400);
    check_data(0, 1'b0, 20);
    check_data(1, 1'b1, 3);
    expect_read(12'h130, 32'd20);
    expect_read(12'h230, 32'd3);

    // PHY 0 RESET IN MID-TRANSFER
    // Slot 1 keeps writing while slot 0 loses its link, and slot 0 is started again as soon as it is ready.
    start_chain(1, 64'h2000, 25, 1'b1, 20, 64'h000A_0000, 5120, 64'h000B_0100, 5120);
    start_chain(0, 64'h2400, 18, 1'b0, 17, 64'h000C_0000, 4096, 64'h000D_0020, 4608);
    while (u_card0.next_block < 5) @(negedge core_clk);
    phy0_rst_n = 1'b0;
    repeat (1000) @(negedge core_clk);
    phy0_rst_n = 1'b1;
    data = 32'h0;
    while (!data[0]) reg_read(12'h104, data);
    start_chain(0, 64'h2800, 25, 1'b1, 3, 64'h000E_0000, 1024, 64'h000F_0000, 512);
    expect_read(12'h108, 32'h18);
    reg_write(12'h108, 32'h18);
    wait_done(1, 32'h1, 400);
    check_data(1, 1'b1, 20);
    wait_done(0, 32'h1, 400);
    check_data(0, 1'b1, 3);
    expect_read(12'h130, 32'd3);
    expect_read(12'h230, 32'd20);
    expect_read(12'h100, 32'h7);

    // NO ERRORS ANYWHERE
    expect_read(12'h110, 32'h0);
    expect_read(12'h210, 32'h0);
    check("card 0 window gaps", 32'(u_card0.window_gaps), 32'd0);
    check("card 1 window gaps", 32'(u_card1.window_gaps), 32'd0);
    check("memory model errors", 32'(u_mem.errors), 32'd0);
    errors += u_card0.errors + u_card1.errors;
    checks += u_card0.checks + u_card1.checks;

    if (errors == 0) begin
      $display("PASS bergamot_sdhc_xfer_tb: %0d checks, %0d and %0d data packets at the cards, end at %0t", checks,
               u_card0.data_packets, u_card1.data_packets, $time);
    end else begin
      $display("FAIL bergamot_sdhc_xfer_tb: %0d errors in %0d checks", errors, checks);
      $error("bergamot_sdhc_xfer_tb failed");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL bergamot_sdhc_xfer_tb: timeout");
    $fatal(1, "timeout");
  end

endmodule
