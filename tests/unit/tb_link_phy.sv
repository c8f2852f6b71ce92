// Link PHY testbench: 8b/10b, grant latency, windows, commands, receive delimiting, abort and half duplex.
module tb_link_phy;

  localparam logic [7:0] IDL   = 8'hBC;
  localparam logic [7:0] SOP   = 8'hFB;
  localparam logic [7:0] EOP   = 8'hFD;
  localparam logic [7:0] FCREQ = 8'h3C;
  localparam logic [7:0] FCRDY = 8'h7C;
  localparam logic [7:0] DIRSW = 8'hDC;

  // CLOCKS AND RESET
  logic link_clk = 1'b0;
  logic core_clk = 1'b0;
  logic link_rst = 1'b1;
  logic core_rst = 1'b1;

  always #3205ps link_clk = ~link_clk;
  always #469ps core_clk = ~core_clk;

  int cycle = 0;

  always @(posedge link_clk) begin
    cycle <= cycle + 1;
  end

  // DUT AND FIFOS
  logic        full_duplex = 1'b1;
  logic        rx_grant_req = 1'b0;
  logic        abort_req = 1'b0;
  logic        abort_ack;
  logic [3:0]  tx_window_gray;
  logic        host_owns;
  logic        err_bad_symbol_toggle;
  logic        err_unexpected_toggle;
  logic        err_rx_overflow_toggle;
  logic [1:0]  tx_rd_en;
  logic [10:0] tx_rd_data0;
  logic [10:0] tx_rd_data1;
  logic [1:0]  tx_empty;
  logic        cmd_rd_en;
  logic [18:0] cmd_rd_data;
  logic        cmd_empty;
  logic [1:0]  rx_wr_en;
  logic [10:0] rx_wr_data0;
  logic [10:0] rx_wr_data1;
  logic [1:0]  rx_full;
  logic [9:0]  rx_sym0;
  logic [9:0]  rx_sym1;
  logic [9:0]  tx_sym0;
  logic [9:0]  tx_sym1;
  logic [1:0]  lane_dir;
  logic        rate_full;

  logic [1:0]  tx_wr_en = 2'b00;
  logic [10:0] tx_wr_data [2];
  logic [1:0]  tx_full;
  logic [1:0]  tx_wr_empty;
  logic        cmd_wr_en = 1'b0;
  logic [18:0] cmd_wr_data = '0;
  logic        cmd_full;
  logic        cmd_wr_empty;
  logic [1:0]  rx_rd_en;
  logic [10:0] rx_rd_data [2];
  logic [1:0]  rx_empty;
  logic [1:0]  rx_wr_empty;

  sdhc_link_phy dut (
    .clk                    (link_clk),
    .rst                    (link_rst),
    .full_duplex            (full_duplex),
    .rx_grant_req           (rx_grant_req),
    .abort_req              (abort_req),
    .abort_ack              (abort_ack),
    .tx_window_gray         (tx_window_gray),
    .host_owns              (host_owns),
    .err_bad_symbol_toggle  (err_bad_symbol_toggle),
    .err_unexpected_toggle  (err_unexpected_toggle),
    .err_rx_overflow_toggle (err_rx_overflow_toggle),
    .rate_full_sync         (1'b1),
    .tx_rd_en               (tx_rd_en),
    .tx_rd_data0            (tx_rd_data0),
    .tx_rd_data1            (tx_rd_data1),
    .tx_empty               (tx_empty),
    .cmd_rd_en              (cmd_rd_en),
    .cmd_rd_data            (cmd_rd_data),
    .cmd_empty              (cmd_empty),
    .rx_wr_en               (rx_wr_en),
    .rx_wr_data0            (rx_wr_data0),
    .rx_wr_data1            (rx_wr_data1),
    .rx_full                (rx_full),
    .rx_sym0                (rx_sym0),
    .rx_sym1                (rx_sym1),
    .tx_sym0                (tx_sym0),
    .tx_sym1                (tx_sym1),
    .lane_dir               (lane_dir),
    .rate_full              (rate_full)
  );

  sdhc_lane_fifo #(.DEPTH(16), .WIDTH(11)) u_tx_fifo0 (
    .wr_clk (core_clk), .wr_rst (core_rst), .wr_en (tx_wr_en[0]), .wr_data (tx_wr_data[0]),
    .wr_full (tx_full[0]), .wr_empty (tx_wr_empty[0]),
    .rd_clk (link_clk), .rd_rst (link_rst), .rd_en (tx_rd_en[0]), .rd_data (tx_rd_data0), .rd_empty (tx_empty[0]));
  sdhc_lane_fifo #(.DEPTH(16), .WIDTH(11)) u_tx_fifo1 (
    .wr_clk (core_clk), .wr_rst (core_rst), .wr_en (tx_wr_en[1]), .wr_data (tx_wr_data[1]),
    .wr_full (tx_full[1]), .wr_empty (tx_wr_empty[1]),
    .rd_clk (link_clk), .rd_rst (link_rst), .rd_en (tx_rd_en[1]), .rd_data (tx_rd_data1), .rd_empty (tx_empty[1]));
  sdhc_lane_fifo #(.DEPTH(16), .WIDTH(19)) u_cmd_fifo (
    .wr_clk (core_clk), .wr_rst (core_rst), .wr_en (cmd_wr_en), .wr_data (cmd_wr_data),
    .wr_full (cmd_full), .wr_empty (cmd_wr_empty),
    .rd_clk (link_clk), .rd_rst (link_rst), .rd_en (cmd_rd_en), .rd_data (cmd_rd_data), .rd_empty (cmd_empty));
  sdhc_lane_fifo #(.DEPTH(16), .WIDTH(11)) u_rx_fifo0 (
    .wr_clk (link_clk), .wr_rst (link_rst), .wr_en (rx_wr_en[0]), .wr_data (rx_wr_data0),
    .wr_full (rx_full[0]), .wr_empty (rx_wr_empty[0]),
    .rd_clk (core_clk), .rd_rst (core_rst), .rd_en (rx_rd_en[0]), .rd_data (rx_rd_data[0]), .rd_empty (rx_empty[0]));
  sdhc_lane_fifo #(.DEPTH(16), .WIDTH(11)) u_rx_fifo1 (
    .wr_clk (link_clk), .wr_rst (link_rst), .wr_en (rx_wr_en[1]), .wr_data (rx_wr_data1),
    .wr_full (rx_full[1]), .wr_empty (rx_wr_empty[1]),
    .rd_clk (core_clk), .rd_rst (core_rst), .rd_en (rx_rd_en[1]), .rd_data (rx_rd_data[1]), .rd_empty (rx_empty[1]));

  int errors = 0;

  task automatic fail(input string message);
    $display("ERROR at link cycle %0d: %s", cycle, message);
    errors++;
  endtask

  // REFERENCE 8B/10B
  // Written in the standard's abcdei fghj notation and turned into pin
  // order ({j,h,g,f,i,e,d,c,b,a}) by to_pins.
  string six_table [32] = '{
    "100111", "011101", "101101", "110001", "110101", "101001", "011001", "111000",
    "111001", "100101", "010101", "110100", "001101", "101100", "011100", "010111",
    "011011", "100011", "010011", "110010", "001011", "101010", "011010", "111010",
    "110011", "100110", "010110", "110110", "001110", "101110", "011110", "101011"};
  string four_table [8] = '{"1011", "1001", "0101", "1100", "1101", "1010", "0110", "1110"};
  string k28_four_table [8] = '{"1011", "0110", "1010", "1100", "1101", "0101", "1001", "0111"};

  function automatic int ones(input string bits);
    int count = 0;
    for (int index = 0; index < bits.len(); index++) begin
      if (bits[index] == "1") count++;
    end
    return count;
  endfunction

  function automatic string invert(input string bits);
    string result = bits;
    for (int index = 0; index < bits.len(); index++) begin
      result[index] = (bits[index] == "1") ? "0" : "1";
    end
    return result;
  endfunction

  function automatic logic [9:0] to_pins(input string abcdei_fghj);
    logic [9:0] code;
    string bits = {abcdei_fghj.substr(0, 5), abcdei_fghj.substr(abcdei_fghj.len() - 4, abcdei_fghj.len() - 1)};
    for (int index = 0; index < 10; index++) begin
      code[index] = (bits[index] == "1");
    end
    return code;
  endfunction

  function automatic logic [9:0] reference_encode(input logic [7:0] value, input bit k, inout bit rd);
    int    x = value[4:0];
    int    y = value[7:5];
    string six;
    string four;
    bit    rd_middle;
    six = (k && x == 28) ? "001111" : six_table[x];
    if (ones(six) != 3) begin
      if (rd) six = invert(six);
      rd_middle = !rd;
    end else begin
      if (rd && x == 7) six = invert(six);
      rd_middle = rd;
    end
    if (k && x == 28) begin
      four = k28_four_table[y];
      if (rd_middle) four = invert(four);
    end else begin
      four = four_table[y];
      if (y == 7 && (k || (!rd_middle && (x == 17 || x == 18 || x == 20))
                        || (rd_middle && (x == 11 || x == 13 || x == 14)))) begin
        four = "0111";
      end
      if (rd_middle && (ones(four) != 2 || y == 3)) four = invert(four);
    end
    rd = (ones(four) != 2) ? !rd_middle : rd_middle;
    return to_pins({six, " ", four});
  endfunction

  // Code words of the standard, checked whenever they are sent
  typedef struct {
    logic [7:0] value;
    bit         k;
    bit         rd;
    string      code;
  } vector_t;

  vector_t vectors [] = '{
    '{8'h00, 1'b0, 1'b0, "100111 0100"}, '{8'h00, 1'b0, 1'b1, "011000 1011"},
    '{8'hB5, 1'b0, 1'b0, "101010 1010"}, '{8'hB5, 1'b0, 1'b1, "101010 1010"},
    '{8'h07, 1'b0, 1'b0, "111000 1011"}, '{8'h07, 1'b0, 1'b1, "000111 0100"},
    '{8'hF1, 1'b0, 1'b0, "100011 0111"}, '{8'hF1, 1'b0, 1'b1, "100011 0001"},
    '{8'hEB, 1'b0, 1'b0, "110100 1110"}, '{8'hEB, 1'b0, 1'b1, "110100 1000"},
    '{8'hF7, 1'b0, 1'b0, "111010 0001"}, '{8'hF7, 1'b0, 1'b1, "000101 1110"},
    '{8'h63, 1'b0, 1'b0, "110001 1100"}, '{8'h63, 1'b0, 1'b1, "110001 0011"},
    '{8'hBC, 1'b1, 1'b0, "001111 1010"}, '{8'hBC, 1'b1, 1'b1, "110000 0101"},
    '{8'hFB, 1'b1, 1'b0, "110110 1000"}, '{8'hFB, 1'b1, 1'b1, "001001 0111"},
    '{8'hFD, 1'b1, 1'b0, "101110 1000"}, '{8'hFD, 1'b1, 1'b1, "010001 0111"},
    '{8'h3C, 1'b1, 1'b0, "001111 1001"}, '{8'h3C, 1'b1, 1'b1, "110000 0110"},
    '{8'h7C, 1'b1, 1'b0, "001111 0011"}, '{8'h7C, 1'b1, 1'b1, "110000 1100"},
    '{8'hDC, 1'b1, 1'b0, "001111 0110"}, '{8'hDC, 1'b1, 1'b1, "110000 1001"}};

  // Decode map built from the reference encoder: code -> {valid, k, value}
  logic [9:0] decode_map [1024];
  logic [7:0] k_values [6] = '{IDL, SOP, EOP, FCREQ, FCRDY, DIRSW};

  initial begin
    bit rd;
    logic [9:0] code;
    for (int index = 0; index < 1024; index++) decode_map[index] = '0;
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int value = 0; value < 256; value++) begin
        rd = polarity[0];
        code = reference_encode(value[7:0], 1'b0, rd);
        decode_map[code] = {1'b1, 1'b0, value[7:0]};
      end
      foreach (k_values[index]) begin
        rd = polarity[0];
        code = reference_encode(k_values[index], 1'b1, rd);
        decode_map[code] = {1'b1, 1'b1, k_values[index]};
      end
    end
    foreach (vectors[index]) begin
      rd = vectors[index].rd;
      if (reference_encode(vectors[index].value, vectors[index].k, rd) != to_pins(vectors[index].code)) begin
        $display("ERROR reference encoder disagrees with vector %0d", index);
        errors++;
      end
    end
  end

  // CARD MODEL
  // Symbols queued per lane are driven one per word clock, IDL otherwise.
  typedef struct {
    bit         k;
    logic [7:0] value;
    bit         raw;
    logic [9:0] code;
  } symbol_t;

  symbol_t card_queue [2][$];
  bit      card_rd [2] = '{1'b0, 1'b0};
  bit      loopback = 1'b0;
  bit      card_drive = 1'b1;
  int      fcrdy_cycle = -1;
  logic [9:0] card_sym [2];

  always @(posedge link_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      symbol_t next;
      if (card_queue[lane].size() != 0) begin
        next = card_queue[lane].pop_front();
      end else begin
        next = '{1'b1, IDL, 1'b0, 10'h000};
      end
      if (next.raw) begin
        card_sym[lane] <= next.code;
      end else begin
        bit         rd_now;
        logic [9:0] code;
        rd_now = card_rd[lane];
        code = reference_encode(next.value, next.k, rd_now);
        card_rd[lane] = rd_now;
        card_sym[lane] <= code;
      end
      if (lane == 1 && next.k && next.value == FCRDY) fcrdy_cycle = cycle + 1;
    end
  end

  assign rx_sym0 = card_drive ? card_sym[0] : 10'h2AA;
  assign rx_sym1 = loopback ? tx_sym0 : card_drive ? card_sym[1] : 10'h2AA;

  task automatic card_send(input int lane_mask, input bit k, input logic [7:0] value);
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_mask[lane]) card_queue[lane].push_back('{k, value, 1'b0, 10'h000});
    end
  endtask

  // WIRE MONITOR
  // Checks disparity, run length and the vectors of the standard on every
  // driven lane, and records what was sent.
  typedef struct {
    int         cycle;
    bit         k;
    logic [7:0] value;
    bit         rd;
  } seen_t;

  seen_t sent [2][$];
  // The IDL held during reset counts as the first symbol
  bit    monitor_rd [2] = '{1'b1, 1'b1};
  int    run_bit [2] = '{0, 0};
  int    run_length [2] = '{0, 0};
  int    vectors_checked = 0;
  bit    coverage [2][256];
  bit    in_window_check = 1'b0;

  always @(negedge link_clk) begin
    if (!link_rst) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [9:0] code;
        int         count;
        code = (lane == 0) ? tx_sym0 : tx_sym1;
        if (lane_dir[lane]) begin
          count = $countones(code);
          if (decode_map[code][9] !== 1'b1) begin
            fail($sformatf("lane %0d sent a code outside the table: %b", lane, code));
          end
          if ((count == 6 && monitor_rd[lane]) || (count == 4 && !monitor_rd[lane])
              || (count != 4 && count != 5 && count != 6)) begin
            fail($sformatf("lane %0d disparity error: %b at rd %0d", lane, code, monitor_rd[lane]));
          end
          foreach (vectors[index]) begin
            if (vectors[index].value == decode_map[code][7:0] && vectors[index].k == decode_map[code][8]
                && vectors[index].rd == monitor_rd[lane]) begin
              vectors_checked++;
              if (code != to_pins(vectors[index].code)) begin
                fail($sformatf("lane %0d code %b differs from the standard %s", lane, code, vectors[index].code));
              end
            end
          end
          for (int bit_index = 0; bit_index < 10; bit_index++) begin
            if (code[bit_index] == run_bit[lane][0]) begin
              run_length[lane]++;
            end else begin
              run_bit[lane] = code[bit_index];
              run_length[lane] = 1;
            end
            if (run_length[lane] > 5) fail($sformatf("lane %0d run length above 5", lane));
          end
          if (!decode_map[code][8]) coverage[monitor_rd[lane]][decode_map[code][7:0]] = 1'b1;
          sent[lane].push_back('{cycle, decode_map[code][8], decode_map[code][7:0], monitor_rd[lane]});
          if (count == 6) monitor_rd[lane] = 1'b1;
          if (count == 4) monitor_rd[lane] = 1'b0;
        end
      end
    end
  end

  // CORE SIDE
  logic [10:0] tx_queue [2][$];
  logic [18:0] cmd_queue [$];
  logic [10:0] rx_seen [2][$];

  always @(posedge core_clk) begin
    tx_wr_en  <= 2'b00;
    cmd_wr_en <= 1'b0;
    for (int lane = 0; lane < 2; lane++) begin
      if (tx_queue[lane].size() != 0 && !tx_full[lane] && !tx_wr_en[lane]) begin
        tx_wr_en[lane]   <= 1'b1;
        tx_wr_data[lane] <= tx_queue[lane].pop_front();
      end
    end
    if (cmd_queue.size() != 0 && !cmd_full && !cmd_wr_en) begin
      cmd_wr_en   <= 1'b1;
      cmd_wr_data <= cmd_queue.pop_front();
    end
  end

  assign rx_rd_en = ~rx_empty & {2{!core_rst}};

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (rx_rd_en[lane]) rx_seen[lane].push_back(rx_rd_data[lane]);
    end
  end

  // One window of packets for lane 0 (full duplex) or striped over both lanes
  task automatic stage_window(input int packets, input int length, input int seed, input bit striped);
    for (int packet = 0; packet < packets; packet++) begin
      logic [10:0] sop = {packet == 0, 1'b1, 1'b1, SOP};
      logic [10:0] eop = {packet == packets - 1, 1'b0, 1'b1, EOP};
      tx_queue[0].push_back(sop);
      if (striped) tx_queue[1].push_back(sop);
      for (int index = 0; index < length; index++) begin
        logic [7:0] value = 8'(seed + packet * 37 + index * 11);
        if (striped) begin
          tx_queue[index % 2].push_back({3'b000, value});
        end else begin
          tx_queue[0].push_back({3'b000, value});
        end
      end
      tx_queue[0].push_back(eop);
      if (striped) tx_queue[1].push_back(eop);
    end
  endtask

  task automatic link_clocks(input int count);
    repeat (count) @(posedge link_clk);
  endtask

  // Full-duplex command packet of SOP, body bytes and a closing EOP
  task automatic queue_command(input int length);
    cmd_queue.push_back({1'b0, 9'h000, 1'b1, SOP});
    for (int index = 0; index < length; index++) cmd_queue.push_back({1'b0, 9'h000, 1'b0, 8'(index + 8'hC0)});
    cmd_queue.push_back({1'b1, 9'h000, 1'b1, EOP});
  endtask

  function automatic logic [3:0] gray_next(input logic [3:0] gray);
    logic [3:0] binary;
    binary = {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
    binary = binary + 4'd1;
    return binary ^ (binary >> 1);
  endfunction

  function automatic int count_sent(input int lane, input logic [7:0] value, input int from);
    int count = 0;
    foreach (sent[lane][index]) begin
      if (sent[lane][index].cycle >= from && sent[lane][index].k && sent[lane][index].value == value) count++;
    end
    return count;
  endfunction

  task automatic wait_takeback(output int at);
    at = -1;
    for (int index = 0; index < 40 && at < 0; index++) begin
      @(negedge link_clk);
      if (lane_dir == 2'b11) at = cycle;
    end
  endtask

  task automatic wait_sent(input int lane, input bit k, input logic [7:0] value, input int limit, output int at);
    at = -1;
    for (int wait_cycles = 0; wait_cycles < limit; wait_cycles++) begin
      @(posedge link_clk);
      foreach (sent[lane][index]) begin
        if (sent[lane][index].k == k && sent[lane][index].value == value) begin
          at = sent[lane][index].cycle;
          break;
        end
      end
      if (at >= 0) break;
    end
  endtask

  task automatic wait_sent_from(input int lane, input logic [7:0] value, input int from, input int limit,
                                output int at);
    at = -1;
    for (int wait_cycles = 0; wait_cycles < limit && at < 0; wait_cycles++) begin
      @(posedge link_clk);
      foreach (sent[lane][index]) begin
        if (sent[lane][index].cycle >= from && sent[lane][index].k && sent[lane][index].value == value) begin
          at = sent[lane][index].cycle;
          break;
        end
      end
    end
  endtask

  function automatic string describe(input seen_t item);
    return item.k ? $sformatf("K%02h", item.value) : $sformatf("D%02h", item.value);
  endfunction

  // Sent symbols from the first SOP at or after cycle 'from', up to the closing EOP of a window
  task automatic take_window(input int lane, input int from, output seen_t items [$]);
    bit started = 0;
    items.delete();
    foreach (sent[lane][index]) begin
      if (sent[lane][index].cycle < from) continue;
      if (!started && sent[lane][index].k && sent[lane][index].value == SOP) started = 1;
      if (started) items.push_back(sent[lane][index]);
    end
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    $display("FAIL tb_link_phy: watchdog expired");
    $finish;
  end

  // TESTS
  int at;
  int first_sop;
  seen_t items [$];
  seen_t lane1_items [$];
  int takeback;
  int turn_start;
  logic [3:0] windows_before;
  logic [7:0] expected_bytes [$];

  initial begin
    bit toggle_before;
    link_clocks(4);
    link_rst <= 1'b0;
    core_rst <= 1'b0;
    link_clocks(4);

    // RESET STATE
    if (lane_dir != 2'b01) fail("lane_dir is not 01 in full duplex");
    if (sent[0].size() == 0 || !(sent[0][0].k && sent[0][0].value == IDL)) fail("first symbol is not IDL");

    // 8B/10B ROUND TRIP
    // Every byte is sent as b, D0.1, b, D0.0, b so that it appears at both
    // running disparities, and comes back through the loopback decoder.
    $display("test: 8b/10b round trip");
    begin
      logic [10:0] window [$];
      expected_bytes.delete();
      window.push_back({3'b111, SOP});
      for (int value = 0; value < 256; value++) begin
        logic [7:0] sequence_bytes [5];
        sequence_bytes = '{value[7:0], 8'h20, value[7:0], 8'h00, value[7:0]};
        foreach (sequence_bytes[index]) begin
          window.push_back({3'b000, sequence_bytes[index]});
          expected_bytes.push_back(sequence_bytes[index]);
        end
      end
      window.push_back({3'b101, EOP});
      foreach (window[index]) tx_queue[0].push_back(window[index]);
    end
    wait_sent(0, 1'b1, FCREQ, 20, at);
    if (at < 0) fail("no FCREQ for a staged window");
    card_send(2'b10, 1'b1, FCRDY);
    link_clocks(2);
    loopback = 1'b1;
    link_clocks(1400);
    loopback = 1'b0;
    begin
      int position = 0;
      while (rx_seen[1].size() != 0 && rx_seen[1][0] != {3'b011, SOP}) void'(rx_seen[1].pop_front());
      if (rx_seen[1].size() != expected_bytes.size() + 2) begin
        fail($sformatf("loopback returned %0d entries, expected %0d", rx_seen[1].size(), expected_bytes.size() + 2));
      end else begin
        if (rx_seen[1][$] != {3'b001, EOP}) fail("loopback packet does not end with EOP");
        foreach (expected_bytes[index]) begin
          if (rx_seen[1][index + 1] != {3'b000, expected_bytes[index]}) begin
            if (position < 5) fail($sformatf("loopback byte %0d: %h, expected %h", index, rx_seen[1][index + 1],
                                             expected_bytes[index]));
            position++;
          end
        end
      end
    end
    for (int polarity = 0; polarity < 2; polarity++) begin
      for (int value = 0; value < 256; value++) begin
        if (!coverage[polarity][value]) fail($sformatf("byte %02h never sent at rd %0d", value, polarity));
      end
    end
    rx_seen[1].delete();

    // GRANT LATENCY AND BACK-TO-BACK PACKETS
    $display("test: grant latency");
    sent[0].delete();
    stage_window(3, 40, 5, 1'b0);
    wait_sent(0, 1'b1, FCREQ, 100, at);
    if (at < 0) fail("no FCREQ before the grant");
    link_clocks(3);
    card_send(2'b10, 1'b1, FCRDY);
    wait_sent(0, 1'b1, SOP, 40, first_sop);
    $display("grant latency %0d word clocks", first_sop - fcrdy_cycle);
    if (first_sop - fcrdy_cycle != 6) fail($sformatf("grant latency %0d, expected 6", first_sop - fcrdy_cycle));
    link_clocks(140);
    take_window(0, first_sop, items);
    if (items.size() < 3 * 42) begin
      fail($sformatf("window too short: %0d symbols", items.size()));
    end else begin
      for (int index = 0; index < 3 * 42; index++) begin
        if (items[index].cycle != first_sop + index) fail("gap inside the window");
        if (index % 42 == 0 && !(items[index].k && items[index].value == SOP)) fail("SOP missing in the window");
        if (index % 42 == 41 && !(items[index].k && items[index].value == EOP)) fail("EOP missing in the window");
        if (index % 42 != 0 && index % 42 != 41 && items[index].k) begin
          fail($sformatf("control symbol %s inside a packet", describe(items[index])));
        end
      end
      if (items.size() > 3 * 42 && items[3 * 42].k && items[3 * 42].value == SOP) fail("window ran on without a grant");
    end
    // Two windows so far: Gray count 2 is 4'b0011
    if (tx_window_gray != 4'b0011) fail($sformatf("window count %b, expected 0011", tx_window_gray));

    // PENDING GRANT AND A GRANT TOO MANY
    $display("test: pending grant");
    sent[0].delete();
    toggle_before = err_unexpected_toggle;
    stage_window(2, 200, 9, 1'b0);
    stage_window(1, 20, 13, 1'b0);
    wait_sent(0, 1'b1, FCREQ, 100, at);
    card_send(2'b10, 1'b1, FCRDY);
    wait_sent(0, 1'b1, SOP, 40, first_sop);
    card_send(2'b10, 1'b1, FCRDY);
    link_clocks(20);
    if (err_unexpected_toggle != toggle_before) fail("a single pending grant was flagged");
    card_send(2'b10, 1'b1, FCRDY);
    link_clocks(10);
    if (err_unexpected_toggle == toggle_before) fail("a second pending grant was not flagged");
    link_clocks(460);
    begin
      int sops = 0;
      foreach (sent[0][index]) if (sent[0][index].k && sent[0][index].value == SOP) sops++;
      if (sops != 3) fail($sformatf("%0d packets sent for two granted windows, expected 3", sops));
    end

    // COMMAND FIRST, THEN FCRDY ON REQUEST
    $display("test: command and FCRDY");
    sent[0].delete();
    stage_window(1, 20, 21, 1'b0);
    cmd_queue.push_back({1'b0, 9'h000, 1'b1, SOP});
    for (int index = 0; index < 12; index++) cmd_queue.push_back({1'b0, 9'h000, 1'b0, 8'(index + 8'hA0)});
    cmd_queue.push_back({1'b1, 9'h000, 1'b1, EOP});
    link_clocks(40);
    rx_grant_req = 1'b1;
    link_clocks(10);
    begin
      int position = -1;
      foreach (sent[0][index]) begin
        if (position < 0 && sent[0][index].k && sent[0][index].value == SOP) position = index;
      end
      if (position < 0) begin
        fail("command not sent");
      end else begin
        for (int index = 0; index < 12; index++) begin
          if (sent[0][position + 1 + index].value != 8'(index + 8'hA0)) fail("command byte wrong");
        end
        if (!(sent[0][position + 13].k && sent[0][position + 13].value == EOP)) fail("command EOP missing");
        for (int index = 0; index < position; index++) begin
          if (sent[0][index].k && sent[0][index].value == FCREQ) fail("FCREQ sent ahead of a waiting command");
        end
      end
      position = -1;
      foreach (sent[0][index]) if (sent[0][index].k && sent[0][index].value == FCRDY) position = index;
      if (position < 0) fail("no FCRDY after rx_grant_req toggled");
    end
    card_send(2'b10, 1'b1, FCRDY);
    link_clocks(40);

    // RECEIVE DELIMITING
    $display("test: receive delimiting");
    rx_seen[1].delete();
    toggle_before = err_bad_symbol_toggle;
    card_send(2'b10, 1'b0, 8'h55);
    card_send(2'b10, 1'b1, SOP);
    for (int index = 0; index < 6; index++) card_send(2'b10, 1'b0, 8'(index * 3));
    card_queue[1].push_back('{1'b0, 8'h00, 1'b1, 10'h000});
    card_send(2'b10, 1'b0, 8'h77);
    card_send(2'b10, 1'b1, EOP);
    card_send(2'b10, 1'b1, IDL);
    link_clocks(30);
    begin
      logic [10:0] expected [$] = '{ {3'b011, SOP}, 11'h000, 11'h003, 11'h006, 11'h009, 11'h00C, 11'h00F,
                                     {3'b001, 8'h00}, 11'h077, {3'b001, EOP} };
      if (rx_seen[1].size() != expected.size()) begin
        fail($sformatf("received %0d entries, expected %0d", rx_seen[1].size(), expected.size()));
      end else begin
        foreach (expected[index]) begin
          if (rx_seen[1][index] != expected[index]) begin
            fail($sformatf("entry %0d is %h, expected %h", index, rx_seen[1][index], expected[index]));
          end
        end
      end
    end
    if (err_bad_symbol_toggle == toggle_before) fail("bad symbol not reported");

    // ABORT IN A WINDOW
    $display("test: abort");
    sent[0].delete();
    stage_window(2, 300, 33, 1'b0);
    wait_sent(0, 1'b1, FCREQ, 100, at);
    card_send(2'b10, 1'b1, FCRDY);
    link_clocks(60);
    tx_queue[0].delete();
    abort_req = 1'b1;
    link_clocks(60);
    if (!abort_ack) fail("abort_ack not raised");
    if (!tx_empty[0]) fail("TX FIFO not drained");
    begin
      int eops = 0;
      foreach (sent[0][index]) if (sent[0][index].k && sent[0][index].value == EOP) eops++;
      if (eops != 1) fail("the open packet was not closed with one EOP");
    end
    abort_req = 1'b0;
    link_clocks(3);
    if (abort_ack) fail("abort_ack not lowered");

    // A COMMAND DROPS THE PENDING GRANT
    // A grant held from before the command, and one that arrives while the
    // command is on the wire, must not start the next window.
    $display("test: command drops the pending grant");
    for (int arrival = 0; arrival < 2; arrival++) begin
      sent[0].delete();
      windows_before = tx_window_gray;
      if (arrival == 0) begin
        card_send(2'b10, 1'b1, FCRDY);
        link_clocks(10);
        queue_command(10);
      end else begin
        queue_command(12);
        wait_sent(0, 1'b1, SOP, 40, at);
        card_send(2'b10, 1'b1, FCRDY);
      end
      wait_sent(0, 1'b1, EOP, 60, at);
      stage_window(1, 20, 51 + arrival, 1'b0);
      wait_sent(0, 1'b1, FCREQ, 100, at);
      if (at < 0) fail($sformatf("no FCREQ for a window staged after a command (grant case %0d)", arrival));
      link_clocks(20);
      if (count_sent(0, SOP, 0) != 1 || tx_window_gray != windows_before) begin
        fail($sformatf("window started on a grant held over a command (grant case %0d)", arrival));
      end
      card_send(2'b10, 1'b1, FCRDY);
      link_clocks(60);
      if (count_sent(0, SOP, 0) != 2) fail($sformatf("window not sent on a fresh grant (grant case %0d)", arrival));
      if (tx_window_gray != gray_next(windows_before)) fail("window count did not advance by one");
    end

    // ABORT DROPS AN FCRDY NOT YET SENT
    // The FCRDY waits behind a long command, and the abort comes first.
    $display("test: abort drops an unsent FCRDY");
    sent[0].delete();
    queue_command(150);
    wait_sent(0, 1'b1, SOP, 40, at);
    rx_grant_req = !rx_grant_req;
    link_clocks(20);
    cmd_queue.delete();
    abort_req = 1'b1;
    link_clocks(40);
    if (!abort_ack) fail("abort_ack not raised with a command in the FIFO");
    abort_req = 1'b0;
    link_clocks(60);
    if (count_sent(0, FCRDY, 0) != 0) fail("FCRDY requested before the abort was sent after it");
    if (count_sent(0, EOP, 0) != 1) fail("the command in progress was not closed with one EOP");

    // HALF DUPLEX
    $display("test: half duplex");
    full_duplex = 1'b0;
    link_clocks(4);
    if (lane_dir != 2'b11 || !host_owns) fail("host does not own the lanes in half duplex");
    sent[0].delete();
    sent[1].delete();
    rx_seen[0].delete();
    rx_seen[1].delete();
    cmd_queue.push_back({1'b0, 1'b1, SOP, 1'b1, SOP});
    for (int index = 0; index < 6; index++) cmd_queue.push_back({1'b0, 1'b0, 8'(2 * index + 1), 1'b0, 8'(2 * index)});
    cmd_queue.push_back({1'b1, 1'b1, EOP, 1'b1, EOP});
    wait_sent(0, 1'b1, DIRSW, 60, at);
    if (at < 0) begin
      fail("no DIRSW after the command");
    end else begin
      if (sent[1][sent[1].size() - 1].value != DIRSW) fail("DIRSW not on both lanes");
      link_clocks(1);
      @(negedge link_clk);
      if (lane_dir != 2'b00) fail("lanes not released in the clock after DIRSW");
      take_window(0, 0, items);
      take_window(1, 0, lane1_items);
      for (int index = 0; index < 6; index++) begin
        if (items[index + 1].value != 8'(2 * index) || lane1_items[index + 1].value != 8'(2 * index + 1)) begin
          fail("command not striped over the lanes");
        end
      end
    end
    // The card answers with a packet, grants a window and turns the lanes around
    stage_window(1, 20, 41, 1'b1);
    card_send(2'b11, 1'b1, SOP);
    for (int index = 0; index < 12; index++) card_send(2'(1 << (index % 2)), 1'b0, 8'(8'h30 + index));
    card_send(2'b11, 1'b1, EOP);
    card_send(2'b11, 1'b1, FCRDY);
    card_send(2'b11, 1'b1, DIRSW);
    takeback = -1;
    for (int index = 0; index < 40 && takeback < 0; index++) begin
      @(negedge link_clk);
      if (lane_dir == 2'b11) takeback = cycle;
    end
    if (takeback < 0) fail("host did not take the lanes back");
    link_clocks(10);
    if (rx_seen[0].size() != 8 || rx_seen[1].size() != 8) begin
      fail($sformatf("half duplex receive: %0d and %0d entries", rx_seen[0].size(), rx_seen[1].size()));
    end else begin
      for (int index = 0; index < 6; index++) begin
        if (rx_seen[0][index + 1] != 11'(8'h30 + 2 * index) || rx_seen[1][index + 1] != 11'(8'h31 + 2 * index)) begin
          fail("received bytes not on their lanes");
        end
      end
    end
    link_clocks(40);
    take_window(0, takeback, items);
    begin
      seen_t lane1 [$];
      take_window(1, takeback, lane1);
      if (items.size() < 12 || lane1.size() < 12) begin
        fail("no window sent after taking the lanes back");
      end else begin
        if (items[0].cycle != lane1[0].cycle) fail("SOP not on both lanes in one clock");
        for (int index = 0; index < 10; index++) begin
          if (items[index + 1].value != 8'(41 + 2 * index * 11) || lane1[index + 1].value != 8'(41 + (2 * index + 1) * 11)) begin
            fail("window bytes not striped");
          end
        end
      end
    end
    if (sent[0][sent[0].size() - 1].value != DIRSW) fail("lanes not handed back after the window");

    // FCREQ IN EVERY TURN
    // The card hands the lanes back twice without a grant, then grants.
    $display("test: FCREQ in every turn");
    stage_window(1, 20, 71, 1'b1);
    link_clocks(20);
    for (int turn = 0; turn < 3; turn++) begin
      if (turn == 2) card_send(2'b11, 1'b1, FCRDY);
      card_send(2'b11, 1'b1, DIRSW);
      wait_takeback(turn_start);
      if (turn_start < 0) begin
        fail($sformatf("host did not take the lanes back in turn %0d", turn));
        break;
      end
      wait_sent_from(0, DIRSW, turn_start, 60, at);
      if (turn < 2 && count_sent(0, FCREQ, turn_start) != 1) begin
        fail($sformatf("%0d FCREQ in turn %0d of a window without a grant, expected 1",
                       count_sent(0, FCREQ, turn_start), turn));
      end
      if (at < 0) begin
        fail($sformatf("host kept the lanes in turn %0d", turn));
        break;
      end
      if (turn < 2 && count_sent(0, SOP, turn_start) != 0) fail("window sent without a grant");
      if (turn == 2 && count_sent(0, SOP, turn_start) != 1) fail("window not sent in the granted turn");
      link_clocks(2);
    end

    $display("vectors of the standard checked: %0d", vectors_checked);
    if (errors == 0) begin
      $display("PASS tb_link_phy");
    end else begin
      $display("FAIL tb_link_phy: %0d errors", errors);
    end
    $finish;
  end

endmodule

