`timescale 1ns/1ps

package bergamot_sdhc_tb_pkg;

  // CONTROL SYMBOLS
  localparam byte unsigned K_IDL   = 8'hBC;  // K28.5
  localparam byte unsigned K_SOP   = 8'hFB;  // K27.7
  localparam byte unsigned K_EOP   = 8'hFD;  // K29.7
  localparam byte unsigned K_FCREQ = 8'h3C;  // K28.1
  localparam byte unsigned K_FCRDY = 8'h7C;  // K28.3
  localparam byte unsigned K_DIRSW = 8'hDC;  // K28.6

  // PACKET TYPES
  localparam byte unsigned PKT_CMD  = 8'h01;
  localparam byte unsigned PKT_RES  = 8'h02;
  localparam byte unsigned PKT_DATA = 8'h03;

  localparam int BLOCK_BYTES = 512;
  localparam int WINDOW_BLOCKS = 16;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CAPS        = 12'h004;
  localparam logic [11:0] REG_IRQ         = 12'h008;
  localparam logic [11:0] REG_CTRL        = 12'h00;
  localparam logic [11:0] REG_STATUS      = 12'h04;
  localparam logic [11:0] REG_INT_STATUS  = 12'h08;
  localparam logic [11:0] REG_INT_ENABLE  = 12'h0C;
  localparam logic [11:0] REG_ERR_STATUS  = 12'h10;
  localparam logic [11:0] REG_DESC_LO     = 12'h14;
  localparam logic [11:0] REG_DESC_HI     = 12'h18;
  localparam logic [11:0] REG_START       = 12'h1C;
  localparam logic [11:0] REG_CMD_ARG     = 12'h20;
  localparam logic [11:0] REG_CMD         = 12'h24;
  localparam logic [11:0] REG_RESP_STATUS = 12'h28;
  localparam logic [11:0] REG_RESP_INDEX  = 12'h2C;
  localparam logic [11:0] REG_XFER_BLOCKS = 12'h30;

  localparam logic [31:0] ID_VALUE = 32'h5D4C0001;

  localparam int CTRL_ENABLE      = 0;
  localparam int CTRL_RATE_FULL   = 1;
  localparam int CTRL_FULL_DUPLEX = 2;
  localparam int CTRL_ABORT       = 3;

  localparam int ST_LINK_READY = 0;
  localparam int ST_BUSY       = 1;
  localparam int ST_RATE_FULL  = 2;
  localparam int ST_HOST_OWNS  = 3;
  localparam int ST_ABORTING   = 4;
  localparam int ST_CMD_OPEN   = 5;

  localparam int INT_XFER_DONE  = 0;
  localparam int INT_CMD_DONE   = 1;
  localparam int INT_ERROR      = 2;
  localparam int INT_ABORTED    = 3;
  localparam int INT_LINK_RESET = 4;

  localparam int ERR_CRC16       = 0;
  localparam int ERR_CRC7        = 1;
  localparam int ERR_BAD_SYMBOL  = 2;
  localparam int ERR_UNEXPECTED  = 3;
  localparam int ERR_AXI_RESP    = 4;
  localparam int ERR_DESC        = 5;
  localparam int ERR_RX_OVERFLOW = 6;
  localparam int ERR_TIMEOUT     = 7;

  localparam int RESPONSE_TIMEOUT_CLOCKS = 65536;
  localparam int TIMEOUT_TAKE_CLOCKS = 64;      // CMD write to the core side's timer start, and the interrupt

  localparam logic [1:0] RSP_OKAY   = 2'b00;
  localparam logic [1:0] RSP_SLVERR = 2'b10;
  localparam logic [1:0] RSP_DECERR = 2'b11;

  // DESCRIPTOR FIELDS
  localparam logic [2:0] ACT_CMD        = 3'b001;
  localparam logic [2:0] ACT_TRAN       = 3'b010;
  localparam logic [2:0] ACT_INTEGRATED = 3'b111;

  function automatic logic [11:0] slot_reg(int slot, logic [11:0] offset);
    return 12'h100 + 12'(slot) * 12'h100 + offset;
  endfunction

  // ERROR COUNTING
  int error_count = 0;
  int error_limit = 30;
  bit quiet = 0;

  function automatic void tb_error(string text);
    error_count++;
    $display("[%0t] ERROR %s", $time, text);
  endfunction

  function automatic void tb_note(string text);
    if (!quiet)
      $display("[%0t] %s", $time, text);
  endfunction

  // RANDOM SOURCE
  // Own generator so that every simulator gives the same sequence for a seed.
  class tb_random;
    int unsigned state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E3779B9;
      if (state == 0)
        state = 32'h1234567;
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % int'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  // CRC
  function automatic logic [6:0] crc7(byte unsigned data[]);
    logic [6:0] crc = 7'd0;
    foreach (data[i]) begin
      for (int b = 7; b >= 0; b--) begin
        logic feedback = data[i][b] ^ crc[6];
        crc = {crc[5:0], 1'b0};
        if (feedback)
          crc = crc ^ 7'h09;
      end
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_update(logic [15:0] crc, byte unsigned value);
    for (int b = 7; b >= 0; b--) begin
      logic feedback = value[b] ^ crc[15];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16(byte unsigned data[]);
    logic [15:0] crc = 16'd0;
    foreach (data[i])
      crc = crc16_update(crc, data[i]);
    return crc;
  endfunction

  function automatic logic [15:0] crc16_queue(ref byte unsigned data[$], input int count);
    logic [15:0] crc = 16'd0;
    for (int i = 0; i < count; i++)
      crc = crc16_update(crc, data[i]);
    return crc;
  endfunction

  // 8B/10B CODE
  // Tables hold abcdei and fghj for the current running disparity being negative.
  function automatic logic [5:0] code6_negative(int x);
    case (x)
      0: return 6'b100111;   1: return 6'b011101;   2: return 6'b101101;   3: return 6'b110001;
      4: return 6'b110101;   5: return 6'b101001;   6: return 6'b011001;   7: return 6'b111000;
      8: return 6'b111001;   9: return 6'b100101;  10: return 6'b010101;  11: return 6'b110100;
     12: return 6'b001101;  13: return 6'b101100;  14: return 6'b011100;  15: return 6'b010111;
     16: return 6'b011011;  17: return 6'b100011;  18: return 6'b010011;  19: return 6'b110010;
     20: return 6'b001011;  21: return 6'b101010;  22: return 6'b011010;  23: return 6'b111010;
     24: return 6'b110011;  25: return 6'b100110;  26: return 6'b010110;  27: return 6'b110110;
     28: return 6'b001110;  29: return 6'b101110;  30: return 6'b011110;  31: return 6'b101011;
      default: return 6'b000000;
    endcase
  endfunction

  function automatic int ones(logic [9:0] value, int width);
    int count = 0;
    for (int i = 0; i < width; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // Returns {j,h,g,f,i,e,d,c,b,a}; positive is updated to the disparity after the symbol.
  function automatic logic [9:0] encode_8b10b(byte unsigned value, bit k, inout bit positive);
    int x = value[4:0];
    int y = value[7:5];
    logic [5:0] six;
    logic [3:0] four;
    bit alternate;

    // 5b/6b
    if (k && x == 28)
      six = 6'b001111;
    else
      six = code6_negative(x);
    if (positive) begin
      if (ones({4'b0, six}, 6) != 3 || six == 6'b111000)
        six = ~six;
    end
    if (ones({4'b0, six}, 6) != 3)
      positive = !positive;

    // 3b/4b
    if (k) begin
      case (y)
        0: four = 4'b1011;
        1: four = 4'b0110;
        2: four = 4'b1010;
        3: four = 4'b1100;
        4: four = 4'b1101;
        5: four = 4'b0101;
        6: four = 4'b1001;
        default: four = 4'b0111;
      endcase
      if (positive)
        four = ~four;
    end else begin
      alternate = (!positive && (x == 17 || x == 18 || x == 20)) || (positive && (x == 11 || x == 13 || x == 14));
      case (y)
        0: four = 4'b1011;
        1: four = 4'b1001;
        2: four = 4'b0101;
        3: four = 4'b1100;
        4: four = 4'b1101;
        5: four = 4'b1010;
        6: four = 4'b0110;
        default: four = alternate ? 4'b0111 : 4'b1110;
      endcase
      if (positive && (y == 0 || y == 3 || y == 4 || y == 7))
        four = ~four;
    end
    if (ones({6'b0, four}, 4) != 2)
      positive = !positive;

    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
  endfunction

  // Decode table: per code, whether it is legal at each disparity, its value and the disparity after it.
  typedef struct packed {
    logic       valid_negative;
    logic       valid_positive;
    logic       k;
    logic [7:0] value;
    logic       after_negative;  // disparity after the symbol when received at negative
    logic       after_positive;
  } decode_entry_t;

  decode_entry_t decode_table [1024];
  bit decode_ready = 0;

  function automatic bit is_control(byte unsigned value);
    return value == 8'h1C || value == 8'h3C || value == 8'h5C || value == 8'h7C || value == 8'h9C ||
           value == 8'hBC || value == 8'hDC || value == 8'hFC || value == 8'hF7 || value == 8'hFB ||
           value == 8'hFD || value == 8'hFE;
  endfunction

  function automatic void build_decode_table();
    for (int i = 0; i < 1024; i++)
      decode_table[i] = '0;
    for (int k = 0; k < 2; k++) begin
      for (int v = 0; v < 256; v++) begin
        bit positive;
        logic [9:0] code;
        if (k == 1 && !is_control(byte'(v)))
          continue;
        positive = 0;
        code = encode_8b10b(byte'(v), k[0], positive);
        if ((decode_table[code].valid_negative || decode_table[code].valid_positive) &&
            (decode_table[code].value != v[7:0] || decode_table[code].k != k[0]))
          tb_error($sformatf("model: 8b/10b code %03x has two meanings", code));
        decode_table[code].valid_negative = 1;
        decode_table[code].k = k[0];
        decode_table[code].value = v[7:0];
        decode_table[code].after_negative = positive;
        positive = 1;
        code = encode_8b10b(byte'(v), k[0], positive);
        if ((decode_table[code].valid_negative || decode_table[code].valid_positive) &&
            (decode_table[code].value != v[7:0] || decode_table[code].k != k[0]))
          tb_error($sformatf("model: 8b/10b code %03x has two meanings", code));
        decode_table[code].valid_positive = 1;
        decode_table[code].k = k[0];
        decode_table[code].value = v[7:0];
        decode_table[code].after_positive = positive;
      end
    end
    decode_ready = 1;
  endfunction

  // 0: fine, 1: not a code, 2: wrong disparity
  function automatic int decode_8b10b(logic [9:0] code, inout bit positive, output bit k, output byte unsigned value);
    decode_entry_t entry;
    if (!decode_ready)
      build_decode_table();
    if ($isunknown(code)) begin
      k = 0;
      value = 0;
      return 1;
    end
    entry = decode_table[code];
    k = entry.k;
    value = entry.value;
    if (!entry.valid_negative && !entry.valid_positive)
      return 1;
    if (positive ? entry.valid_positive : entry.valid_negative) begin
      positive = positive ? entry.after_positive : entry.after_negative;
      return 0;
    end
    positive = positive ? entry.after_negative : entry.after_positive;
    return 2;
  endfunction

  // Disparity is taken from the code itself, for lanes that start or restart mid-stream.
  function automatic bit acquire_8b10b(logic [9:0] code, inout bit positive, output bit k, output byte unsigned value);
    decode_entry_t entry;
    if (!decode_ready)
      build_decode_table();
    if ($isunknown(code))
      return 0;
    entry = decode_table[code];
    k = entry.k;
    value = entry.value;
    if (entry.valid_negative) begin
      positive = entry.after_negative;
      return 1;
    end
    if (entry.valid_positive) begin
      positive = entry.after_positive;
      return 1;
    end
    return 0;
  endfunction

  function automatic string symbol_name(bit k, byte unsigned value);
    if (!k)
      return $sformatf("D%02x", value);
    case (value)
      K_IDL:   return "IDL";
      K_SOP:   return "SOP";
      K_EOP:   return "EOP";
      K_FCREQ: return "FCREQ";
      K_FCRDY: return "FCRDY";
      K_DIRSW: return "DIRSW";
      default: return $sformatf("K%02x", value);
    endcase
  endfunction

  // PACKETS
  function automatic void command_token(logic [5:0] index, logic [31:0] argument, ref byte unsigned token[$]);
    byte unsigned first5[];
    token = {};
    token.push_back({2'b01, index});
    token.push_back(argument[31:24]);
    token.push_back(argument[23:16]);
    token.push_back(argument[15:8]);
    token.push_back(argument[7:0]);
    first5 = new[5];
    foreach (first5[i])
      first5[i] = token[i];
    token.push_back({crc7(first5), 1'b1});
  endfunction

  function automatic void response_token(logic [5:0] index, logic [31:0] status, ref byte unsigned token[$]);
    byte unsigned first5[];
    token = {};
    token.push_back({2'b00, index});
    token.push_back(status[31:24]);
    token.push_back(status[23:16]);
    token.push_back(status[15:8]);
    token.push_back(status[7:0]);
    first5 = new[5];
    foreach (first5[i])
      first5[i] = token[i];
    token.push_back({crc7(first5), 1'b1});
  endfunction

  // Header and payload in, CRC appended
  function automatic void append_crc(ref byte unsigned packet[$]);
    logic [15:0] crc = 16'd0;
    foreach (packet[i])
      crc = crc16_update(crc, packet[i]);
    packet.push_back(crc[15:8]);
    packet.push_back(crc[7:0]);
  endfunction

  // Expected response status for a command, so that the card and the bench agree
  function automatic logic [31:0] card_status(logic [5:0] index, logic [31:0] argument);
    return {argument[15:0] ^ 16'hA5C3, 2'b10, index, 8'h09};
  endfunction

  // Fill pattern of memory words never written
  function automatic byte unsigned background_byte(logic [63:0] address);
    logic [31:0] mix = address[31:0] ^ {address[63:32]} ^ 32'h6A09E667;
    mix = mix * 32'h2545F491;
    return mix[31:24] ^ mix[15:8];
  endfunction

  // TRANSFERS
  // One command descriptor set: a command and, with blocks, its data segments
  class transfer;
    int           slot;
    bit           write;
    int           blocks;
    logic [5:0]   index;
    logic [31:0]  argument;
    bit           response = 1;
    logic [63:0]  addresses [$];
    int           lengths [$];
    byte unsigned data [$];
    logic [63:0]  set_address;

    function bit data_follows();
      return blocks != 0;
    endfunction

    function logic [7:0] flags();
      return {6'b0, write && blocks != 0, blocks != 0};
    endfunction
  endclass

  // MODEL SELF TEST
  function automatic void self_test();
    byte unsigned digits[] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};
    byte unsigned token[] = '{8'h40, 8'h00, 8'h00, 8'h00, 8'h00};
    bit positive;
    logic [9:0] code;

    if (crc16(digits) != 16'h31C3)
      tb_error($sformatf("model: CRC-16 of 123456789 is %04x, not 31C3", crc16(digits)));
    if (crc7(token) != 7'h4A)
      tb_error($sformatf("model: CRC7 of CMD0 is %02x, not 4A", crc7(token)));
    positive = 0;
    code = encode_8b10b(K_IDL, 1, positive);
    if (code != 10'h17C || !positive)
      tb_error($sformatf("model: K28.5 at RD- is %03x", code));
    code = encode_8b10b(K_IDL, 1, positive);
    if (code != 10'h283 || positive)
      tb_error($sformatf("model: K28.5 at RD+ is %03x", code));
    positive = 0;
    code = encode_8b10b(8'hB5, 0, positive);
    if (code != 10'h155 || positive)
      tb_error($sformatf("model: D21.5 is %03x", code));
    build_decode_table();
    for (int k = 0; k < 2; k++) begin
      for (int v = 0; v < 256; v++) begin
        bit k_out;
        byte unsigned value_out;
        bit tx_positive;
        bit rx_positive;
        if (k == 1 && !is_control(byte'(v)))
          continue;
        for (int start = 0; start < 2; start++) begin
          tx_positive = start[0];
          rx_positive = start[0];
          code = encode_8b10b(byte'(v), k[0], tx_positive);
          if (decode_8b10b(code, rx_positive, k_out, value_out) != 0 || k_out != k[0] ||
              value_out != byte'(v) || rx_positive != tx_positive || ones(code, 10) < 4 || ones(code, 10) > 6)
            tb_error($sformatf("model: 8b/10b round trip of %0d.%02x fails", k, v));
        end
      end
    end
  endfunction

endpackage
