`timescale 1ns / 1ps
module sdhc_regs_tb;

  logic              clk = 1'b0;
  logic              rst = 1'b1;

  logic              cfg_req_valid = 1'b0;
  logic              cfg_req_ready;
  logic [31:0]       cfg_req_data = '0;
  logic              cfg_req_last = 1'b0;
  logic              cfg_rsp_valid;
  logic              cfg_rsp_ready = 1'b0;
  logic [31:0]       cfg_rsp_data;
  logic              cfg_rsp_last;
  logic [1:0]        cfg_irq;

  logic [1:0]        link_ready = '0;
  logic [1:0]        rate_is_full = '0;
  logic [1:0]        host_owns = '0;
  logic [1:0][3:0]   tx_window_gray = '0;
  logic [1:0][15:0]  blocks_done = '0;
  logic [1:0][5:0]   resp_index = '0;
  logic [1:0][31:0]  resp_status = '0;
  logic [1:0]        busy = '0;
  logic [1:0]        aborting = '0;
  logic [1:0]        cmd_open = '0;
  logic [1:0]        evt_xfer_done = '0;
  logic [1:0]        evt_cmd_done = '0;
  logic [1:0]        evt_error = '0;
  logic [1:0]        evt_aborted = '0;
  logic [1:0][7:0]   err_set = '0;

  logic [1:0]        ctrl_enable;
  logic [1:0]        ctrl_rate_full;
  logic [1:0]        ctrl_full_duplex;
  logic [1:0]        start;
  logic [1:0][63:0]  desc_addr;
  logic [1:0]        dcmd_valid;
  logic [1:0][5:0]   dcmd_index;
  logic [1:0][31:0]  dcmd_arg;
  logic [1:0]        dcmd_resp;
  logic [1:0]        abort_req;

  sdhc_regs #(.LANE_FIFO_DEPTH(16)) dut (.*);

  always #0.469 clk = !clk;

  int errors = 0;
  int checks = 0;
  int stall = 0;
  bit ready_random = 1'b0;

  // RESPONSE BACKPRESSURE
  always @(posedge clk) begin
    cfg_rsp_ready <= ready_random ? 1'($urandom_range(0, 1)) : 1'b1;
  end

  // LAUNCH COUNTERS
  int start_count[2] = '{0, 0};
  int dcmd_count[2] = '{0, 0};
  int abort_count[2] = '{0, 0};

  // Pulses count only once reset has acted, since the outputs start random.
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (rst) continue;
      if (start[s]) start_count[s]++;
      if (dcmd_valid[s]) dcmd_count[s]++;
      if (abort_req[s]) abort_count[s]++;
    end
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen 0x%08h, expected 0x%08h", what, seen, expected);
    end
  endtask

  task automatic send_flit(input logic [31:0] data, input logic last);
    cfg_req_valid = 1'b1;
    cfg_req_data = data;
    cfg_req_last = last;
    while (!cfg_req_ready) @(negedge clk);
    @(negedge clk);
    cfg_req_valid = 1'b0;
  endtask

  task automatic get_flit(output logic [31:0] data, output logic last);
    while (!(cfg_rsp_valid && cfg_rsp_ready)) @(negedge clk);
    data = cfg_rsp_data;
    last = cfg_rsp_last;
    @(negedge clk);
  endtask

  function automatic logic [31:0] header(input logic [1:0] op, input logic [5:0] tag, input logic [11:0] addr);
    return {op, tag, 12'd0, addr[11:2], 2'b00};
  endfunction

  task automatic do_read(input logic [11:0] addr, input logic [1:0] exp_status, output logic [31:0] data);
    logic [31:0] flit;
    logic        last;
    logic [5:0]  tag;
    tag = 6'($urandom);
    send_flit(header(2'b01, tag, addr), 1'b1);
    get_flit(flit, last);
    check($sformatf("read 0x%03h header", addr), flit, {2'b01, tag, 22'd0, exp_status});
    check($sformatf("read 0x%03h header last", addr), 32'(last), 32'd0);
    get_flit(data, last);
    check($sformatf("read 0x%03h data last", addr), 32'(last), 32'd1);
  endtask

  task automatic do_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] exp_status);
    logic [31:0] flit;
    logic        last;
    logic [5:0]  tag;
    tag = 6'($urandom);
    send_flit(header(2'b10, tag, addr), 1'b0);
    send_flit(data, 1'b1);
    get_flit(flit, last);
    check($sformatf("write 0x%03h header", addr), flit, {2'b10, tag, 22'd0, exp_status});
    check($sformatf("write 0x%03h last", addr), 32'(last), 32'd1);
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    do_read(addr, 2'b00, data);
    check($sformatf("read 0x%03h data", addr), data, expected);
  endtask

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] INT_STATUS = 12'h008;
  localparam logic [11:0] INT_ENABLE = 12'h00C;
  localparam logic [11:0] ERR_STATUS = 12'h010;
  localparam logic [11:0] DESC_LO = 12'h014;
  localparam logic [11:0] DESC_HI = 12'h018;
  localparam logic [11:0] START = 12'h01C;
  localparam logic [11:0] CMD_ARG = 12'h020;
  localparam logic [11:0] CMD = 12'h024;
  localparam logic [11:0] RESP_STATUS = 12'h028;
  localparam logic [11:0] RESP_INDEX = 12'h02C;
  localparam logic [11:0] XFER_BLOCKS = 12'h030;

  function automatic logic [11:0] slot(input int s, input logic [11:0] offset);
    return 12'h100 * 12'(s + 1) + offset;
  endfunction

  // W1C against a hardware set: the event is timed to land in the register's write cycle.
  task automatic collide_int(input int s, input logic [4:0] mask);
    logic [31:0] flit;
    logic        last;
    fork
      begin
        send_flit(header(2'b10, 6'd7, slot(s, INT_STATUS)), 1'b0);
        send_flit({27'd0, mask}, 1'b1);
        get_flit(flit, last);
        check("collision write status", flit, {2'b10, 6'd7, 24'd0});
      end
      begin
        while (dut.state != dut.S_DECODE) @(negedge clk);
        evt_xfer_done[s] = 1'b1;
        @(negedge clk);
        evt_xfer_done[s] = 1'b0;
      end
    join
  endtask

  task automatic collide_err(input int s, input logic [7:0] mask, input logic [7:0] set);
    logic [31:0] flit;
    logic        last;
    fork
      begin
        send_flit(header(2'b10, 6'd9, slot(s, ERR_STATUS)), 1'b0);
        send_flit({24'd0, mask}, 1'b1);
        get_flit(flit, last);
      end
      begin
        while (dut.state != dut.S_DECODE) @(negedge clk);
        err_set[s] = set;
        @(negedge clk);
        err_set[s] = '0;
      end
    join
  endtask

  logic [31:0] data;
  logic [31:0] flit;
  logic        last;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // GLOBAL REGISTERS
    expect_read(12'h000, 32'h5D4C0001);
    expect_read(12'h004, 32'h00000210);
    expect_read(12'h008, 32'h0);
    for (int s = 0; s < 2; s++) begin
      expect_read(slot(s, CTRL), 32'h2);
      expect_read(slot(s, INT_STATUS), 32'h0);
      expect_read(slot(s, DESC_LO), 32'h0);
    end

    // READ AND WRITE
    ready_random = 1'b1;
    do_write(slot(0, DESC_LO), 32'h1234567F, 2'b00);
    do_write(slot(0, DESC_HI), 32'h89ABCDEF, 2'b00);
    do_write(slot(1, CMD_ARG), 32'hCAFEF00D, 2'b00);
    do_write(slot(1, INT_ENABLE), 32'hFFFFFFFF, 2'b00);
    expect_read(slot(0, DESC_LO), 32'h12345670);
    expect_read(slot(0, DESC_HI), 32'h89ABCDEF);
    expect_read(slot(1, CMD_ARG), 32'hCAFEF00D);
    expect_read(slot(1, INT_ENABLE), 32'h1F);
    expect_read(slot(0, START), 32'h0);
    expect_read(slot(0, CMD), 32'h0);
    do_write(12'h000, 32'hFFFFFFFF, 2'b00);
    expect_read(12'h000, 32'h5D4C0001);

    // DECODE ERRORS
    do_read(12'h00C, 2'b11, data);
    check("decerr data", data, 32'h0);
    do_read(slot(0, 12'h034), 2'b11, data);
    do_read(12'h300, 2'b11, data);
    do_read(12'hFFC, 2'b11, data);
    do_write(slot(1, 12'h0FC), 32'h1, 2'b11);

    // PACKET ERRORS
    send_flit({2'b00, 6'd5, 12'd0, 12'h104}, 1'b1);
    get_flit(flit, last);
    check("opcode 00", flit, {2'b00, 6'd5, 22'd0, 2'b10});
    check("opcode 00 last", 32'(last), 32'd1);

    send_flit({2'b11, 6'd6, 12'd0, 12'h114}, 1'b0);
    send_flit(32'h00000001, 1'b1);
    get_flit(flit, last);
    check("opcode 11", flit, {2'b11, 6'd6, 22'd0, 2'b10});
    check("opcode 11 last", 32'(last), 32'd1);
    expect_read(slot(0, DESC_LO), 32'h12345670);

    send_flit({2'b01, 6'd3, 12'h800, 12'h000}, 1'b1);
    get_flit(flit, last);
    check("reserved bits read", flit, {2'b01, 6'd3, 22'd0, 2'b10});
    get_flit(flit, last);
    check("reserved bits read data", flit, 32'h0);

    send_flit({2'b10, 6'd4, 12'h001, 12'h114}, 1'b0);
    send_flit(32'hFFFFFFF0, 1'b1);
    get_flit(flit, last);
    check("reserved bits write", flit, {2'b10, 6'd4, 22'd0, 2'b10});
    expect_read(slot(0, DESC_LO), 32'h12345670);

    send_flit(header(2'b10, 6'd10, slot(0, DESC_LO)), 1'b1);
    get_flit(flit, last);
    check("write without data", flit, {2'b10, 6'd10, 22'd0, 2'b10});
    check("write without data last", 32'(last), 32'd1);
    expect_read(slot(0, DESC_LO), 32'h12345670);

    send_flit(header(2'b01, 6'd11, 12'h000), 1'b0);
    send_flit(32'h11111111, 1'b0);
    send_flit(32'h22222222, 1'b1);
    get_flit(flit, last);
    check("long read", flit, {2'b01, 6'd11, 22'd0, 2'b10});
    get_flit(flit, last);
    check("long read data", flit, 32'h0);
    check("long read last", 32'(last), 32'd1);

    send_flit(header(2'b10, 6'd12, slot(0, DESC_LO)), 1'b0);
    send_flit(32'hAAAAAAA0, 1'b0);
    send_flit(32'hBBBBBBB0, 1'b1);
    get_flit(flit, last);
    check("long write", flit, {2'b10, 6'd12, 22'd0, 2'b10});
    expect_read(slot(0, DESC_LO), 32'h12345670);

    // ONE REQUEST AT A TIME
    ready_random = 1'b0;
    fork
      begin
        send_flit(header(2'b01, 6'd20, 12'h000), 1'b1);
        send_flit(header(2'b01, 6'd21, 12'h004), 1'b1);
      end
      begin
        get_flit(flit, last);
        check("ordered first", flit, {2'b01, 6'd20, 24'd0});
        get_flit(flit, last);
        check("ordered first data", flit, 32'h5D4C0001);
        get_flit(flit, last);
        check("ordered second", flit, {2'b01, 6'd21, 24'd0});
        get_flit(flit, last);
        check("ordered second data", flit, 32'h00000210);
      end
      begin
        stall = 0;
        repeat (40) begin
          @(negedge clk);
          if (cfg_req_ready && cfg_rsp_valid) stall++;
        end
        check("ready while responding", 32'(stall), 32'd0);
      end
    join
    ready_random = 1'b1;

    // LAUNCH RULES
    do_write(slot(0, START), 32'h1, 2'b10);
    do_write(slot(0, CMD), 32'h45, 2'b10);
    link_ready = 2'b11;
    repeat (4) @(negedge clk);
    expect_read(slot(0, STATUS), 32'h1);
    do_write(slot(0, START), 32'h1, 2'b10);
    check("no start while disabled", 32'(start_count[0]), 32'd0);
    do_write(slot(0, CTRL), 32'h3, 2'b00);
    expect_read(slot(0, CTRL), 32'h3);
    check("enable out", 32'(ctrl_enable), 32'h1);
    do_write(slot(0, START), 32'h1, 2'b00);
    check("start pulse", 32'(start_count[0]), 32'd1);
    check("desc addr", desc_addr[0][31:0], 32'h12345670);
    check("desc addr hi", desc_addr[0][63:32], 32'h89ABCDEF);
    busy[0] = 1'b1;
    repeat (2) @(negedge clk);
    expect_read(slot(0, STATUS), 32'h3);
    do_write(slot(0, START), 32'h1, 2'b10);
    do_write(slot(0, CMD), 32'h45, 2'b10);
    check("no start while busy", 32'(start_count[0]), 32'd1);

    // CTRL WHILE BUSY
    do_write(slot(0, CTRL), 32'h1, 2'b10);
    do_write(slot(0, CTRL), 32'h7, 2'b10);
    do_write(slot(0, CTRL), 32'h2, 2'b10);
    expect_read(slot(0, CTRL), 32'h3);
    do_write(slot(0, CTRL), 32'hB, 2'b00);
    check("abort pulse", 32'(abort_count[0]), 32'd1);
    expect_read(slot(0, CTRL), 32'hB);
    aborting[0] = 1'b1;
    busy[0] = 1'b0;
    repeat (3) @(negedge clk);
    expect_read(slot(0, STATUS), 32'h11);
    expect_read(slot(0, CTRL), 32'hB);
    aborting[0] = 1'b0;
    evt_aborted[0] = 1'b1;
    @(negedge clk);
    evt_aborted[0] = 1'b0;
    repeat (3) @(negedge clk);
    expect_read(slot(0, CTRL), 32'h3);
    expect_read(slot(0, INT_STATUS), 32'h08);
    do_write(slot(0, CTRL), 32'hB, 2'b00);
    check("no abort when idle", 32'(abort_count[0]), 32'd1);
    expect_read(slot(0, CTRL), 32'h3);
    do_write(slot(0, INT_STATUS), 32'h1F, 2'b00);
    expect_read(slot(0, INT_STATUS), 32'h0);

    // DIRECT COMMAND
    do_write(slot(0, CMD_ARG), 32'h00FF00AA, 2'b00);
    do_write(slot(0, CMD), 32'h48, 2'b00);
    check("command pulse", 32'(dcmd_count[0]), 32'd1);
    check("command index", 32'(dcmd_index[0]), 32'h08);
    check("command response", 32'(dcmd_resp[0]), 32'h1);
    check("command argument", dcmd_arg[0], 32'h00FF00AA);
    resp_index[0] = 6'd8;
    resp_status[0] = 32'h00000900;
    evt_cmd_done[0] = 1'b1;
    @(negedge clk);
    evt_cmd_done[0] = 1'b0;
    resp_status[0] = 32'hFFFFFFFF;
    repeat (3) @(negedge clk);
    expect_read(slot(0, RESP_STATUS), 32'h00000900);
    expect_read(slot(0, RESP_INDEX), 32'h8);
    expect_read(slot(0, INT_STATUS), 32'h2);

    // STATUS FIELDS
    rate_is_full = 2'b10;
    host_owns = 2'b10;
    tx_window_gray[1] = 4'b1101;
    blocks_done[1] = 16'd77;
    repeat (3) @(negedge clk);
    expect_read(slot(1, STATUS), 32'h0000090D);
    expect_read(slot(1, XFER_BLOCKS), 32'd77);

    // W1C COLLISIONS
    do_write(slot(0, INT_STATUS), 32'h1F, 2'b00);
    evt_xfer_done[0] = 1'b1;
    @(negedge clk);
    evt_xfer_done[0] = 1'b0;
    repeat (3) @(negedge clk);
    expect_read(slot(0, INT_STATUS), 32'h1);
    collide_int(0, 5'h1);
    expect_read(slot(0, INT_STATUS), 32'h1);
    do_write(slot(0, INT_STATUS), 32'h1, 2'b00);
    expect_read(slot(0, INT_STATUS), 32'h0);
    collide_int(0, 5'h1);
    expect_read(slot(0, INT_STATUS), 32'h1);
    do_write(slot(0, INT_STATUS), 32'h1, 2'b00);

    err_set[1] = 8'hC1;
    @(negedge clk);
    err_set[1] = '0;
    repeat (3) @(negedge clk);
    expect_read(slot(1, ERR_STATUS), 32'hC1);
    collide_err(1, 8'hC1, 8'h81);
    expect_read(slot(1, ERR_STATUS), 32'h81);
    do_write(slot(1, ERR_STATUS), 32'h81, 2'b00);
    expect_read(slot(1, ERR_STATUS), 32'h00);

    // INTERRUPT LINES
    do_write(slot(0, INT_ENABLE), 32'h4, 2'b00);
    evt_error[0] = 1'b1;
    evt_xfer_done[1] = 1'b1;
    @(negedge clk);
    evt_error[0] = 1'b0;
    evt_xfer_done[1] = 1'b0;
    repeat (4) @(negedge clk);
    check("irq lines", 32'(cfg_irq), 32'h3);
    expect_read(12'h008, 32'h3);
    do_write(slot(0, INT_STATUS), 32'h4, 2'b00);
    do_write(slot(1, INT_STATUS), 32'h1, 2'b00);
    repeat (2) @(negedge clk);
    check("irq lines cleared", 32'(cfg_irq), 32'h0);

    // LINK RESET
    busy[1] = 1'b0;
    do_write(slot(1, CTRL), 32'h1, 2'b00);
    do_write(slot(1, START), 32'h1, 2'b00);
    busy[1] = 1'b1;
    repeat (3) @(negedge clk);
    link_ready[1] = 1'b0;
    @(negedge clk);
    busy[1] = 1'b0;
    repeat (4) @(negedge clk);
    expect_read(slot(1, INT_STATUS), 32'h08);
    do_write(slot(1, START), 32'h1, 2'b10);
    do_write(slot(1, CMD), 32'h1, 2'b10);
    expect_read(slot(1, CTRL), 32'h1);
    expect_read(slot(1, CMD_ARG), 32'hCAFEF00D);
    link_ready[1] = 1'b1;
    repeat (4) @(negedge clk);
    expect_read(slot(1, INT_STATUS), 32'h18);
    check("irq on link reset", 32'(cfg_irq), 32'h2);
    do_write(slot(1, START), 32'h1, 2'b00);
    check("slot 1 starts", 32'(start_count[1]), 32'd2);
    expect_read(slot(0, INT_STATUS), 32'h00);

    if (errors == 0) begin
      $display("PASS sdhc_regs_tb: %0d checks", checks);
    end else begin
      $display("FAIL sdhc_regs_tb: %0d of %0d checks failed", errors, checks);
      $error("sdhc_regs_tb failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL sdhc_regs_tb: timeout");
    $fatal(1, "timeout");
  end

endmodule
