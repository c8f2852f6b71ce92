module sdhc_card_model #(
  parameter int SEED = 0
) (
  input  logic       clk,
  input  logic       enable,
  input  logic [1:0] lane_dir,
  input  logic [9:0] host_sym,
  output logic [9:0] card_sym
);

  int          errors = 0;
  int          checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL card %0d %s: seen 0x%08h, expected 0x%08h at %0t", SEED, what, seen, expected, $time);
    end
  endtask

  // 8B/10B CODE
  // Symbols are {j,h,g,f,i,e,d,c,b,a}; the tables below are written abcdei and fghj.
  localparam logic [5:0] CODE6 [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011};
  localparam logic [3:0] CODE4 [8] = '{4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110};

  localparam logic [7:0] K_IDL = 8'hBC;
  localparam logic [7:0] K_SOP = 8'hFB;
  localparam logic [7:0] K_EOP = 8'hFD;
  localparam logic [7:0] K_FCREQ = 8'h3C;
  localparam logic [7:0] K_FCRDY = 8'h7C;

  function automatic logic [9:0] pack(input logic [5:0] c6, input logic [3:0] c4);
    return {c4[0], c4[1], c4[2], c4[3], c6[0], c6[1], c6[2], c6[3], c6[4], c6[5]};
  endfunction

  function automatic logic [9:0] k_code(input logic [7:0] value);
    case (value)
      8'hBC: return pack(6'b001111, 4'b1010);
      8'h3C: return pack(6'b001111, 4'b1001);
      8'h7C: return pack(6'b001111, 4'b0011);
      8'hDC: return pack(6'b001111, 4'b0110);
      8'hFB: return pack(6'b110110, 4'b1000);
      8'hFD: return pack(6'b101110, 4'b1000);
      default: return 10'h000;
    endcase
  endfunction

  // Returns {disparity after, code}, with 1 for RD+. An unbalanced code flips the disparity.
  function automatic logic [10:0] encode(input logic [7:0] value, input bit k, input bit rd);
    logic [9:0] code;
    logic [5:0] c6;
    logic [3:0] c4;
    bit         rd6;
    int         x;
    int         y;
    if (k) begin
      code = k_code(value);
      if (rd) code = ~code;
    end else begin
      x = int'(value[4:0]);
      y = int'(value[7:5]);
      c6 = CODE6[x];
      if (rd && ($countones(c6) != 3 || x == 7)) c6 = ~c6;
      rd6 = ($countones(c6) != 3) ? !rd : rd;
      if (y == 7 && ((!rd6 && (x == 17 || x == 18 || x == 20)) || (rd6 && (x == 11 || x == 13 || x == 14)))) begin
        c4 = 4'b0111;
      end else begin
        c4 = CODE4[y];
      end
      if (rd6 && ($countones(c4) != 2 || y == 3)) c4 = ~c4;
      code = pack(c6, c4);
    end
    return {rd ^ ($countones(code) != 5), code};
  endfunction

  int decode_table [int];

  initial begin
    logic [10:0] code;
    logic [7:0]  ks [6];
    ks = '{8'hBC, 8'h3C, 8'h7C, 8'hDC, 8'hFB, 8'hFD};
    for (int start = 0; start < 2; start++) begin
      for (int value = 0; value < 256; value++) begin
        code = encode(8'(value), 1'b0, start[0]);
        decode_table[int'(code[9:0])] = value;
      end
      foreach (ks[i]) begin
        code = encode(ks[i], 1'b1, start[0]);
        decode_table[int'(code[9:0])] = 256 + int'(ks[i]);
      end
    end
  end

  // CRCS
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] c;
    c = crc ^ {value, 8'h00};
    for (int i = 0; i < 8; i++) begin
      c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    end
    return c;
  endfunction

  function automatic logic [6:0] crc7(input logic [7:0] bytes [5]);
    logic [6:0] c;
    bit         feedback;
    c = '0;
    for (int i = 0; i < 5; i++) begin
      for (int b = 7; b >= 0; b--) begin
        feedback = bytes[i][b] ^ c[6];
        c = {c[5:0], 1'b0};
        if (feedback) c = c ^ 7'h09;
      end
    end
    return c;
  endfunction

  // CARD STATE
  typedef struct {
    bit         k;
    logic [7:0] value;
  } symbol_t;

  symbol_t     card_tx [$];
  bit          card_rd = 1'b0;
  logic [7:0]  packet [$];
  bit          in_packet = 1'b0;
  bit          in_window = 1'b0;
  int          window_gaps = 0;
  int          packets_in_window = 0;

  int          xfer_blocks_left = 0;
  bit          xfer_write = 1'b0;
  int          next_block = 0;
  logic [7:0]  received [$];            // payload of the data packets, in order
  logic [31:0] card_status = 32'h0000_0900;
  int          cmd_count = 0;
  int          data_packets = 0;
  int          fcrdy_seen = 0;
  logic [5:0]  expect_index;
  logic [31:0] expect_arg;
  logic [7:0]  expect_flags;
  int          expect_blocks;

  function automatic logic [7:0] read_byte(input int block, input int offset);
    return 8'(block * 37 + offset * 5 + SEED);
  endfunction

  task automatic queue_packet(input logic [7:0] bytes [$]);
    logic [15:0] crc;
    crc = '0;
    card_tx.push_back('{1'b1, K_SOP});
    foreach (bytes[i]) begin
      card_tx.push_back('{1'b0, bytes[i]});
      crc = crc16_byte(crc, bytes[i]);
    end
    card_tx.push_back('{1'b0, crc[15:8]});
    card_tx.push_back('{1'b0, crc[7:0]});
    card_tx.push_back('{1'b1, K_EOP});
  endtask

  task automatic queue_response(input logic [5:0] index);
    logic [7:0] bytes [$];
    logic [7:0] token [5];
    token = '{{2'b00, index}, card_status[31:24], card_status[23:16], card_status[15:8], card_status[7:0]};
    bytes = '{8'h02, 8'h00, 8'h00, 8'h00};
    foreach (token[i]) bytes.push_back(token[i]);
    bytes.push_back({crc7(token), 1'b1});
    queue_packet(bytes);
  endtask

  task automatic queue_read_window();
    int count;
    logic [7:0] bytes [$];
    count = (xfer_blocks_left < 16) ? xfer_blocks_left : 16;
    for (int b = 0; b < count; b++) begin
      bytes = '{8'h03, 8'(b == count - 1), 8'(next_block >> 8), 8'(next_block)};
      for (int i = 0; i < 512; i++) bytes.push_back(read_byte(next_block, i));
      queue_packet(bytes);
      next_block++;
    end
    xfer_blocks_left -= count;
  endtask

  task automatic take_packet();
    logic [15:0] crc;
    int          length;
    length = packet.size();
    crc = '0;
    for (int i = 0; i < length - 2; i++) crc = crc16_byte(crc, packet[i]);
    check("card packet CRC-16", 32'(crc), 32'({packet[length - 2], packet[length - 1]}));
    if (packet[0] == 8'h01) begin
      logic [7:0] token [5];
      int         blocks;
      cmd_count++;
      check("card command length", 32'(length), 32'd12);
      for (int i = 0; i < 5; i++) token[i] = packet[4 + i];
      check("card command CRC7", 32'(packet[9]), 32'({crc7(token), 1'b1}));
      blocks = int'({packet[2], packet[3]});
      check("card command index", 32'(token[0]), 32'({2'b01, expect_index}));
      check("card command argument", {token[1], token[2], token[3], token[4]}, expect_arg);
      check("card command flags", 32'(packet[1]), 32'(expect_flags));
      check("card command blocks", 32'(blocks), 32'(expect_blocks));
      if (packet[1][0]) begin
        xfer_blocks_left = blocks;
        xfer_write = packet[1][1];
        next_block = 0;
      end
      queue_response(token[0][5:0]);
      if (packet[1][0] && packet[1][1]) begin
        card_tx.push_back('{1'b1, K_FCRDY});
      end
    end else if (packet[0] == 8'h03) begin
      int block;
      data_packets++;
      block = int'({packet[2], packet[3]});
      check("card data length", 32'(length), 32'd518);
      check("card block number", 32'(block), 32'(next_block));
      for (int i = 0; i < 512; i++) received.push_back(packet[4 + i]);
      next_block++;
      xfer_blocks_left--;
      check("card last in window", 32'(packet[1][0]), 32'(next_block % 16 == 0 || xfer_blocks_left == 0));
      if (packet[1][0] && xfer_blocks_left > 0) begin
        card_tx.push_back('{1'b1, K_FCRDY});
      end
    end else begin
      errors++;
      $display("FAIL card %0d got packet type %02h", SEED, packet[0]);
    end
  endtask

  // LINK
  // The card samples the host lane and drives its own lane on the falling word clock edge.
  always @(negedge clk) begin
    int decoded;
    if (!enable) begin
      card_tx.delete();
      packet.delete();
      in_packet = 1'b0;
      in_window = 1'b0;
      packets_in_window = 0;
      xfer_blocks_left = 0;
      received.delete();
    end else if (lane_dir == 2'b01) begin
      if (!decode_table.exists(int'(host_sym))) begin
        errors++;
        $display("FAIL card %0d: bad symbol %03h at %0t", SEED, host_sym, $time);
      end else begin
        decoded = decode_table[int'(host_sym)];
        if (decoded == 256 + int'(K_SOP)) begin
          packet.delete();
          in_packet = 1'b1;
          in_window = in_window | (xfer_write && xfer_blocks_left > 0);
        end else if (decoded == 256 + int'(K_EOP)) begin
          in_packet = 1'b0;
          if (packet.size() > 0 && packet[0] == 8'h03) begin
            packets_in_window++;
            if (packet[1][0]) begin
              in_window = 1'b0;
              packets_in_window = 0;
            end
          end
          take_packet();
        end else if (decoded < 256) begin
          if (in_packet) packet.push_back(8'(decoded));
        end else if (decoded == 256 + int'(K_FCRDY)) begin
          fcrdy_seen++;
          if (!xfer_write && xfer_blocks_left > 0) queue_read_window();
        end else if (in_window && !in_packet) begin
          window_gaps++;
        end
      end
    end
  end

  always @(negedge clk) begin
    symbol_t     s;
    logic [10:0] code;
    if (card_tx.size() > 0) begin
      s = card_tx.pop_front();
    end else begin
      s = '{1'b1, K_IDL};
    end
    code = encode(s.value, s.k, card_rd);
    card_rd = code[10];
    card_sym <= code[9:0];
  end

endmodule
