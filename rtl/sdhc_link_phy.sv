// Link-domain side of a slot: 8b/10b lanes, receive delimiting, flow control and the transmit framer.
module sdhc_link_phy (
  input  logic        clk,
  input  logic        rst,
  input  logic        full_duplex,
  input  logic        rx_grant_req,
  input  logic        abort_req,
  output logic        abort_ack,
  output logic [3:0]  tx_window_gray,
  output logic        host_owns,
  output logic        err_bad_symbol_toggle,
  output logic        err_unexpected_toggle,
  output logic        err_rx_overflow_toggle,
  input  logic        rate_full_sync,
  output logic [1:0]  tx_rd_en,
  input  logic [10:0] tx_rd_data0,
  input  logic [10:0] tx_rd_data1,
  input  logic [1:0]  tx_empty,
  output logic        cmd_rd_en,
  input  logic [18:0] cmd_rd_data,
  input  logic        cmd_empty,
  output logic [1:0]  rx_wr_en,
  output logic [10:0] rx_wr_data0,
  output logic [10:0] rx_wr_data1,
  input  logic [1:0]  rx_full,
  input  logic [9:0]  rx_sym0,
  input  logic [9:0]  rx_sym1,
  output logic [9:0]  tx_sym0,
  output logic [9:0]  tx_sym1,
  output logic [1:0]  lane_dir,
  output logic        rate_full
);

  // CONTROL SYMBOLS
  localparam logic [7:0] SYMBOL_IDL   = 8'hBC;   // K28.5
  localparam logic [7:0] SYMBOL_SOP   = 8'hFB;   // K27.7
  localparam logic [7:0] SYMBOL_EOP   = 8'hFD;   // K29.7
  localparam logic [7:0] SYMBOL_FCREQ = 8'h3C;   // K28.1
  localparam logic [7:0] SYMBOL_FCRDY = 8'h7C;   // K28.3
  localparam logic [7:0] SYMBOL_DIRSW = 8'hDC;   // K28.6

  localparam logic [9:0] CODE_IDL_MINUS = 10'h17C;
  localparam logic [9:0] CODE_IDL_PLUS  = 10'h283;

  typedef enum logic [1:0] {
    FRAMER_IDLE,
    FRAMER_COMMAND,
    FRAMER_WINDOW
  } framer_state_t;

  // 8B/10B HELPERS
  // Tables are written in the standard's abcdei and fghj order, with bit a
  // leftmost. On the pins bit a is bit 0, so sub-blocks are reversed.
  function automatic logic [5:0] reverse6(input logic [5:0] value);
    reverse6 = {value[0], value[1], value[2], value[3], value[4], value[5]};
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] value);
    reverse4 = {value[0], value[1], value[2], value[3]};
  endfunction

  function automatic logic [2:0] ones6(input logic [5:0] value);
    ones6 = {2'b00, value[0]} + {2'b00, value[1]} + {2'b00, value[2]}
          + {2'b00, value[3]} + {2'b00, value[4]} + {2'b00, value[5]};
  endfunction

  function automatic logic [2:0] ones4(input logic [3:0] value);
    ones4 = {2'b00, value[0]} + {2'b00, value[1]} + {2'b00, value[2]} + {2'b00, value[3]};
  endfunction

  // 5b/6b code of D.x at negative running disparity
  function automatic logic [5:0] six_minus(input logic [4:0] x);
    unique case (x)
      5'd0:    six_minus = 6'b100111;
      5'd1:    six_minus = 6'b011101;
      5'd2:    six_minus = 6'b101101;
      5'd3:    six_minus = 6'b110001;
      5'd4:    six_minus = 6'b110101;
      5'd5:    six_minus = 6'b101001;
      5'd6:    six_minus = 6'b011001;
      5'd7:    six_minus = 6'b111000;
      5'd8:    six_minus = 6'b111001;
      5'd9:    six_minus = 6'b100101;
      5'd10:   six_minus = 6'b010101;
      5'd11:   six_minus = 6'b110100;
      5'd12:   six_minus = 6'b001101;
      5'd13:   six_minus = 6'b101100;
      5'd14:   six_minus = 6'b011100;
      5'd15:   six_minus = 6'b010111;
      5'd16:   six_minus = 6'b011011;
      5'd17:   six_minus = 6'b100011;
      5'd18:   six_minus = 6'b010011;
      5'd19:   six_minus = 6'b110010;
      5'd20:   six_minus = 6'b001011;
      5'd21:   six_minus = 6'b101010;
      5'd22:   six_minus = 6'b011010;
      5'd23:   six_minus = 6'b111010;
      5'd24:   six_minus = 6'b110011;
      5'd25:   six_minus = 6'b100110;
      5'd26:   six_minus = 6'b010110;
      5'd27:   six_minus = 6'b110110;
      5'd28:   six_minus = 6'b001110;
      5'd29:   six_minus = 6'b101110;
      5'd30:   six_minus = 6'b011110;
      default: six_minus = 6'b101011;
    endcase
  endfunction

  // Encoded symbol with the running disparity after it: {rd, code}
  function automatic logic [10:0] encode_symbol(input logic [7:0] value, input logic k, input logic rd);
    logic [4:0] x;
    logic [2:0] y;
    logic       k28;
    logic [5:0] six;
    logic [3:0] four;
    logic       unbalanced6;
    logic       unbalanced4;
    logic       rd_middle;
    logic       alternate7;
    x           = value[4:0];
    y           = value[7:5];
    k28         = k & (x == 5'd28);
    six         = k28 ? 6'b001111 : six_minus(x);
    unbalanced6 = (ones6(six) != 3'd3);
    if (rd & (unbalanced6 | (x == 5'd7 & !k28))) begin
      six = ~six;
    end
    rd_middle  = rd ^ unbalanced6;
    alternate7 = k | (!rd_middle & (x == 5'd17 | x == 5'd18 | x == 5'd20))
               | (rd_middle & (x == 5'd11 | x == 5'd13 | x == 5'd14));
    if (k28) begin
      unique case (y)
        3'd0:    four = 4'b1011;
        3'd1:    four = 4'b0110;
        3'd2:    four = 4'b1010;
        3'd3:    four = 4'b1100;
        3'd4:    four = 4'b1101;
        3'd5:    four = 4'b0101;
        3'd6:    four = 4'b1001;
        default: four = 4'b0111;
      endcase
    end else begin
      unique case (y)
        3'd0:    four = 4'b1011;
        3'd1:    four = 4'b1001;
        3'd2:    four = 4'b0101;
        3'd3:    four = 4'b1100;
        3'd4:    four = 4'b1101;
        3'd5:    four = 4'b1010;
        3'd6:    four = 4'b0110;
        default: four = alternate7 ? 4'b0111 : 4'b1110;
      endcase
    end
    unbalanced4 = (ones4(four) != 3'd2);
    if (rd_middle & (k28 | unbalanced4 | (y == 3'd3))) begin
      four = ~four;
    end
    encode_symbol = {rd_middle ^ unbalanced4, reverse4(four), reverse6(six)};
  endfunction

  // Decoded symbol: {rd, disparity_ok, code_ok, k, value}
  function automatic logic [11:0] decode_symbol(input logic [9:0] code, input logic rd);
    logic [5:0] six;
    logic [3:0] four;
    logic [2:0] count6;
    logic [2:0] count4;
    logic [5:0] six_normal;
    logic [3:0] four_normal;
    logic [4:0] x;
    logic [2:0] y;
    logic       valid6;
    logic       valid4;
    logic       k28;
    logic       k;
    logic       alternate7;
    logic       disparity6_ok;
    logic       disparity4_ok;
    logic       rd_middle;
    logic       rd_end;
    six    = reverse6(code[5:0]);
    four   = reverse4(code[9:6]);
    count6 = ones6(six);
    count4 = ones4(four);

    // 6b sub-block
    if (count6 == 3'd2) begin
      six_normal = ~six;
    end else if (six == 6'b000111) begin
      six_normal = 6'b111000;
    end else begin
      six_normal = six;
    end
    valid6 = (count6 >= 3'd2) & (count6 <= 3'd4);
    k28    = (six_normal == 6'b001111);
    x      = 5'd0;
    if (k28) begin
      x = 5'd28;
    end else begin
      valid6 = 1'b0;
      for (int index = 0; index < 32; index++) begin
        if (six_minus(index[4:0]) == six_normal) begin
          x      = index[4:0];
          valid6 = (count6 >= 3'd2) & (count6 <= 3'd4);
        end
      end
    end
    disparity6_ok = !((count6 == 3'd4 | six == 6'b111000) & rd) & !((count6 == 3'd2 | six == 6'b000111) & !rd);
    if (count6 > 3'd3 | six == 6'b000111) begin
      rd_middle = 1'b1;
    end else if (count6 < 3'd3 | six == 6'b111000) begin
      rd_middle = 1'b0;
    end else begin
      rd_middle = rd;
    end

    // 4b sub-block
    y          = 3'd0;
    valid4     = 1'b1;
    alternate7 = 1'b0;
    if (k28) begin
      four_normal = rd_middle ? four : ~four;
      unique case (four_normal)
        4'b0100: y = 3'd0;
        4'b1001: y = 3'd1;
        4'b0101: y = 3'd2;
        4'b0011: y = 3'd3;
        4'b0010: y = 3'd4;
        4'b1010: y = 3'd5;
        4'b0110: y = 3'd6;
        4'b1000: y = 3'd7;
        default: valid4 = 1'b0;
      endcase
    end else begin
      four_normal = four;
      unique case (four)
        4'b1011, 4'b0100: y = 3'd0;
        4'b1001:          y = 3'd1;
        4'b0101:          y = 3'd2;
        4'b1100, 4'b0011: y = 3'd3;
        4'b1101, 4'b0010: y = 3'd4;
        4'b1010:          y = 3'd5;
        4'b0110:          y = 3'd6;
        4'b1110, 4'b0001: y = 3'd7;
        4'b0111, 4'b1000: begin
          y          = 3'd7;
          alternate7 = 1'b1;
        end
        default: valid4 = 1'b0;
      endcase
    end
    k = k28;
    if (!k28) begin
      if (x == 5'd23 | x == 5'd27 | x == 5'd29 | x == 5'd30) begin
        k = alternate7;
      end else if (x == 5'd17 | x == 5'd18 | x == 5'd20) begin
        valid4 = valid4 & !(four == 4'b1110 | four == 4'b1000);
      end else if (x == 5'd11 | x == 5'd13 | x == 5'd14) begin
        valid4 = valid4 & !(four == 4'b0111 | four == 4'b0001);
      end else begin
        valid4 = valid4 & !alternate7;
      end
    end
    disparity4_ok = !((count4 == 3'd3 | four_normal == 4'b1100) & rd_middle)
                  & !((count4 == 3'd1 | four_normal == 4'b0011) & !rd_middle);
    if (k28) begin
      disparity4_ok = 1'b1;
    end
    if (count4 > 3'd2 | four == 4'b0011) begin
      rd_end = 1'b1;
    end else if (count4 < 3'd2 | four == 4'b1100) begin
      rd_end = 1'b0;
    end else begin
      rd_end = rd_middle;
    end
    decode_symbol = {rd_end, disparity6_ok & disparity4_ok, valid6 & valid4, k, y, x};
  endfunction

  // STATE
  logic [1:0][9:0]  rx_in_code;
  logic [1:0]       rx_in_valid;
  logic [1:0]       rx_disparity;
  logic [1:0]       decode_valid;
  logic [1:0][7:0]  decode_value;
  logic [1:0]       decode_k;
  logic [1:0]       decode_code_ok;
  logic [1:0]       decode_disparity_ok;
  logic [1:0]       rx_in_packet;
  logic             detect_fcrdy;
  logic             detect_dirsw;
  logic [1:0]       lane_dir_previous;

  framer_state_t    framer_state;
  framer_state_t    framer_state_next;
  logic             owns;
  logic             sent_since_owned;
  logic             grant_pending;
  logic             fcreq_sent;
  logic             fcrdy_owed;
  logic             grant_req_seen;
  logic             tx_in_packet;
  logic [3:0]       window_count;
  logic [1:0]       tx_disparity;
  logic [1:0][9:0]  encode_code;
  logic [1:0]       encode_drive;

  // RX INPUT REGISTER
  // In half duplex the receiver listens only once the lanes have been
  // turned around for a full word clock, and drops everything behind a
  // DIRSW from the card, because the lanes are undriven around a turn.
  logic [1:0] rx_listen;
  logic       rx_flush;

  assign rx_flush = detect_dirsw & !full_duplex;

  always_comb begin
    if (full_duplex) begin
      rx_listen = 2'b10;
    end else if (!owns & lane_dir == 2'b00 & lane_dir_previous == 2'b00) begin
      rx_listen = 2'b11;
    end else begin
      rx_listen = 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    rx_in_code[0] <= rx_sym0;
    rx_in_code[1] <= rx_sym1;
    if (rst) begin
      rx_in_valid <= 2'b00;
    end else begin
      rx_in_valid <= rx_listen & {2{!rx_flush}};
    end
  end

  // RX DECODE REGISTER
  logic [1:0][11:0] rx_decoded;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      rx_decoded[lane] = decode_symbol(rx_in_code[lane], rx_disparity[lane]);
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      decode_value[lane]        <= rx_decoded[lane][7:0];
      decode_k[lane]            <= rx_decoded[lane][8];
      decode_code_ok[lane]      <= rx_decoded[lane][9];
      decode_disparity_ok[lane] <= rx_decoded[lane][10];
    end
    if (rst) begin
      rx_disparity <= 2'b00;
      decode_valid <= 2'b00;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        if (rx_in_valid[lane]) begin
          rx_disparity[lane] <= rx_decoded[lane][11];
        end
      end
      decode_valid <= rx_in_valid & {2{!rx_flush}};
    end
  end

  // RX DELIMITING AND FC DETECT REGISTER
  // Control symbols are recognized at either running disparity, so a lane
  // that was turned around resynchronizes on its first symbol. Data symbols
  // inside a packet must also have the right disparity.
  logic [1:0]       symbol_sop;
  logic [1:0]       symbol_eop;
  logic [1:0]       symbol_data;
  logic [1:0]       push_next;
  logic [1:0][10:0] push_entry;
  logic [1:0]       bad_next;
  logic             control_lane;
  logic             control_symbol;
  logic             fcrdy_next;
  logic             dirsw_next;

  assign control_lane = full_duplex;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      symbol_sop[lane]  = decode_code_ok[lane] & decode_k[lane] & (decode_value[lane] == SYMBOL_SOP);
      symbol_eop[lane]  = decode_code_ok[lane] & decode_k[lane] & (decode_value[lane] == SYMBOL_EOP);
      symbol_data[lane] = decode_code_ok[lane] & !decode_k[lane] & decode_disparity_ok[lane];
      push_next[lane]   = 1'b0;
      bad_next[lane]    = 1'b0;
      push_entry[lane]  = {3'b000, decode_value[lane]};
      if (decode_valid[lane]) begin
        if (!rx_in_packet[lane]) begin
          if (symbol_sop[lane]) begin
            push_next[lane]  = 1'b1;
            push_entry[lane] = {3'b011, SYMBOL_SOP};
          end
        end else if (symbol_eop[lane]) begin
          push_next[lane]  = 1'b1;
          push_entry[lane] = {3'b001, SYMBOL_EOP};
        end else if (symbol_data[lane]) begin
          push_next[lane]  = 1'b1;
        end else begin
          push_next[lane]  = 1'b1;
          push_entry[lane] = {3'b001, 8'h00};
          bad_next[lane]   = 1'b1;
        end
      end
    end
    control_symbol = decode_valid[control_lane] & !rx_in_packet[control_lane]
                   & decode_code_ok[control_lane] & decode_k[control_lane];
    fcrdy_next     = control_symbol & (decode_value[control_lane] == SYMBOL_FCRDY);
    dirsw_next     = control_symbol & (decode_value[control_lane] == SYMBOL_DIRSW) & !full_duplex;
  end

  always_ff @(posedge clk) begin
    rx_wr_data0 <= push_entry[0];
    rx_wr_data1 <= push_entry[1];
    if (rst) begin
      rx_wr_en              <= 2'b00;
      rx_in_packet          <= 2'b00;
      detect_fcrdy          <= 1'b0;
      detect_dirsw          <= 1'b0;
      err_bad_symbol_toggle <= 1'b0;
    end else begin
      rx_wr_en     <= push_next;
      detect_fcrdy <= fcrdy_next;
      detect_dirsw <= dirsw_next & !rx_flush;
      for (int lane = 0; lane < 2; lane++) begin
        if (push_next[lane]) begin
          rx_in_packet[lane] <= !symbol_eop[lane] & (rx_in_packet[lane] | symbol_sop[lane]);
        end
      end
      if (|bad_next) begin
        err_bad_symbol_toggle <= !err_bad_symbol_toggle;
      end
    end
  end

  // RX OVERFLOW
  // The FIFO drops a write while it is full, and the loss is reported.
  always_ff @(posedge clk) begin
    if (rst) begin
      err_rx_overflow_toggle <= 1'b0;
    end else if (|(rx_wr_en & rx_full)) begin
      err_rx_overflow_toggle <= !err_rx_overflow_toggle;
    end
  end

  // FRAMER
  logic       can_drive;
  logic       tx_ready;
  logic       staged;
  logic       grant_available;
  logic       grant_take;
  logic       fcrdy_send;
  logic       fcreq_send;
  logic       dirsw_send;
  logic       command_sent;
  logic       lanes_taken;
  logic       symbol_sent;
  logic       tx_in_packet_next;
  logic [1:0] symbol_k;
  logic [1:0][7:0] symbol_value;
  logic [1:0] drive;
  logic       grant_request_edge;

  assign can_drive          = full_duplex | owns;
  assign tx_ready           = full_duplex ? !tx_empty[0] : (tx_empty == 2'b00);
  assign staged             = tx_ready & tx_rd_data0[10] & tx_rd_data0[9];
  assign grant_available    = grant_pending | detect_fcrdy;
  assign grant_request_edge = rx_grant_req ^ grant_req_seen;
  assign drive              = full_duplex ? 2'b01 : {2{owns}};
  assign lanes_taken        = detect_dirsw & !owns;

  always_comb begin
    framer_state_next = framer_state;
    tx_in_packet_next = tx_in_packet;
    symbol_k          = 2'b11;
    symbol_value      = {SYMBOL_IDL, SYMBOL_IDL};
    tx_rd_en          = 2'b00;
    cmd_rd_en         = 1'b0;
    grant_take        = 1'b0;
    fcrdy_send        = 1'b0;
    fcreq_send        = 1'b0;
    dirsw_send        = 1'b0;
    command_sent      = 1'b0;
    symbol_sent       = 1'b0;

    if (abort_req) begin
      // Drain both FIFOs and close an open packet with EOP
      framer_state_next = FRAMER_IDLE;
      tx_rd_en          = ~tx_empty;
      cmd_rd_en         = !cmd_empty;
      tx_in_packet_next = 1'b0;
      if (tx_in_packet & can_drive) begin
        symbol_value = {SYMBOL_EOP, SYMBOL_EOP};
        symbol_sent  = 1'b1;
      end
    end else begin
      unique case (framer_state)
        FRAMER_WINDOW: begin
          if (tx_ready) begin
            tx_rd_en        = full_duplex ? 2'b01 : 2'b11;
            symbol_k        = {tx_rd_data1[8], tx_rd_data0[8]};
            symbol_value    = {tx_rd_data1[7:0], tx_rd_data0[7:0]};
            symbol_sent     = 1'b1;
            if (tx_rd_data0[8] & tx_rd_data0[7:0] == SYMBOL_SOP) begin
              tx_in_packet_next = 1'b1;
            end
            if (tx_rd_data0[8] & tx_rd_data0[7:0] == SYMBOL_EOP) begin
              tx_in_packet_next = 1'b0;
              if (tx_rd_data0[10]) begin
                framer_state_next = FRAMER_IDLE;
              end
            end
          end
        end
        FRAMER_COMMAND: begin
          if (!cmd_empty) begin
            cmd_rd_en       = 1'b1;
            symbol_k[0]     = cmd_rd_data[8];
            symbol_value[0] = cmd_rd_data[7:0];
            if (!full_duplex) begin
              symbol_k[1]     = cmd_rd_data[17];
              symbol_value[1] = cmd_rd_data[16:9];
            end
            symbol_sent = 1'b1;
            if (cmd_rd_data[8] & cmd_rd_data[7:0] == SYMBOL_SOP) begin
              tx_in_packet_next = 1'b1;
            end
            if (cmd_rd_data[18]) begin
              tx_in_packet_next = 1'b0;
              framer_state_next = FRAMER_IDLE;
              command_sent      = 1'b1;
            end
          end
        end
        default: begin
          // Host priority: command, FCRDY, granted window, FCREQ, DIRSW
          if (can_drive) begin
            if (!cmd_empty) begin
              framer_state_next = FRAMER_COMMAND;
            end else if (fcrdy_owed) begin
              symbol_value = {SYMBOL_FCRDY, SYMBOL_FCRDY};
              fcrdy_send   = 1'b1;
              symbol_sent  = 1'b1;
            end else if (staged & grant_available) begin
              framer_state_next = FRAMER_WINDOW;
              grant_take        = 1'b1;
            end else if (staged & !fcreq_sent) begin
              symbol_value = {SYMBOL_FCREQ, SYMBOL_FCREQ};
              fcreq_send   = 1'b1;
              symbol_sent  = 1'b1;
            end else if (!full_duplex & sent_since_owned) begin
              symbol_value = {SYMBOL_DIRSW, SYMBOL_DIRSW};
              dirsw_send   = 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Lane 1 entries repeat the tags of lane 0
  logic [1:0] unused_lane1_tags;

  assign unused_lane1_tags = tx_rd_data1[10:9];

  // Full duplex transmits on lane 0 only
  logic [1:0] lane_symbol_k;
  logic [1:0][7:0] lane_symbol_value;

  always_comb begin
    lane_symbol_k        = symbol_k;
    lane_symbol_value    = symbol_value;
    if (full_duplex) begin
      lane_symbol_k[1]     = 1'b1;
      lane_symbol_value[1] = SYMBOL_IDL;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      framer_state      <= FRAMER_IDLE;
      tx_in_packet      <= 1'b0;
      owns              <= 1'b1;
      sent_since_owned  <= 1'b0;
      grant_pending     <= 1'b0;
      fcreq_sent        <= 1'b0;
      fcrdy_owed        <= 1'b0;
      grant_req_seen    <= 1'b0;
      window_count      <= 4'd0;
      tx_window_gray    <= 4'd0;
      abort_ack         <= 1'b0;
      err_unexpected_toggle <= 1'b0;
    end else begin
      framer_state   <= framer_state_next;
      tx_in_packet   <= tx_in_packet_next;
      grant_req_seen <= rx_grant_req;

      // Lane ownership
      if (full_duplex) begin
        owns             <= 1'b1;
        sent_since_owned <= 1'b0;
      end else if (dirsw_send) begin
        owns             <= 1'b0;
        sent_since_owned <= 1'b0;
      end else if (lanes_taken) begin
        owns             <= 1'b1;
        sent_since_owned <= 1'b0;
      end else if (symbol_sent) begin
        sent_since_owned <= 1'b1;
      end

      // Pending grant, at most one
      // The card ends its transfer with every command, so a grant still held
      // when a command has gone out is stale and is dropped.
      if (abort_req | command_sent) begin
        grant_pending <= 1'b0;
      end else if (grant_pending) begin
        if (grant_take) begin
          grant_pending <= detect_fcrdy;
        end else if (detect_fcrdy) begin
          err_unexpected_toggle <= !err_unexpected_toggle;
        end
      end else begin
        grant_pending <= detect_fcrdy & !grant_take;
      end

      // Window count
      if (grant_take) begin
        window_count   <= window_count + 4'd1;
        tx_window_gray <= (window_count + 4'd1) ^ ((window_count + 4'd1) >> 1);
      end

      // FC messages owed
      // In half duplex FCREQ is sent again in every turn, because the card may
      // hand the lanes back without a grant.
      if (abort_req | grant_take | lanes_taken) begin
        fcreq_sent <= 1'b0;
      end else if (fcreq_send) begin
        fcreq_sent <= 1'b1;
      end
      if (abort_req | fcrdy_send) begin
        fcrdy_owed <= 1'b0;
      end else if (grant_request_edge) begin
        fcrdy_owed <= 1'b1;
      end

      // Abort handshake
      abort_ack <= abort_req & (tx_empty == 2'b11) & cmd_empty & !tx_in_packet & (framer_state == FRAMER_IDLE);
    end
  end

  assign host_owns = owns;

  // FIFO READ AND ENCODE REGISTER
  logic [1:0][10:0] tx_encoded;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      tx_encoded[lane] = encode_symbol(lane_symbol_value[lane], lane_symbol_k[lane], tx_disparity[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_disparity <= 2'b00;
      encode_code  <= {CODE_IDL_PLUS, CODE_IDL_PLUS};
      encode_drive <= 2'b11;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        encode_code[lane] <= tx_encoded[lane][9:0];
        // A lane that is not driven keeps its disparity for the next turn
        if (drive[lane]) begin
          tx_disparity[lane] <= tx_encoded[lane][10];
        end
      end
      encode_drive <= drive;
    end
  end

  // TX OUTPUT REGISTER
  // After reset the lanes send IDL at negative and then positive disparity,
  // so the encoder starts again at negative disparity.
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_sym0           <= CODE_IDL_MINUS;
      tx_sym1           <= CODE_IDL_MINUS;
      lane_dir          <= 2'b11;
      lane_dir_previous <= 2'b11;
      rate_full         <= 1'b1;
    end else begin
      tx_sym0           <= encode_code[0];
      tx_sym1           <= encode_code[1];
      lane_dir          <= encode_drive;
      lane_dir_previous <= lane_dir;
      rate_full         <= rate_full_sync;
    end
  end

endmodule
