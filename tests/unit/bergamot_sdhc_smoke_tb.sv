`timescale 1ns / 1ps
module bergamot_sdhc_smoke_tb;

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
  logic         m_axi_awready = 1'b1;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready = 1'b1;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_bvalid = 1'b0;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready = 1'b1;
  logic [3:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axi_rvalid = 1'b0;
  logic         m_axi_rready;

  logic         phy0_clk_full = 1'b0;
  logic         phy0_clk_half = 1'b0;
  logic         phy0_rst_n = 1'b0;
  logic [9:0]   phy0_rx_sym0 = 10'h17C;
  logic [9:0]   phy0_rx_sym1 = 10'h17C;
  logic [9:0]   phy0_tx_sym0;
  logic [9:0]   phy0_tx_sym1;
  logic [1:0]   phy0_lane_dir;
  logic         phy0_rate_full;
  logic         phy1_clk_full = 1'b0;
  logic         phy1_clk_half = 1'b0;
  logic         phy1_rst_n = 1'b0;
  logic [9:0]   phy1_rx_sym0 = 10'h17C;
  logic [9:0]   phy1_rx_sym1 = 10'h17C;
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

  // CLOCKS
  always #0.469 core_clk = !core_clk;
  always #3.205 phy0_clk_full = !phy0_clk_full;
  always #6.41 phy0_clk_half = !phy0_clk_half;
  always #3.3 phy1_clk_full = !phy1_clk_full;
  always #6.6 phy1_clk_half = !phy1_clk_half;
  always #5.0 scan_clk = !scan_clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen 0x%08h, expected 0x%08h at %0t", what, seen, expected, $time);
    end
  endtask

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

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] status);
    logic [31:0] flit;
    send_flit({2'b01, 6'd1, 12'd0, addr[11:2], 2'b00}, 1'b1);
    get_flit(flit);
    status = flit[1:0];
    get_flit(data);
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] status);
    logic [31:0] flit;
    send_flit({2'b10, 6'd2, 12'd0, addr[11:2], 2'b00}, 1'b0);
    send_flit(data, 1'b1);
    get_flit(flit);
    status = flit[1:0];
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] data;
    logic [1:0]  status;
    reg_read(addr, data, status);
    check($sformatf("read 0x%03h status", addr), 32'(status), 32'd0);
    check($sformatf("read 0x%03h", addr), data & mask, expected);
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected);
    logic [1:0] status;
    reg_write(addr, data, status);
    check($sformatf("write 0x%03h status", addr), 32'(status), 32'(expected));
  endtask

  task automatic wait_status(input logic [11:0] addr, input logic [31:0] mask, input logic [31:0] expected, input int tries);
    logic [31:0] data;
    logic [1:0]  status;
    for (int i = 0; i < tries; i++) begin
      reg_read(addr, data, status);
      if ((data & mask) == expected) begin
        return;
      end
      repeat (20) @(negedge core_clk);
    end
    check($sformatf("wait for 0x%03h", addr), data & mask, expected);
  endtask

  // PORTS CLOSED IN RESET
  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      checks++;
      if (cfg_req_ready || cfg_rsp_valid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_rready || m_axi_bready) begin
        errors++;
        $display("FAIL handshake open in reset at %0t", $time);
      end
    end
  end

  // TRANSMIT ACTIVITY
  int non_idle0 = 0;

  always @(posedge phy0_clk_full) begin
    if (phy0_tx_sym0 !== 10'h17C && phy0_tx_sym0 !== 10'h283) begin
      non_idle0 <= non_idle0 + 1;
    end
  end

  initial begin
    cfg_req_valid = 1'b1;
    cfg_req_data = 32'h4000_0000;
    cfg_req_last = 1'b1;
    repeat (20) @(negedge core_clk);
    phy0_rst_n = 1'b1;
    phy1_rst_n = 1'b1;
    core_rst_n = 1'b1;
    cfg_req_valid = 1'b0;

    // KNOWN CONTROLS AFTER RESET
    repeat (40) @(negedge core_clk);
    check("known controls", 32'($isunknown({cfg_req_ready, cfg_rsp_valid, cfg_rsp_last, cfg_irq, m_axi_awvalid,
                                             m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready,
                                             phy0_lane_dir, phy1_lane_dir, phy0_rate_full, phy1_rate_full,
                                             phy0_tx_sym0, phy0_tx_sym1, phy1_tx_sym0, phy1_tx_sym1, scan_out}) ), 32'd0);

    // ORDINARY ACCESS
    expect_read(12'h000, 32'hFFFFFFFF, 32'h5D4C0001);
    expect_read(12'h004, 32'hFFFFFFFF, 32'h00000210);
    wait_status(12'h104, 32'h1, 32'h1, 20);
    wait_status(12'h204, 32'h1, 32'h1, 20);
    expect_read(12'h104, 32'hD, 32'hD);
    expect_read(12'h100, 32'hF, 32'h2);
    check("lane direction after reset", 32'(phy0_lane_dir), 32'h3);

    // DIRECT COMMAND, THEN ABORT
    // The card never answers, so the abort waits for the response until a
    // link reset ends it.
    expect_write(12'h124, 32'h48, 2'b10);
    expect_write(12'h100, 32'h3, 2'b00);
    expect_write(12'h200, 32'h3, 2'b00);
    expect_write(12'h10C, 32'h1F, 2'b00);
    expect_write(12'h120, 32'h000001AA, 2'b00);
    expect_write(12'h124, 32'h48, 2'b00);
    wait_status(12'h104, 32'h2, 32'h2, 4);
    repeat (400) @(negedge core_clk);
    checks++;
    if (non_idle0 == 0) begin
      errors++;
      $display("FAIL no command symbols on lane 0");
    end
    expect_write(12'h124, 32'h48, 2'b10);
    expect_write(12'h100, 32'h2, 2'b10);
    expect_write(12'h100, 32'hB, 2'b00);
    repeat (400) @(negedge core_clk);
    checks++;
    if (dut.u_slot0.u_link_core.abort_state != 2) begin
      errors++;
      $display("FAIL abort not waiting for the response");
    end
    phy0_rst_n = 1'b0;
    repeat (20) @(negedge core_clk);
    phy0_rst_n = 1'b1;
    wait_status(12'h104, 32'h1, 32'h1, 20);
    wait_status(12'h104, 32'h12, 32'h0, 40);
    expect_read(12'h108, 32'h8, 32'h8);
    check("slot 0 interrupt", 32'(cfg_irq), 32'h1);
    expect_write(12'h108, 32'h1F, 2'b00);
    repeat (4) @(negedge core_clk);
    check("interrupt cleared", 32'(cfg_irq), 32'h0);

    // RATE CHANGE
    expect_write(12'h100, 32'h1, 2'b00);
    wait_status(12'h104, 32'h4, 32'h0, 40);
    repeat (40) @(negedge core_clk);
    check("PHY 0 rate pin", 32'(phy0_rate_full), 32'h0);
    check("PHY 1 rate pin", 32'(phy1_rate_full), 32'h1);
    expect_write(12'h100, 32'h3, 2'b00);
    wait_status(12'h104, 32'h4, 32'h4, 40);

    // LINK RESET OF SLOT 1
    phy1_rst_n = 1'b0;
    wait_status(12'h204, 32'h1, 32'h0, 20);
    expect_write(12'h224, 32'h48, 2'b10);
    expect_read(12'h104, 32'h1, 32'h1);
    phy1_rst_n = 1'b1;
    wait_status(12'h204, 32'h1, 32'h1, 20);
    expect_read(12'h208, 32'h10, 32'h10);
    expect_read(12'h200, 32'hF, 32'h3);

    // CORE RESET WITH A REQUEST ON THE EDGE
    cfg_req_valid = 1'b1;
    cfg_req_data = 32'h4000_0000;
    cfg_req_last = 1'b1;
    core_rst_n = 1'b0;
    repeat (10) @(negedge core_clk);
    core_rst_n = 1'b1;
    cfg_req_valid = 1'b0;
    expect_read(12'h100, 32'hF, 32'h2);
    expect_read(12'h000, 32'hFFFFFFFF, 32'h5D4C0001);

    if (errors == 0) begin
      $display("PASS bergamot_sdhc_smoke_tb: %0d checks, %0d command symbols, end at %0t", checks, non_idle0, $time);
    end else begin
      $display("FAIL bergamot_sdhc_smoke_tb: %0d errors in %0d checks", errors, checks);
      $error("bergamot_sdhc_smoke_tb failed");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL bergamot_sdhc_smoke_tb: timeout");
    $fatal(1, "timeout");
  end

endmodule
