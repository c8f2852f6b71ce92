// Link core testbench: command and response packets, CRCs, write and read windows, errors, abort and response timeout.
module tb_link_core;

  localparam logic [7:0] SOP = 8'hFB;
  localparam logic [7:0] EOP = 8'hFD;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic link_clk = 1'b0;
  logic rst = 1'b1;
  logic link_rst = 1'b1;

  always #469ps clk = ~clk;
  always #3205ps link_clk = ~link_clk;

  // DUT
  logic         full_duplex = 1'b1;
  logic         cmd_valid = 1'b0;
  logic         cmd_ready;
  logic [5:0]   cmd_index = '0;
  logic [31:0]  cmd_arg = '0;
  logic         cmd_resp = 1'b0;
  logic         cmd_data = 1'b0;
  logic         cmd_write = 1'b0;
  logic [15:0]  cmd_blocks = '0;
  logic         rsp_valid;
  logic [5:0]   rsp_index;
  logic [31:0]  rsp_status;
  logic         xfer_done;
  logic [15:0]  xfer_blocks;
  logic         err_crc16;
  logic         err_crc7;
  logic         err_unexpected;
  logic         err_bad_symbol;
  logic         err_rx_overflow;
  logic         err_timeout;
  logic         abort = 1'b0;
  logic         abort_done;
  logic         buf_pop;
  logic         buf_pop_gnt;
  logic [127:0] buf_rdata;
  logic         buf_rvalid;
  logic         buf_push;
  logic         buf_push_gnt;
  logic [127:0] buf_wdata;
  logic [9:0]   buf_count;
  logic [1:0]   tx_wr_en;
  logic [10:0]  tx_wr_data0;
  logic [10:0]  tx_wr_data1;
  logic [1:0]   tx_full;
  logic [1:0]   tx_wr_empty;
  logic         cmd_wr_en;
  logic [18:0]  cmd_wr_data;
  logic         cmd_full;
  logic         cmd_wr_empty;
  logic [1:0]   rx_rd_en;
  logic [10:0]  rx_rd_data0;
  logic [10:0]  rx_rd_data1;
  logic [1:0]   rx_empty;
  logic         rx_grant_req;
  logic         abort_req;
  logic         abort_ack = 1'b0;
  logic [3:0]   tx_window_gray = '0;
  logic [2:0]   error_toggles = '0;

  sdhc_link_core dut (
    .clk (clk), .rst (rst), .full_duplex (full_duplex),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_index (cmd_index), .cmd_arg (cmd_arg),
    .cmd_resp (cmd_resp), .cmd_data (cmd_data), .cmd_write (cmd_write), .cmd_blocks (cmd_blocks),
    .rsp_valid (rsp_valid), .rsp_index (rsp_index), .rsp_status (rsp_status),
    .xfer_done (xfer_done), .xfer_blocks (xfer_blocks),
    .err_crc16 (err_crc16), .err_crc7 (err_crc7), .err_unexpected (err_unexpected),
    .err_bad_symbol (err_bad_symbol), .err_rx_overflow (err_rx_overflow), .err_timeout (err_timeout),
    .abort (abort), .abort_done (abort_done),
    .buf_pop (buf_pop), .buf_pop_gnt (buf_pop_gnt), .buf_rdata (buf_rdata), .buf_rvalid (buf_rvalid),
    .buf_push (buf_push), .buf_push_gnt (buf_push_gnt), .buf_wdata (buf_wdata), .buf_count (buf_count),
    .tx_wr_en (tx_wr_en), .tx_wr_data0 (tx_wr_data0), .tx_wr_data1 (tx_wr_data1), .tx_full (tx_full),
    .tx_wr_empty (tx_wr_empty), .cmd_wr_en (cmd_wr_en), .cmd_wr_data (cmd_wr_data), .cmd_full (cmd_full),
    .cmd_wr_empty (cmd_wr_empty), .rx_rd_en (rx_rd_en), .rx_rd_data0 (rx_rd_data0), .rx_rd_data1 (rx_rd_data1),
    .rx_empty (rx_empty), .rx_grant_req (rx_grant_req), .abort_req (abort_req), .abort_ack (abort_ack),
    .tx_window_gray (tx_window_gray), .err_bad_symbol_toggle (error_toggles[0]),
    .err_unexpected_toggle (error_toggles[1]), .err_rx_overflow_toggle (error_toggles[2])
  );

  // FIFOS
  logic [1:0]  link_tx_rd;
  logic [10:0] link_tx_data [2];
  logic [1:0]  link_tx_empty;
  logic        link_cmd_rd;
  logic [18:0] link_cmd_data;
  logic        link_cmd_empty;
  logic [1:0]  link_rx_wr = 2'b00;
  logic [10:0] link_rx_data [2];
  logic [1:0]  link_rx_full;
  logic [1:0]  link_rx_wr_empty;

  sdhc_lane_fifo #(.DEPTH(8), .WIDTH(11)) u_tx_fifo0 (
    .wr_clk (clk), .wr_rst (rst), .wr_en (tx_wr_en[0]), .wr_data (tx_wr_data0), .wr_full (tx_full[0]),
    .wr_empty (tx_wr_empty[0]), .rd_clk (link_clk), .rd_rst (link_rst), .rd_en (link_tx_rd[0]),
    .rd_data (link_tx_data[0]), .rd_empty (link_tx_empty[0]));
  sdhc_lane_fifo #(.DEPTH(8), .WIDTH(11)) u_tx_fifo1 (
    .wr_clk (clk), .wr_rst (rst), .wr_en (tx_wr_en[1]), .wr_data (tx_wr_data1), .wr_full (tx_full[1]),
    .wr_empty (tx_wr_empty[1]), .rd_clk (link_clk), .rd_rst (link_rst), .rd_en (link_tx_rd[1]),
    .rd_data (link_tx_data[1]), .rd_empty (link_tx_empty[1]));
  sdhc_lane_fifo #(.DEPTH(16), .WIDTH(19)) u_cmd_fifo (
    .wr_clk (clk), .wr_rst (rst), .wr_en (cmd_wr_en), .wr_data (cmd_wr_data), .wr_full (cmd_full),
    .wr_empty (cmd_wr_empty), .rd_clk (link_clk), .rd_rst (link_rst), .rd_en (link_cmd_rd),
    .rd_data (link_cmd_data), .rd_empty (link_cmd_empty));
  sdhc_lane_fifo #(.DEPTH(8), .WIDTH(11)) u_rx_fifo0 (
    .wr_clk (link_clk), .wr_rst (link_rst), .wr_en (link_rx_wr[0]), .wr_data (link_rx_data[0]),
    .wr_full (link_rx_full[0]), .wr_empty (link_rx_wr_empty[0]), .rd_clk (clk), .rd_rst (rst),
    .rd_en (rx_rd_en[0]), .rd_data (rx_rd_data0), .rd_empty (rx_empty[0]));
  sdhc_lane_fifo #(.DEPTH(8), .WIDTH(11)) u_rx_fifo1 (
    .wr_clk (link_clk), .wr_rst (link_rst), .wr_en (link_rx_wr[1]), .wr_data (link_rx_data[1]),
    .wr_full (link_rx_full[1]), .wr_empty (link_rx_wr_empty[1]), .rd_clk (clk), .rd_rst (rst),
    .rd_en (rx_rd_en[1]), .rd_data (rx_rd_data1), .rd_empty (rx_empty[1]));

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at %0t: %s", $time, message);
    errors++;
  endtask

  // REFERENCE CRCS
  function automatic logic [15:0] crc16(input logic [7:0] bytes [$]);
    logic [15:0] crc = 16'h0000;
    foreach (bytes[index]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        bit feedback = crc[15] ^ bytes[index][bit_index];
        crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
      end
    end
    return crc;
  endfunction

  function automatic logic [6:0] crc7(input logic [7:0] bytes [$]);
    logic [6:0] crc = 7'h00;
    foreach (bytes[index]) begin
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        bit feedback = crc[6] ^ bytes[index][bit_index];
        crc = {crc[5:0], 1'b0} ^ (feedback ? 7'h09 : 7'h00);
      end
    end
    return crc;
  endfunction

  // LINK SIDE MODEL
  // Takes every transmitted entry, counts windows at wstart SOPs, feeds
  // queued receive entries and answers the abort handshake.
  logic [10:0] tx_seen [2][$];
  logic [18:0] cmd_seen [$];
  logic [10:0] rx_queue [2][$];
  int          windows = 0;
  int          abort_delay = 0;
  bit          tx_hold = 1'b0;       // the link holds a staged window, as without a grant

  assign link_tx_rd  = ~link_tx_empty & {2{!link_rst}} & {2{!tx_hold | abort_req}};
  assign link_cmd_rd = !link_cmd_empty & !link_rst;

  always @(posedge link_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (link_tx_rd[lane]) begin
        tx_seen[lane].push_back(link_tx_data[lane]);
        if (lane == 0 && link_tx_data[0][10:8] == 3'b111 && !abort_req) begin
          windows++;
          tx_window_gray <= 4'(windows ^ (windows >> 1));
        end
      end
    end
    if (link_cmd_rd) cmd_seen.push_back(link_cmd_data);
    for (int lane = 0; lane < 2; lane++) begin
      link_rx_wr[lane] <= 1'b0;
      if (rx_queue[lane].size() != 0 && !link_rx_full[lane] && !link_rx_wr[lane]) begin
        link_rx_wr[lane]   <= 1'b1;
        link_rx_data[lane] <= rx_queue[lane].pop_front();
      end
    end
    if (abort_req) begin
      abort_delay++;
      if (abort_delay > 6 && link_tx_empty == 2'b11) abort_ack <= 1'b1;
    end else begin
      abort_delay = 0;
      abort_ack <= 1'b0;
    end
  end

  // DATA BUFFER MODEL
  bit           write_mode = 1'b1;
  logic [127:0] tx_store [$];
  logic [127:0] rx_store [$];
  int           rx_held = 0;
  bit           drain_enable = 1'b1;
  logic [127:0] read_pipe [$];
  int           read_pipe_delay [$];
  int           count_check_errors = 0;

  assign buf_count   = write_mode ? 10'(tx_store.size()) : 10'(rx_held);
  assign buf_pop_gnt = buf_pop & write_mode;
  assign buf_push_gnt = buf_push & !write_mode & ($urandom_range(3) != 0);

  always @(posedge clk) begin
    buf_rvalid <= 1'b0;
    if (read_pipe.size() != 0) begin
      if (read_pipe_delay[0] == 0) begin
        buf_rvalid <= 1'b1;
        buf_rdata  <= read_pipe.pop_front();
        void'(read_pipe_delay.pop_front());
      end
      foreach (read_pipe_delay[index]) read_pipe_delay[index]--;
    end
    if (buf_pop & buf_pop_gnt) begin
      if (tx_store.size() == 0) begin
        fail("pop from an empty buffer");
      end else begin
        read_pipe.push_back(tx_store.pop_front());
        read_pipe_delay.push_back(1);
      end
    end
    if (buf_push & buf_push_gnt) begin
      rx_store.push_back(buf_wdata);
      rx_held++;
    end else if (drain_enable && rx_held > 0 && $urandom_range(3) == 0) begin
      rx_held--;
    end
  end

  // BENCH HELPERS
  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic send_command(input logic [5:0] index, input logic [31:0] arg, input bit resp, input bit data,
                       input bit write, input logic [15:0] blocks);
    @(posedge clk);
    while (!cmd_ready) @(posedge clk);
    cmd_valid  <= 1'b1;
    cmd_index  <= index;
    cmd_arg    <= arg;
    cmd_resp   <= resp;
    cmd_data   <= data;
    cmd_write  <= write;
    cmd_blocks <= blocks;
    @(posedge clk);
    cmd_valid <= 1'b0;
  endtask

  // Symbols of the command packets seen, in wire order: {k, value}
  function automatic void command_symbols(output logic [8:0] symbols [$]);
    symbols.delete();
    foreach (cmd_seen[index]) begin
      symbols.push_back(cmd_seen[index][8:0]);
      if (!full_duplex && !(cmd_seen[index][8] && (cmd_seen[index][7:0] == SOP || cmd_seen[index][7:0] == EOP))) begin
        symbols.push_back(cmd_seen[index][17:9]);
      end
    end
  endfunction

  // Packet bytes between SOP and EOP of the lane streams, interleaved in half duplex
  function automatic void lane_packets(output logic [7:0] packets [$][$], output logic [2:0] tags [$][2]);
    int position [2] = '{0, 0};
    packets.delete();
    tags.delete();
    forever begin
      logic [7:0] bytes [$];
      logic [2:0] packet_tags [2];
      int lane = 0;
      while (position[0] < tx_seen[0].size() && tx_seen[0][position[0]][8:0] != {1'b1, SOP}) position[0]++;
      if (!full_duplex) begin
        while (position[1] < tx_seen[1].size() && tx_seen[1][position[1]][8:0] != {1'b1, SOP}) position[1]++;
      end
      if (position[0] >= tx_seen[0].size()) break;
      packet_tags[0] = {tx_seen[0][position[0]][10:9], 1'b0};
      position[0]++;
      if (!full_duplex) position[1]++;
      forever begin
        int use_lane = full_duplex ? 0 : lane;
        if (position[use_lane] >= tx_seen[use_lane].size()) break;
        if (tx_seen[use_lane][position[use_lane]][8]) break;
        bytes.push_back(tx_seen[use_lane][position[use_lane]][7:0]);
        position[use_lane]++;
        lane = 1 - lane;
      end
      if (position[0] < tx_seen[0].size()) begin
        packet_tags[1] = {tx_seen[0][position[0]][10], 2'b00};
      end
      position[0]++;
      if (!full_duplex) begin
        position[1]++;
      end
      packets.push_back(bytes);
      tags.push_back(packet_tags);
    end
  endfunction

  task automatic send_packet(input logic [7:0] bytes [$]);
    if (full_duplex) begin
      rx_queue[1].push_back({3'b011, SOP});
      foreach (bytes[index]) rx_queue[1].push_back({3'b000, bytes[index]});
      rx_queue[1].push_back({3'b001, EOP});
    end else begin
      rx_queue[0].push_back({3'b011, SOP});
      rx_queue[1].push_back({3'b011, SOP});
      foreach (bytes[index]) rx_queue[index % 2].push_back({3'b000, bytes[index]});
      rx_queue[0].push_back({3'b001, EOP});
      rx_queue[1].push_back({3'b001, EOP});
    end
  endtask

  function automatic void response_packet(input logic [5:0] index, input logic [31:0] status, input bit bad16,
                                          input bit bad7, output logic [7:0] bytes [$]);
    logic [7:0] token [$];
    logic [15:0] crc;
    token = '{{2'b00, index}, status[31:24], status[23:16], status[15:8], status[7:0]};
    token.push_back({crc7(token) ^ (bad7 ? 7'h01 : 7'h00), 1'b1});
    bytes = '{8'h02, 8'h00, 8'h00, 8'h00};
    foreach (token[position]) bytes.push_back(token[position]);
    crc = crc16(bytes) ^ (bad16 ? 16'h0100 : 16'h0000);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
  endfunction

  function automatic void data_packet(input int block, input bit last, input int seed, input bit bad16,
                                      output logic [7:0] bytes [$]);
    logic [15:0] crc;
    bytes = '{8'h03, {7'b0, last}, 8'(block >> 8), 8'(block)};
    for (int index = 0; index < 512; index++) bytes.push_back(8'(seed + block * 7 + index * 3));
    crc = crc16(bytes) ^ (bad16 ? 16'h0001 : 16'h0000);
    bytes.push_back(crc[15:8]);
    bytes.push_back(crc[7:0]);
  endfunction

  // Counters of the DUT's one-clock outputs
  int rsp_count = 0;
  int crc16_count = 0;
  int crc7_count = 0;
  int unexpected_count = 0;
  int bad_symbol_count = 0;
  int overflow_count = 0;
  int done_count = 0;
  int abort_done_count = 0;
  int timeout_count = 0;
  int grant_count = 0;
  bit grant_seen = 1'b0;
  int grant_while_full = 0;

  always @(posedge clk) begin
    rsp_count        += int'(rsp_valid);
    crc16_count      += int'(err_crc16);
    crc7_count       += int'(err_crc7);
    unexpected_count += int'(err_unexpected);
    bad_symbol_count += int'(err_bad_symbol);
    overflow_count   += int'(err_rx_overflow);
    done_count       += int'(xfer_done);
    abort_done_count += int'(abort_done);
    timeout_count    += int'(err_timeout);
    if (rx_grant_req != grant_seen) begin
      grant_count++;
      if (rx_held != 0) grant_while_full++;
    end
    grant_seen = rx_grant_req;
  end

  // Staging check: the first entry of a window must find the whole window in the buffer
  int staged_early = 0;
  int write_blocks_left = 0;
  int words_supplied = 0;
  int words_required = 0;

  task automatic supply(input logic [127:0] word);
    tx_store.push_back(word);
    words_supplied++;
  endtask

  always @(posedge clk) begin
    if (tx_wr_en[0] && tx_wr_data0[10:8] == 3'b111) begin
      words_required += (write_blocks_left >= 16) ? 512 : write_blocks_left * 32;
      if (words_supplied < words_required) staged_early++;
      write_blocks_left -= (write_blocks_left >= 16) ? 16 : write_blocks_left;
    end
  end

  // Command entries the link had taken when abort_req rose
  int cmd_seen_at_request = -1;
  bit abort_req_seen = 1'b0;

  always @(posedge clk) begin
    if (abort_req && !abort_req_seen) cmd_seen_at_request = cmd_seen.size();
    abort_req_seen <= abort_req;
  end

  // Clock of the last command accept and of the last timeout pulse
  longint cycle = 0;
  longint accept_cycle = 0;
  longint timeout_cycle = 0;

  always @(posedge clk) begin
    cycle++;
    if (cmd_valid && cmd_ready) accept_cycle = cycle;
    if (err_timeout) timeout_cycle = cycle;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("FAIL tb_link_core: watchdog expired");
    $finish;
  end

  // TESTS
  logic [8:0]   symbols [$];
  logic [7:0]   bytes [$];
  logic [7:0]   packets [$][$];
  logic [2:0]   tags [$][2];
  logic [127:0] expected_words [$];

  task automatic check_command(input logic [7:0] token [5], input logic [7:0] flags, input logic [15:0] blocks);
    logic [7:0] body [$];
    logic [7:0] token_bytes [$];
    command_symbols(symbols);
    if (symbols.size() != 14) begin
      fail($sformatf("command has %0d symbols, expected 14", symbols.size()));
      return;
    end
    if (symbols[0] != {1'b1, SOP} || symbols[13] != {1'b1, EOP}) fail("command not framed by SOP and EOP");
    body = '{8'h01, flags, blocks[15:8], blocks[7:0]};
    foreach (token[index]) token_bytes.push_back(token[index]);
    token_bytes.push_back({crc7(token_bytes), 1'b1});
    foreach (token_bytes[index]) body.push_back(token_bytes[index]);
    for (int index = 0; index < 10; index++) begin
      if (symbols[1 + index] != {1'b0, body[index]}) begin
        fail($sformatf("command byte %0d is %h, expected %h", index, symbols[1 + index][7:0], body[index]));
      end
    end
    if ({symbols[11][7:0], symbols[12][7:0]} != crc16(body)) fail("command CRC-16 wrong");
    if (!cmd_seen[cmd_seen.size() - 1][18]) fail("last flag missing on the command EOP");
  endtask

  initial begin
    logic [7:0] ascii [$];
    logic [7:0] cmd0 [$];
    ascii = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    cmd0  = '{8'h40, 8'h00, 8'h00, 8'h00, 8'h00};
    if (crc16(ascii) != 16'h31C3) fail("reference CRC-16 of 123456789 is not 31C3");
    if (crc7(cmd0) != 7'h4A) fail("reference CRC7 of CMD0 is not 4A");

    clocks(4);
    @(posedge link_clk);
    link_rst <= 1'b0;
    @(posedge clk);
    rst <= 1'b0;
    clocks(10);

    // CMD0 AND ITS RESPONSE
    $display("test: command and response");
    send_command(6'd0, 32'h0, 1'b1, 1'b0, 1'b0, 16'd0);
    clocks(200);
    check_command('{8'h40, 8'h00, 8'h00, 8'h00, 8'h00}, 8'h00, 16'd0);
    if (symbols.size() == 14 && symbols[10][7:0] != 8'h95) fail("CMD0 token byte 5 is not 95");
    if (cmd_ready) fail("ready while a response is awaited");
    response_packet(6'd8, 32'h12345678, 1'b0, 1'b0, bytes);
    send_packet(bytes);
    clocks(300);
    if (rsp_count != 1 || rsp_index != 6'd8 || rsp_status != 32'h12345678) fail("response not reported");
    if (!cmd_ready) fail("not ready after the response");

    // RESPONSE CRC ERRORS
    $display("test: response CRC errors");
    send_command(6'd13, 32'hAABBCCDD, 1'b1, 1'b0, 1'b0, 16'd0);
    response_packet(6'd13, 32'h0, 1'b1, 1'b0, bytes);
    send_packet(bytes);
    clocks(400);
    send_command(6'd13, 32'hAABBCCDD, 1'b1, 1'b0, 1'b0, 16'd0);
    response_packet(6'd13, 32'h0, 1'b0, 1'b1, bytes);
    send_packet(bytes);
    clocks(400);
    if (crc16_count != 1 || crc7_count != 1 || rsp_count != 1) begin
      fail($sformatf("CRC errors: crc16 %0d crc7 %0d responses %0d", crc16_count, crc7_count, rsp_count));
    end
    response_packet(6'd13, 32'h0, 1'b0, 1'b0, bytes);
    send_packet(bytes);
    clocks(400);
    if (unexpected_count != 1) fail("response without a command not flagged");

    // WRITE OF 17 BLOCKS IN FULL DUPLEX
    $display("test: write, full duplex");
    cmd_seen.delete();
    tx_seen[0].delete();
    write_mode = 1'b1;
    write_blocks_left = 17;
    expected_words.delete();
    send_command(6'd25, 32'h1000, 1'b1, 1'b1, 1'b1, 16'd17);
    fork
      for (int word = 0; word < 17 * 32; word++) begin
        automatic logic [127:0] value = {4{32'(word * 32'h01010101 + 32'h5A)}};
        while (tx_store.size() >= 512) @(posedge clk);
        expected_words.push_back(value);
        supply(value);
        clocks(2);
      end
    join_none
    clocks(200);
    check_command('{8'h59, 8'h00, 8'h00, 8'h10, 8'h00}, 8'h03, 16'd17);
    response_packet(6'd25, 32'h900, 1'b0, 1'b0, bytes);
    send_packet(bytes);
    wait (done_count == 1 || $time > 2ms);
    clocks(10);
    lane_packets(packets, tags);
    if (packets.size() != 17) begin
      fail($sformatf("%0d data packets, expected 17", packets.size()));
    end else begin
      for (int block = 0; block < 17; block++) begin
        automatic bit last = (block == 15 || block == 16);
        if (packets[block].size() != 518) begin
          fail($sformatf("block %0d has %0d bytes", block, packets[block].size()));
          continue;
        end
        if (packets[block][0] != 8'h03 || packets[block][1] != {7'b0, last}
            || {packets[block][2], packets[block][3]} != 16'(block)) begin
          fail($sformatf("block %0d header wrong", block));
        end
        for (int index = 0; index < 512; index++) begin
          automatic logic [127:0] word = expected_words[block * 32 + index / 16];
          if (packets[block][4 + index] != word[8 * (index % 16) +: 8]) begin
            fail($sformatf("block %0d payload byte %0d wrong", block, index));
            break;
          end
        end
        if (crc16(packets[block]) != 16'h0000) fail($sformatf("block %0d CRC-16 wrong", block));
        if (tags[block][0][2] != (block == 0 || block == 16)) fail($sformatf("block %0d wstart tag wrong", block));
        if (tags[block][1][2] != last) fail($sformatf("block %0d window end tag wrong", block));
      end
    end
    if (staged_early != 0) fail("a window was staged before its payload was in the buffer");
    if (xfer_blocks != 16'd17) fail($sformatf("xfer_blocks %0d after the write", xfer_blocks));

    // WRITE OF 2 BLOCKS IN HALF DUPLEX
    $display("test: write, half duplex");
    full_duplex = 1'b0;
    cmd_seen.delete();
    tx_seen[0].delete();
    tx_seen[1].delete();
    expected_words.delete();
    write_blocks_left = 2;
    for (int word = 0; word < 64; word++) begin
      automatic logic [127:0] value = {$urandom, $urandom, $urandom, $urandom};
      expected_words.push_back(value);
      supply(value);
    end
    send_command(6'd25, 32'h2000, 1'b0, 1'b1, 1'b1, 16'd2);
    wait (done_count == 2 || $time > 3ms);
    clocks(10);
    check_command('{8'h59, 8'h00, 8'h00, 8'h20, 8'h00}, 8'h03, 16'd2);
    lane_packets(packets, tags);
    if (packets.size() != 2) begin
      fail($sformatf("%0d half duplex packets, expected 2", packets.size()));
    end else begin
      for (int block = 0; block < 2; block++) begin
        if (crc16(packets[block]) != 16'h0000 || packets[block].size() != 518) begin
          fail($sformatf("half duplex block %0d wrong", block));
        end
        for (int index = 0; index < 512; index++) begin
          automatic logic [127:0] word = expected_words[block * 32 + index / 16];
          if (packets[block][4 + index] != word[8 * (index % 16) +: 8]) begin
            fail($sformatf("half duplex block %0d payload byte %0d wrong", block, index));
            break;
          end
        end
      end
    end

    // READ OF 18 BLOCKS IN FULL DUPLEX
    $display("test: read, full duplex");
    full_duplex = 1'b1;
    write_mode = 1'b0;
    rx_store.delete();
    grant_count = 0;
    send_command(6'd18, 32'h3000, 1'b1, 1'b1, 1'b0, 16'd18);
    clocks(100);
    if (grant_count != 0) fail("grant before the response");
    response_packet(6'd18, 32'h900, 1'b0, 1'b0, bytes);
    send_packet(bytes);
    begin
      int block = 0;
      int grants_used = 0;
      while (block < 18 && $time < 6ms) begin
        @(posedge clk);
        if (grant_count > grants_used) begin
          automatic int window = (18 - block >= 16) ? 16 : 18 - block;
          grants_used++;
          for (int packet = 0; packet < window; packet++) begin
            data_packet(block, packet == window - 1, 11, 1'b0, bytes);
            send_packet(bytes);
            block++;
          end
        end
      end
    end
    wait (done_count == 3 || $time > 6ms);
    clocks(10);
    if (rx_store.size() != 18 * 32) begin
      fail($sformatf("%0d words pushed, expected %0d", rx_store.size(), 18 * 32));
    end else begin
      for (int block = 0; block < 18; block++) begin
        data_packet(block, 1'b0, 11, 1'b0, bytes);
        for (int index = 0; index < 512; index++) begin
          if (rx_store[block * 32 + index / 16][8 * (index % 16) +: 8] != bytes[4 + index]) begin
            fail($sformatf("read block %0d byte %0d wrong", block, index));
            break;
          end
        end
      end
    end
    if (grant_count != 2) fail($sformatf("%0d grants for 18 blocks, expected 2", grant_count));
    if (grant_while_full != 0) fail("grant while the buffer held data");
    if (xfer_blocks != 16'd18) fail($sformatf("xfer_blocks %0d after the read", xfer_blocks));

    // READ OF 1 BLOCK IN HALF DUPLEX, FIRST WITH A CRC ERROR
    $display("test: read, half duplex");
    full_duplex = 1'b0;
    rx_store.delete();
    crc16_count = 0;
    grant_count = 0;
    send_command(6'd17, 32'h4000, 1'b0, 1'b1, 1'b0, 16'd1);
    wait (grant_count == 1 || $time > 7ms);
    data_packet(0, 1'b1, 99, 1'b1, bytes);
    send_packet(bytes);
    clocks(5000);
    if (crc16_count != 1) fail("data CRC error not reported");
    data_packet(0, 1'b1, 99, 1'b0, bytes);
    send_packet(bytes);
    wait (done_count == 4 || $time > 8ms);
    clocks(10);
    if (rx_store.size() != 64 || rx_store[32][7:0] != bytes[4]) fail("half duplex read data wrong");

    // UNEXPECTED DATA, LINK ERROR TOGGLES
    $display("test: errors");
    unexpected_count = 0;
    data_packet(0, 1'b1, 5, 1'b0, bytes);
    send_packet(bytes);
    clocks(5000);
    if (unexpected_count != 1) fail("data without a read not flagged");
    error_toggles = 3'b111;
    clocks(5);
    error_toggles = 3'b010;
    clocks(5);
    if (bad_symbol_count != 2 || overflow_count != 2 || unexpected_count != 2) fail("toggles not turned into pulses");

    // ABORT IN A WRITE
    $display("test: abort");
    full_duplex = 1'b1;
    write_mode = 1'b1;
    tx_store.delete();
    for (int word = 0; word < 512; word++) supply(128'(word));
    write_blocks_left = 40;
    send_command(6'd25, 32'h5000, 1'b0, 1'b1, 1'b1, 16'd40);
    clocks(600);
    abort <= 1'b1;
    wait (abort_done_count == 1 || $time > 9ms);
    if (abort_done_count != 1) fail("abort_done missing");
    if (cmd_ready) fail("ready while abort is still high");
    clocks(5);
    abort <= 1'b0;
    clocks(5);
    if (!cmd_ready) fail("not ready after the abort");
    if (abort_req) fail("abort_req still high");

    // ABORT WITH A RESPONSE OUTSTANDING
    // The late response of the aborted command must not pass for the stop
    // command's response.
    $display("test: abort waits for the response");
    begin
      int rsp_before;
      int done_before;
      int unexpected_before;
      bit stop_sent;
      rsp_before = rsp_count;
      done_before = abort_done_count;
      unexpected_before = unexpected_count;
      stop_sent = 1'b0;
      cmd_seen.delete();
      send_command(6'd18, 32'h6000, 1'b1, 1'b1, 1'b0, 16'd4);
      wait (cmd_seen.size() == 14 || $time > 10ms);
      clocks(20);
      abort <= 1'b1;
      clocks(400);
      if (abort_done_count != done_before) begin
        fail("abort completed with a response outstanding");
        clocks(5);
        abort <= 1'b0;
        clocks(5);
        send_command(6'd12, 32'h0, 1'b1, 1'b0, 1'b0, 16'd0);
        stop_sent = 1'b1;
        clocks(200);
      end
      response_packet(6'd18, 32'h900, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      clocks(400);
      if (!stop_sent) begin
        if (abort_done_count != done_before + 1) fail("abort did not complete after the response");
        if (rsp_count != rsp_before) fail("response of the aborted command reported");
        clocks(5);
        abort <= 1'b0;
        clocks(5);
        send_command(6'd12, 32'h0, 1'b1, 1'b0, 1'b0, 16'd0);
        clocks(200);
      end
      response_packet(6'd12, 32'h0, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      clocks(400);
      if (rsp_index != 6'd12) fail($sformatf("response index %0d after the stop command, expected 12", rsp_index));
      if (unexpected_count != unexpected_before) fail("unexpected packet around the abort");
      if (!cmd_ready) fail("not ready after the stop command");
    end

    // ABORT WHILE A COMMAND IS BUILT
    // The command leaves whole before the link is asked to abort, so its
    // response is awaited.
    $display("test: abort during a command");
    begin
      int done_before;
      done_before = abort_done_count;
      cmd_seen.delete();
      send_command(6'd13, 32'h00770000, 1'b1, 1'b0, 1'b0, 16'd0);
      abort <= 1'b1;
      wait (abort_req || $time > 11ms);
      clocks(2);
      if (cmd_seen_at_request != 14) begin
        fail($sformatf("abort requested with %0d of 14 command entries sent", cmd_seen_at_request));
      end
      clocks(400);
      check_command('{8'h4D, 8'h00, 8'h77, 8'h00, 8'h00}, 8'h00, 16'd0);
      if (abort_done_count != done_before) fail("abort completed before the queued command's response");
      response_packet(6'd13, 32'h0, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      wait (abort_done_count == done_before + 1 || $time > 12ms);
      if (abort_done_count != done_before + 1) fail("abort did not complete after the response");
      clocks(5);
      abort <= 1'b0;
      clocks(5);
      if (!cmd_ready) fail("not ready after the abort during a command");
    end

    // DATA DROPPED AFTER AN ABORT IN A READ WINDOW
    // The rest of the window, cut short by the stop command, arrives after
    // the abort and is dropped without an error up to the next response.
    $display("test: data dropped after an abort");
    begin
      int unexpected_before;
      int crc16_before;
      int pushed_before;
      int done_before;
      logic [7:0] cut [$];
      done_before = abort_done_count;
      write_mode = 1'b0;
      rx_store.delete();
      grant_count = 0;
      send_command(6'd18, 32'h7000, 1'b1, 1'b1, 1'b0, 16'd2);
      clocks(100);
      response_packet(6'd18, 32'h900, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      wait (grant_count == 1 || $time > 13ms);
      data_packet(0, 1'b0, 23, 1'b0, bytes);
      send_packet(bytes);
      wait (rx_store.size() == 32 || $time > 14ms);
      clocks(50);
      unexpected_before = unexpected_count;
      crc16_before = crc16_count;
      pushed_before = rx_store.size();
      abort <= 1'b1;
      wait (abort_done_count == done_before + 1 || $time > 15ms);
      clocks(5);
      abort <= 1'b0;
      clocks(5);
      send_command(6'd12, 32'h0, 1'b1, 1'b0, 1'b0, 16'd0);
      data_packet(1, 1'b1, 23, 1'b0, cut);
      cut = cut[0:99];
      send_packet(cut);
      response_packet(6'd12, 32'h0, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      clocks(2000);
      if (unexpected_count != unexpected_before) fail("data after an abort flagged as unexpected");
      if (crc16_count != crc16_before) fail("data after an abort flagged as a CRC error");
      if (rx_store.size() != pushed_before) fail("data after an abort written to the buffer");
      if (rsp_index != 6'd12) fail("stop command's response not taken after dropped data");
      data_packet(0, 1'b1, 5, 1'b0, bytes);
      send_packet(bytes);
      clocks(8000);
      if (unexpected_count != unexpected_before + 1) fail("data after the response not flagged");
    end

    // COMMAND WHILE A WINDOW WAITS FOR ITS GRANT
    // The stop command goes out through the command FIFO and is answered,
    // and the transfer stays open until the abort.
    $display("test: command while a window waits");
    begin
      int rsp_before;
      int done_before;
      int abort_before;
      int waited;
      full_duplex = 1'b1;
      write_mode = 1'b1;
      tx_store.delete();
      for (int word = 0; word < 64; word++) supply({4{32'(word * 32'h01030507)}});
      write_blocks_left = 2;
      tx_hold = 1'b1;
      rsp_before = rsp_count;
      done_before = done_count;
      abort_before = abort_done_count;
      send_command(6'd25, 32'h8000, 1'b1, 1'b1, 1'b1, 16'd2);
      clocks(200);
      response_packet(6'd25, 32'h900, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      wait (tx_full[0] || $time > 16ms);
      clocks(50);
      cmd_seen.delete();
      cmd_data   <= 1'b0;
      cmd_write  <= 1'b0;
      cmd_blocks <= 16'd0;
      waited = 0;
      while (!cmd_ready && waited < 2000) begin
        clocks(1);
        waited++;
      end
      if (!cmd_ready) begin
        fail("no command taken while the window waits for its grant");
      end else begin
        send_command(6'd12, 32'h0, 1'b1, 1'b0, 1'b0, 16'd0);
        clocks(200);
        check_command('{8'h4C, 8'h00, 8'h00, 8'h00, 8'h00}, 8'h00, 16'd0);
        response_packet(6'd12, 32'h00000B00, 1'b0, 1'b0, bytes);
        send_packet(bytes);
        clocks(400);
        if (rsp_count != rsp_before + 2 || rsp_index != 6'd12 || rsp_status != 32'h00000B00) begin
          fail("stop command's response not reported during the transfer");
        end
      end
      if (done_count != done_before) fail("transfer ended by the stop command");
      abort <= 1'b1;
      wait (abort_done_count == abort_before + 1 || $time > 17ms);
      if (abort_done_count != abort_before + 1) fail("abort after the stop command did not complete");
      clocks(5);
      abort <= 1'b0;
      tx_hold = 1'b0;
      clocks(5);
      if (!cmd_ready) fail("not ready after the abort that followed the stop command");
    end

    // RESPONSE TIMEOUT
    // The wait ends 65,536 clocks after the accept, and the pulse is seen
    // in the clock after that. A late response is then unexpected.
    $display("test: response timeout");
    begin
      int rsp_before;
      int unexpected_before;
      int done_before;
      logic [5:0]  index_before;
      logic [31:0] status_before;
      full_duplex = 1'b1;
      rsp_before = rsp_count;
      unexpected_before = unexpected_count;
      index_before = rsp_index;
      status_before = rsp_status;
      timeout_count = 0;
      send_command(6'd8, 32'h000001AA, 1'b1, 1'b0, 1'b0, 16'd0);
      clocks(65000);
      if (timeout_count != 0 || cmd_ready) fail("response wait ended before the timeout");
      clocks(1000);
      if (timeout_count != 1) begin
        fail($sformatf("%0d timeout pulses for a silent card, expected 1", timeout_count));
      end else if (timeout_cycle - accept_cycle != 65537) begin
        fail($sformatf("timeout seen %0d clocks after the accept, expected 65537", timeout_cycle - accept_cycle));
      end
      if (!cmd_ready) fail("not ready after the timeout");
      if (rsp_count != rsp_before || rsp_index != index_before || rsp_status != status_before) begin
        fail("response outputs changed by the timeout");
      end
      response_packet(6'd8, 32'h000001AA, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      clocks(400);
      if (unexpected_count != unexpected_before + 1) fail("response after its timeout not flagged");
      if (rsp_count != rsp_before) fail("response after its timeout reported");

      // A response just in time ends the wait, and the next command gets a whole timer again
      send_command(6'd55, 32'h0, 1'b1, 1'b0, 1'b0, 16'd0);
      clocks(64500);
      response_packet(6'd55, 32'h00000120, 1'b0, 1'b0, bytes);
      send_packet(bytes);
      clocks(600);
      if (rsp_count != rsp_before + 1 || rsp_index != 6'd55) fail("response before the timeout not reported");
      send_command(6'd2, 32'h0, 1'b1, 1'b0, 1'b0, 16'd0);
      clocks(65000);
      if (timeout_count != 1) fail("timer not restarted by the next command");
      clocks(1000);
      if (timeout_count != 2) fail("second silent command not timed out");

      // A command without a response starts no timer
      send_command(6'd4, 32'h0, 1'b0, 1'b0, 1'b0, 16'd0);
      clocks(70000);
      if (timeout_count != 2) fail("timeout after a command without a response");
      if (!cmd_ready) fail("not ready after a command without a response");

      // A read whose response timed out grants no window
      write_mode = 1'b0;
      rx_held = 0;
      grant_count = 0;
      send_command(6'd18, 32'hA000, 1'b1, 1'b1, 1'b0, 16'd2);
      clocks(66000);
      if (timeout_count != 3) fail("silent read command not timed out");
      if (grant_count != 0) fail("window granted after the response timed out");
      if (!cmd_ready) fail("not ready after the read command timed out");

      // An abort that waits for a silent card completes once the timer expires
      done_before = abort_done_count;
      send_command(6'd18, 32'h9000, 1'b1, 1'b1, 1'b0, 16'd2);
      clocks(100);
      abort <= 1'b1;
      clocks(60000);
      if (abort_done_count != done_before) fail("abort completed with a response outstanding");
      wait (abort_done_count == done_before + 1 || accept_cycle + 70000 < cycle);
      if (abort_done_count != done_before + 1) fail("abort not completed by the timeout");
      if (timeout_count != 4) fail("timeout during the abort not reported");
      clocks(5);
      abort <= 1'b0;
      clocks(5);
      if (!cmd_ready) fail("not ready after the abort ended by the timeout");
    end

    if (errors == 0) begin
      $display("PASS tb_link_core");
    end else begin
      $display("FAIL tb_link_core: %0d errors", errors);
    end
    $finish;
  end

endmodule
