// Core-domain link layer of a slot: packet building, packet parsing and window accounting.
module sdhc_link_core (
  input  logic         clk,
  input  logic         rst,
  input  logic         full_duplex,
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [5:0]   cmd_index,
  input  logic [31:0]  cmd_arg,
  input  logic         cmd_resp,
  input  logic         cmd_data,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_blocks,
  output logic         rsp_valid,
  output logic [5:0]   rsp_index,
  output logic [31:0]  rsp_status,
  output logic         xfer_done,
  output logic [15:0]  xfer_blocks,
  output logic         err_crc16,
  output logic         err_crc7,
  output logic         err_unexpected,
  output logic         err_bad_symbol,
  output logic         err_rx_overflow,
  output logic         err_timeout,
  input  logic         abort,
  output logic         abort_done,
  output logic         buf_pop,
  input  logic         buf_pop_gnt,
  input  logic [127:0] buf_rdata,
  input  logic         buf_rvalid,
  output logic         buf_push,
  input  logic         buf_push_gnt,
  output logic [127:0] buf_wdata,
  input  logic [9:0]   buf_count,
  output logic [1:0]   tx_wr_en,
  output logic [10:0]  tx_wr_data0,
  output logic [10:0]  tx_wr_data1,
  input  logic [1:0]   tx_full,
  input  logic [1:0]   tx_wr_empty,
  output logic         cmd_wr_en,
  output logic [18:0]  cmd_wr_data,
  input  logic         cmd_full,
  input  logic         cmd_wr_empty,
  output logic [1:0]   rx_rd_en,
  input  logic [10:0]  rx_rd_data0,
  input  logic [10:0]  rx_rd_data1,
  input  logic [1:0]   rx_empty,
  output logic         rx_grant_req,
  output logic         abort_req,
  input  logic         abort_ack,
  input  logic [3:0]   tx_window_gray,
  input  logic         err_bad_symbol_toggle,
  input  logic         err_unexpected_toggle,
  input  logic         err_rx_overflow_toggle
);

  localparam logic [7:0] SYMBOL_SOP  = 8'hFB;
  localparam logic [7:0] SYMBOL_EOP  = 8'hFD;
  localparam logic [7:0] TYPE_CMD    = 8'h01;
  localparam logic [7:0] TYPE_RES    = 8'h02;
  localparam logic [7:0] TYPE_DATA   = 8'h03;

  // Bytes between SOP and EOP
  localparam logic [9:0] RES_LENGTH  = 10'd12;
  localparam logic [9:0] DATA_LENGTH = 10'd518;

  typedef enum logic [2:0] {
    TX_IDLE,
    TX_COMMAND,
    TX_STAGE,
    TX_DATA,
    TX_DRAIN
  } tx_state_t;

  typedef enum logic [1:0] {
    PHASE_SOP,
    PHASE_BODY,
    PHASE_CRC,
    PHASE_EOP
  } phase_t;

  typedef enum logic [2:0] {
    RX_IDLE,
    RX_WAIT_COMMAND,
    RX_WAIT_EMPTY,
    RX_RECEIVE,
    RX_FINISH
  } rx_state_t;

  typedef enum logic [2:0] {
    ABORT_IDLE,
    ABORT_COMMAND,
    ABORT_REQUEST,
    ABORT_RELEASE,
    ABORT_HOLD
  } abort_state_t;

  typedef enum logic [1:0] {
    ITEM_DATA,
    ITEM_SOP,
    ITEM_EOP,
    ITEM_BAD
  } item_t;

  // CRC HELPERS
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] value);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (next[15] ^ value[bit_index]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    crc16_byte = next;
  endfunction

  function automatic logic [6:0] crc7_byte(input logic [6:0] crc, input logic [7:0] value);
    logic [6:0] next;
    next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (next[6] ^ value[bit_index]) begin
        next = {next[5:0], 1'b0} ^ 7'h09;
      end else begin
        next = {next[5:0], 1'b0};
      end
    end
    crc7_byte = next;
  endfunction

  function automatic item_t classify(input logic [9:0] entry);
    if (!entry[8]) begin
      classify = ITEM_DATA;
    end else if (entry[9] & entry[7:0] == SYMBOL_SOP) begin
      classify = ITEM_SOP;
    end else if (entry[7:0] == SYMBOL_EOP) begin
      classify = ITEM_EOP;
    end else begin
      classify = ITEM_BAD;
    end
  endfunction

  // COMMAND ACCEPT
  logic         aborting;   // registered, clears every engine of the slot
  tx_state_t    tx_state;
  rx_state_t    rx_state;
  logic         response_wait;
  logic         command_busy;
  logic         command_accept;
  logic         launch_accept;
  logic         data_phase;
  logic         link_idle;

  // A command without data is also taken while a transfer runs, because the
  // command packet has its own builder and FIFO.
  assign data_phase     = cmd_data & (cmd_blocks != 16'd0);
  assign link_idle      = (tx_state == TX_IDLE) & (rx_state == RX_IDLE);
  assign cmd_ready      = !aborting & !command_busy & !response_wait & (link_idle | !cmd_data);
  assign command_accept = cmd_valid & cmd_ready;
  assign launch_accept  = command_accept & link_idle;

  // ABORT HANDSHAKE
  // A command already taken goes out whole before the link is asked to abort,
  // because the core could not tell otherwise whether the card will answer it.
  // The request stays up until an awaited response has arrived or timed out.
  abort_state_t abort_state;

  always_ff @(posedge clk) begin
    if (rst) begin
      abort_state <= ABORT_IDLE;
      abort_req   <= 1'b0;
      abort_done  <= 1'b0;
      aborting    <= 1'b0;
    end else begin
      abort_done <= 1'b0;
      aborting   <= abort | (abort_state != ABORT_IDLE);
      unique case (abort_state)
        ABORT_IDLE: begin
          if (abort) begin
            abort_state <= ABORT_COMMAND;
          end
        end
        ABORT_COMMAND: begin
          if (!command_busy & !cmd_wr_en & cmd_wr_empty) begin
            abort_req   <= 1'b1;
            abort_state <= ABORT_REQUEST;
          end
        end
        ABORT_REQUEST: begin
          if (abort_ack & !response_wait) begin
            abort_req   <= 1'b0;
            abort_state <= ABORT_RELEASE;
          end
        end
        ABORT_RELEASE: begin
          if (!abort_ack) begin
            abort_done  <= 1'b1;
            abort_state <= ABORT_HOLD;
          end
        end
        default: begin
          if (!abort) begin
            abort_state <= ABORT_IDLE;
          end
        end
      endcase
    end
  end

  // COMMAND PACKETS
  // Commands have their own builder, so one can be sent while the data
  // builder is held inside a window that waits for its grant. Half duplex
  // pairs two bytes per entry.
  phase_t       command_phase;
  logic [3:0]   command_count;
  logic         command_lane;
  logic [71:0]  command_shift;
  logic [15:0]  command_crc16;
  logic [6:0]   command_crc7;
  logic [7:0]   pair_value;
  logic         command_emit;
  logic         command_k;
  logic [7:0]   command_value;
  logic         command_writable;

  assign command_writable = !cmd_full & !cmd_wr_en;

  always_comb begin
    unique case (command_phase)
      PHASE_SOP: begin
        command_k     = 1'b1;
        command_value = SYMBOL_SOP;
      end
      PHASE_BODY: begin
        command_k     = 1'b0;
        command_value = (command_count == 4'd9) ? {command_crc7, 1'b1} : command_shift[71:64];
      end
      PHASE_CRC: begin
        command_k     = 1'b0;
        command_value = command_crc16[15:8];
      end
      default: begin
        command_k     = 1'b1;
        command_value = SYMBOL_EOP;
      end
    endcase

    if (full_duplex | command_phase == PHASE_SOP | command_phase == PHASE_EOP) begin
      command_emit = command_busy & command_writable;
    end else begin
      command_emit = command_busy & (!command_lane | command_writable);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      command_busy  <= 1'b0;
      command_phase <= PHASE_SOP;
      command_count <= 4'd0;
      command_lane  <= 1'b0;
      command_shift <= '0;
      command_crc16 <= 16'h0000;
      command_crc7  <= 7'h00;
    end else if (command_accept) begin
      command_busy  <= 1'b1;
      command_phase <= PHASE_SOP;
      command_shift <= {TYPE_CMD, 6'b000000, cmd_write, cmd_data, cmd_blocks, 2'b01, cmd_index, cmd_arg};
    end else if (command_emit) begin
      unique case (command_phase)
        PHASE_SOP: begin
          command_phase <= PHASE_BODY;
          command_count <= 4'd0;
          command_lane  <= 1'b0;
          command_crc16 <= 16'h0000;
          command_crc7  <= 7'h00;
        end
        PHASE_BODY: begin
          command_count <= command_count + 4'd1;
          command_lane  <= !command_lane;
          command_shift <= {command_shift[63:0], 8'h00};
          command_crc16 <= crc16_byte(command_crc16, command_value);
          // The CRC7 covers the first five token bytes
          if (command_count >= 4'd4 & command_count <= 4'd8) begin
            command_crc7 <= crc7_byte(command_crc7, command_value);
          end
          if (command_count == 4'd9) begin
            command_phase <= PHASE_CRC;
          end
        end
        PHASE_CRC: begin
          command_crc16 <= {command_crc16[7:0], 8'h00};
          command_lane  <= !command_lane;
          if (command_lane) begin
            command_phase <= PHASE_EOP;
          end
        end
        default: begin
          command_busy  <= 1'b0;
          command_phase <= PHASE_SOP;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_wr_en   <= 1'b0;
      cmd_wr_data <= '0;
      pair_value  <= 8'h00;
    end else begin
      cmd_wr_en <= 1'b0;
      if (command_emit) begin
        if (full_duplex) begin
          cmd_wr_en   <= 1'b1;
          cmd_wr_data <= {command_phase == PHASE_EOP, 9'h000, command_k, command_value};
        end else if (command_phase == PHASE_SOP | command_phase == PHASE_EOP) begin
          cmd_wr_en   <= 1'b1;
          cmd_wr_data <= {command_phase == PHASE_EOP, command_k, command_value, command_k, command_value};
        end else if (!command_lane) begin
          pair_value  <= command_value;
        end else begin
          cmd_wr_en   <= 1'b1;
          cmd_wr_data <= {1'b0, 1'b0, command_value, 1'b0, pair_value};
        end
      end
    end
  end

  // TX BUILDER STATE
  phase_t         phase;
  logic [9:0]     body_count;
  logic           body_last;
  logic           in_payload;
  logic           lane_select;
  logic           crc_second;
  logic [31:0]    header_shift;
  logic [15:0]    tx_crc16;
  logic [15:0]    block_index;
  logic [15:0]    blocks_left;
  logic           block_index_carry;
  logic           blocks_left_borrow;
  logic [4:0]     window_left;
  logic           window_first;
  logic [9:0]     window_words;
  logic           stage_settled;
  logic [3:0]     windows_staged;
  logic [3:0]     window_base;
  logic [3:0]     windows_started;
  logic           windows_match;

  // Payload words
  logic [127:0]   data_shift;
  logic [4:0]     data_bytes;
  logic [127:0]   next_word;
  logic           next_valid;
  logic           pop_outstanding;
  logic [9:0]     words_to_pop;

  // EMISSION STEP
  // Each FIFO takes at most one write every other clock. A write is decided
  // from the registered full flag and lands one clock later, so a FIFO that
  // was written in the previous clock is not offered the next symbol.
  logic           emit_active;
  logic           emit;
  logic [7:0]     symbol_value;
  logic [7:0]     body_value;
  logic           byte_available;
  logic           target_ready;
  logic [1:0]     lane_writable;
  logic           block_last;
  logic           transfer_last;
  logic           write_done;
  logic           write_block;
  logic           tx_stop;

  assign tx_stop          = aborting;
  assign emit_active      = !tx_stop & (tx_state == TX_DATA);
  assign lane_writable    = ~tx_full & ~tx_wr_en;
  assign block_last       = (window_left == 5'd1);
  assign transfer_last    = (blocks_left == 16'd1);
  assign write_block      = emit & (phase == PHASE_EOP);
  assign write_done       = (tx_state == TX_DRAIN) & !aborting & windows_match & (tx_wr_en == 2'b00)
                          & tx_wr_empty[0] & (full_duplex | tx_wr_empty[1]);

  always_comb begin
    if (in_payload) begin
      body_value = data_shift[7:0];
    end else begin
      body_value = header_shift[31:24];
    end

    unique case (phase)
      PHASE_SOP: begin
        symbol_value = SYMBOL_SOP;
      end
      PHASE_BODY: begin
        symbol_value = body_value;
      end
      PHASE_CRC: begin
        symbol_value = tx_crc16[15:8];
      end
      default: begin
        symbol_value = SYMBOL_EOP;
      end
    endcase

    byte_available = !(phase == PHASE_BODY & in_payload & data_bytes == 5'd0);

    if (full_duplex) begin
      target_ready = lane_writable[0];
    end else if (phase == PHASE_SOP | phase == PHASE_EOP) begin
      target_ready = &lane_writable;
    end else begin
      target_ready = lane_writable[lane_select];
    end

    emit = emit_active & byte_available & target_ready;
  end

  // FIFO WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_wr_en    <= 2'b00;
      tx_wr_data0 <= '0;
      tx_wr_data1 <= '0;
    end else begin
      tx_wr_en <= 2'b00;
      if (emit) begin
        if (phase == PHASE_SOP) begin
          tx_wr_en    <= full_duplex ? 2'b01 : 2'b11;
          tx_wr_data0 <= {window_first, 1'b1, 1'b1, SYMBOL_SOP};
          tx_wr_data1 <= {window_first, 1'b1, 1'b1, SYMBOL_SOP};
        end else if (phase == PHASE_EOP) begin
          // Bit 10 of an EOP entry closes the window
          tx_wr_en    <= full_duplex ? 2'b01 : 2'b11;
          tx_wr_data0 <= {block_last, 1'b0, 1'b1, SYMBOL_EOP};
          tx_wr_data1 <= {block_last, 1'b0, 1'b1, SYMBOL_EOP};
        end else if (full_duplex | !lane_select) begin
          tx_wr_en[0] <= 1'b1;
          tx_wr_data0 <= {3'b000, symbol_value};
        end else begin
          tx_wr_en[1] <= 1'b1;
          tx_wr_data1 <= {3'b000, symbol_value};
        end
      end
    end
  end

  // PACKET SEQUENCE
  always_ff @(posedge clk) begin
    if (rst | tx_stop) begin
      tx_state          <= TX_IDLE;
      phase             <= PHASE_SOP;
      body_count        <= 10'd0;
      body_last         <= 1'b0;
      in_payload        <= 1'b0;
      lane_select       <= 1'b0;
      crc_second        <= 1'b0;
      tx_crc16          <= 16'h0000;
      window_first      <= 1'b0;
      stage_settled     <= 1'b0;
      block_index_carry  <= 1'b0;
      blocks_left_borrow <= 1'b0;
      if (rst) begin
        header_shift   <= '0;
        block_index    <= 16'd0;
        blocks_left    <= 16'd0;
        window_left    <= 5'd0;
        windows_staged <= 4'd0;
        window_base    <= 4'd0;
      end
    end else begin
      // Block counters carry into their upper byte one clock later
      block_index_carry  <= 1'b0;
      blocks_left_borrow <= 1'b0;
      if (block_index_carry) begin
        block_index[15:8] <= block_index[15:8] + 8'd1;
      end
      if (blocks_left_borrow) begin
        blocks_left[15:8] <= blocks_left[15:8] - 8'd1;
      end

      // A write stages its first window once its command packet is built
      if (launch_accept & data_phase & cmd_write) begin
        tx_state       <= TX_COMMAND;
        phase          <= PHASE_SOP;
        block_index    <= 16'd0;
        blocks_left    <= cmd_blocks;
        windows_staged <= 4'd0;
        window_base    <= windows_started;
      end
      if (tx_state == TX_COMMAND & !command_busy) begin
        tx_state <= TX_STAGE;
      end

      // Window staging waits until the whole window is in the buffer
      if (tx_state == TX_STAGE) begin
        stage_settled <= 1'b1;
        if (stage_settled & buf_count >= window_words) begin
          tx_state          <= TX_DATA;
          phase             <= PHASE_SOP;
          window_first      <= 1'b1;
          window_left       <= (blocks_left[15:4] != 12'd0) ? 5'd16 : blocks_left[4:0];
          windows_staged    <= windows_staged + 4'd1;
          stage_settled     <= 1'b0;
        end
      end

      // All entries read by the link and the last window started
      if (write_done) begin
        tx_state <= TX_IDLE;
      end

      if (emit) begin
        unique case (phase)
          PHASE_SOP: begin
            phase       <= PHASE_BODY;
            body_count  <= 10'd0;
            body_last   <= 1'b0;
            lane_select <= 1'b0;
            tx_crc16     <= 16'h0000;
            header_shift <= {TYPE_DATA, 7'b0000000, block_last, block_index};
            window_first <= 1'b0;
          end
          PHASE_BODY: begin
            body_count   <= body_count + 10'd1;
            lane_select  <= !lane_select;
            tx_crc16     <= crc16_byte(tx_crc16, body_value);
            header_shift <= {header_shift[23:0], 8'h00};
            if (body_count == 10'd3) begin
              in_payload <= 1'b1;
            end
            body_last <= (body_count == 10'd514);
            if (body_last) begin
              phase      <= PHASE_CRC;
              in_payload <= 1'b0;
              crc_second <= 1'b0;
            end
          end
          PHASE_CRC: begin
            tx_crc16    <= {tx_crc16[7:0], 8'h00};
            lane_select <= !lane_select;
            crc_second  <= 1'b1;
            if (crc_second) begin
              phase <= PHASE_EOP;
            end
          end
          default: begin
            phase              <= PHASE_SOP;
            block_index[7:0]   <= block_index[7:0] + 8'd1;
            block_index_carry  <= (block_index[7:0] == 8'hFF);
            blocks_left[7:0]   <= blocks_left[7:0] - 8'd1;
            blocks_left_borrow <= (blocks_left[7:0] == 8'h00);
            window_left        <= window_left - 5'd1;
            if (transfer_last) begin
              tx_state <= TX_DRAIN;
            end else if (block_last) begin
              tx_state <= TX_STAGE;
            end
          end
        endcase
      end
    end
  end

  // Words needed by the next window, and windows started at the link
  always_ff @(posedge clk) begin
    if (rst) begin
      window_words    <= 10'd0;
      windows_started <= 4'd0;
      windows_match   <= 1'b0;
    end else begin
      window_words    <= (blocks_left[15:4] != 12'd0) ? 10'd512 : {blocks_left[4:0], 5'd0};
      windows_started <= {tx_window_gray[3],
                          ^tx_window_gray[3:2],
                          ^tx_window_gray[3:1],
                          ^tx_window_gray[3:0]};
      windows_match   <= (windows_started - window_base) == windows_staged;
    end
  end

  // PAYLOAD FETCH
  // One word is shifted out while the next one is fetched, so a pop is
  // issued only when the next-word register is free and nothing is in flight.
  logic payload_step;

  assign payload_step = emit & phase == PHASE_BODY & in_payload;

  always_ff @(posedge clk) begin
    if (rst | aborting) begin
      buf_pop         <= 1'b0;
      pop_outstanding <= 1'b0;
      next_valid      <= 1'b0;
      data_bytes      <= 5'd0;
      words_to_pop    <= 10'd0;
    end else begin
      if (tx_state == TX_STAGE & stage_settled & buf_count >= window_words) begin
        words_to_pop <= window_words;
      end else if (buf_pop & buf_pop_gnt) begin
        words_to_pop <= words_to_pop - 10'd1;
      end

      if (buf_pop & buf_pop_gnt) begin
        buf_pop <= 1'b0;
      end else if (!buf_pop & !pop_outstanding & !next_valid & words_to_pop != 10'd0) begin
        buf_pop <= 1'b1;
      end
      pop_outstanding <= (pop_outstanding | (buf_pop & buf_pop_gnt)) & !buf_rvalid;

      if (payload_step) begin
        data_bytes <= data_bytes - 5'd1;
      end else if (data_bytes == 5'd0 & next_valid) begin
        data_bytes <= 5'd16;
      end

      if (buf_rvalid) begin
        next_valid <= 1'b1;
      end else if (!payload_step & data_bytes == 5'd0) begin
        next_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buf_rvalid) begin
      next_word <= buf_rdata;
    end
    if (payload_step) begin
      data_shift <= {8'h00, data_shift[127:8]};
    end else if (data_bytes == 5'd0 & next_valid) begin
      data_shift <= next_word;
    end
  end

  // RX STAGE REGISTERS
  // Each lane FIFO is popped only into an empty stage register, so the pop
  // never depends on what the parser does in the same clock.
  logic [1:0]       stage_valid;
  logic [1:0][9:0]  stage_entry;
  logic [1:0]       unused_rx_window_tags;
  logic [1:0]       stage_consume;
  item_t            stage_item0;
  item_t            stage_item1;

  assign rx_rd_en              = ~rx_empty & ~stage_valid;
  assign unused_rx_window_tags = {rx_rd_data1[10], rx_rd_data0[10]};
  assign stage_item0 = classify(stage_entry[0]);
  assign stage_item1 = classify(stage_entry[1]);

  always_ff @(posedge clk) begin
    if (rx_rd_en[0]) begin
      stage_entry[0] <= rx_rd_data0[9:0];
    end
    if (rx_rd_en[1]) begin
      stage_entry[1] <= rx_rd_data1[9:0];
    end
    if (rst) begin
      stage_valid <= 2'b00;
    end else begin
      stage_valid <= rx_rd_en | (stage_valid & ~stage_consume);
    end
  end

  // LANE MERGE
  // Half duplex interleaves packet bytes over both lanes and repeats SOP and
  // EOP on each. A lane that runs out of step is drained to its EOP.
  logic        merge_in_packet;
  logic        merge_lane;
  logic [1:0]  merge_drain;
  logic        merge_hold;
  logic        merge_emit;
  item_t       merge_emit_item;
  logic [7:0]  merge_emit_value;
  logic        merge_emit_error;
  logic        merge_in_packet_next;
  logic        merge_lane_next;
  logic [1:0]  merge_drain_next;
  logic        merge_valid;
  item_t       merge_item;
  logic [7:0]  merge_value;
  logic        merge_error;
  item_t       lane_item;

  always_comb begin
    stage_consume        = 2'b00;
    merge_emit           = 1'b0;
    merge_emit_item      = ITEM_DATA;
    merge_emit_value     = 8'h00;
    merge_emit_error     = 1'b0;
    merge_in_packet_next = merge_in_packet;
    merge_lane_next      = merge_lane;
    merge_drain_next     = merge_drain;
    lane_item            = merge_lane ? stage_item1 : stage_item0;

    if (merge_hold) begin
      stage_consume = 2'b00;
    end else if (full_duplex) begin
      if (stage_valid[1]) begin
        stage_consume[1] = 1'b1;
        merge_emit       = 1'b1;
        merge_emit_item  = stage_item1;
        merge_emit_value = stage_entry[1][7:0];
      end
    end else if (merge_drain[0]) begin
      if (stage_valid[0]) begin
        stage_consume[0] = 1'b1;
        if (stage_item0 == ITEM_EOP) begin
          merge_drain_next = 2'b00;
        end
      end
    end else if (merge_drain[1]) begin
      if (stage_valid[1]) begin
        stage_consume[1] = 1'b1;
        if (stage_item1 == ITEM_EOP) begin
          merge_drain_next = 2'b00;
        end
      end
    end else if (!merge_in_packet) begin
      if (stage_valid[0] & stage_item0 != ITEM_SOP) begin
        stage_consume[0] = 1'b1;
      end
      if (stage_valid[1] & stage_item1 != ITEM_SOP) begin
        stage_consume[1] = 1'b1;
      end
      if (stage_valid == 2'b11 & stage_item0 == ITEM_SOP & stage_item1 == ITEM_SOP) begin
        stage_consume        = 2'b11;
        merge_emit           = 1'b1;
        merge_emit_item      = ITEM_SOP;
        merge_in_packet_next = 1'b1;
        merge_lane_next      = 1'b0;
      end
    end else if (stage_valid[merge_lane]) begin
      if (lane_item != ITEM_EOP) begin
        stage_consume[merge_lane] = 1'b1;
        merge_emit                = 1'b1;
        merge_emit_item           = lane_item;
        merge_emit_value          = stage_entry[merge_lane][7:0];
        merge_lane_next           = !merge_lane;
      end else if (merge_lane) begin
        // Odd length: lane 0 still holds its EOP
        stage_consume[1]     = 1'b1;
        merge_emit           = 1'b1;
        merge_emit_item      = ITEM_EOP;
        merge_emit_error     = 1'b1;
        merge_in_packet_next = 1'b0;
        merge_drain_next     = 2'b01;
      end else if (stage_valid[1]) begin
        stage_consume[0]     = 1'b1;
        merge_emit           = 1'b1;
        merge_emit_item      = ITEM_EOP;
        merge_in_packet_next = 1'b0;
        if (stage_item1 == ITEM_EOP) begin
          stage_consume[1] = 1'b1;
        end else begin
          merge_emit_error = 1'b1;
          merge_drain_next = 2'b10;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    merge_item  <= merge_emit_item;
    merge_value <= merge_emit_value;
    merge_error <= merge_emit_error;
    if (rst) begin
      merge_valid     <= 1'b0;
      merge_in_packet <= 1'b0;
      merge_lane      <= 1'b0;
      merge_drain     <= 2'b00;
    end else begin
      merge_valid     <= merge_emit;
      merge_in_packet <= merge_in_packet_next;
      merge_lane      <= merge_lane_next;
      merge_drain     <= merge_drain_next;
    end
  end

  // PACKET PARSER
  logic           parse_active;
  logic [9:0]     parse_count;
  logic [31:0]    parse_header;
  logic [15:0]    rx_crc16;
  logic [6:0]     rx_crc7;
  logic [7:0]     parse_crc7_byte;
  logic           parse_bad;
  logic           parse_lane_error;
  logic           data_accept;
  logic           flags_ok;
  logic           block_high_ok;
  logic           in_header;
  logic           token_index;
  logic           token_status;
  logic           token_crc;
  logic           payload_rx;
  logic [5:0]     parse_index;
  logic [31:0]    parse_status;
  logic [119:0]   assembly;
  logic [3:0]     assembly_count;
  logic           push_valid;
  logic [15:0]    rx_block_index;
  logic [15:0]    rx_blocks_left;
  logic           rx_block_index_carry;
  logic           rx_blocks_left_borrow;
  logic [4:0]     rx_window_left;
  logic           data_byte;
  logic           header_type_data;
  logic           parse_is_res;
  logic           parse_is_data;

  // Evaluation at EOP
  logic           eop_seen;
  logic           eop_bad;
  logic           eop_error;
  logic           eop_res;
  logic           eop_data;
  logic           eop_length_res;
  logic           eop_length_data;
  logic           eop_header_res;
  logic           eop_crc16_ok;
  logic           eop_crc7_ok;
  logic           eop_data_accept;
  logic           block_good;

  assign data_byte        = merge_valid & parse_active & (merge_item == ITEM_DATA | merge_item == ITEM_BAD);
  assign header_type_data = (parse_header[23:16] == TYPE_DATA);
  assign parse_is_res     = (parse_header[31:24] == TYPE_RES);
  assign parse_is_data    = (parse_header[31:24] == TYPE_DATA);
  assign merge_hold       = push_valid & (assembly_count[3:1] == 3'b111);
  assign buf_push         = push_valid;

  // The parser keeps running during an abort to see the outstanding
  // response, but nothing is written into the buffer.
  always_ff @(posedge clk) begin
    if (rst) begin
      parse_active     <= 1'b0;
      parse_count      <= 10'd0;
      parse_bad        <= 1'b0;
      parse_lane_error <= 1'b0;
      data_accept      <= 1'b0;
      in_header        <= 1'b0;
      token_index      <= 1'b0;
      token_status     <= 1'b0;
      token_crc        <= 1'b0;
      payload_rx       <= 1'b0;
      assembly_count   <= 4'd0;
      push_valid       <= 1'b0;
      eop_seen         <= 1'b0;
    end else begin
      eop_seen <= 1'b0;

      if (merge_valid & merge_item == ITEM_SOP) begin
        parse_active     <= 1'b1;
        parse_count      <= 10'd0;
        parse_bad        <= 1'b0;
        parse_lane_error <= 1'b0;
        data_accept      <= 1'b0;
        in_header        <= 1'b1;
        token_index      <= 1'b0;
        token_status     <= 1'b0;
        token_crc        <= 1'b0;
        payload_rx       <= 1'b0;
        assembly_count   <= 4'd0;
        rx_crc16         <= 16'h0000;
        rx_crc7          <= 7'h00;
      end

      if (data_byte) begin
        if (parse_count != 10'd1023) begin
          parse_count <= parse_count + 10'd1;
        end
        rx_crc16 <= crc16_byte(rx_crc16, merge_value);
        if (merge_item == ITEM_BAD) begin
          parse_bad <= 1'b1;
        end
        // Header, checked byte by byte against the expected block
        if (in_header) begin
          parse_header <= {parse_header[23:0], merge_value};
        end
        if (parse_count == 10'd1) begin
          flags_ok <= (merge_value == {7'b0000000, rx_window_left == 5'd1});
        end
        if (parse_count == 10'd2) begin
          block_high_ok <= (merge_value == rx_block_index[15:8]);
        end
        if (parse_count == 10'd3) begin
          in_header   <= 1'b0;
          data_accept <= header_type_data & (rx_state == RX_RECEIVE) & flags_ok & block_high_ok
                       & (merge_value == rx_block_index[7:0]);
          payload_rx  <= header_type_data & (rx_state == RX_RECEIVE) & flags_ok & block_high_ok
                       & (merge_value == rx_block_index[7:0]);
          token_index <= (parse_header[23:16] == TYPE_RES);
        end

        // Response token
        if (token_index) begin
          parse_index  <= merge_value[5:0];
          token_index  <= 1'b0;
          token_status <= 1'b1;
        end
        if (token_status) begin
          parse_status <= {parse_status[23:0], merge_value};
        end
        if (token_index | token_status) begin
          rx_crc7 <= crc7_byte(rx_crc7, merge_value);
        end
        if (token_status & parse_count == 10'd8) begin
          token_status <= 1'b0;
          token_crc    <= 1'b1;
        end
        if (token_crc) begin
          parse_crc7_byte <= merge_value;
          token_crc       <= 1'b0;
        end

        // Payload into the buffer
        if (payload_rx & parse_count == 10'd515) begin
          payload_rx <= 1'b0;
        end
        if (payload_rx) begin
          assembly       <= {merge_value, assembly[119:8]};
          assembly_count <= assembly_count + 4'd1;
          if (assembly_count == 4'd15) begin
            buf_wdata  <= {merge_value, assembly};
            push_valid <= 1'b1;
          end
        end
      end

      if (push_valid & buf_push_gnt & !(data_byte & payload_rx & assembly_count == 4'd15)) begin
        push_valid <= 1'b0;
      end

      if (merge_valid & merge_item == ITEM_EOP & parse_active) begin
        parse_active     <= 1'b0;
        parse_lane_error <= merge_error;
        eop_seen         <= 1'b1;
      end

      if (aborting) begin
        data_accept    <= 1'b0;
        payload_rx     <= 1'b0;
        assembly_count <= 4'd0;
        push_valid     <= 1'b0;
      end
    end
  end

  // Packet checks are registered at EOP and judged one clock later
  always_ff @(posedge clk) begin
    eop_bad         <= parse_bad;
    eop_error       <= parse_lane_error;
    eop_res         <= parse_is_res;
    eop_data        <= parse_is_data;
    eop_length_res  <= (parse_count == RES_LENGTH);
    eop_length_data <= (parse_count == DATA_LENGTH);
    eop_header_res  <= (parse_header[23:0] == 24'h000000);
    eop_crc16_ok    <= (rx_crc16 == 16'h0000);
    eop_crc7_ok     <= (parse_crc7_byte == {rx_crc7, 1'b1});
    eop_data_accept <= data_accept;
  end

  logic judge;
  logic judge_res;
  logic judge_data;
  logic judge_unexpected;
  logic judge_dropped;
  logic dropping;

  always_ff @(posedge clk) begin
    if (rst) begin
      judge <= 1'b0;
    end else begin
      judge <= eop_seen;
    end
  end

  assign judge_res        = eop_res & eop_length_res & eop_header_res & response_wait & !eop_error;
  assign judge_data       = eop_data & eop_length_data & eop_data_accept & !eop_error;
  assign judge_unexpected = !judge_res & !judge_data;
  assign judge_dropped    = dropping & eop_data & !judge_data;
  assign block_good       = judge & !eop_bad & judge_data & eop_crc16_ok;

  // RESPONSES AND ERRORS
  logic [2:0] toggle_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid       <= 1'b0;
      rsp_index       <= 6'd0;
      rsp_status      <= 32'd0;
      err_crc16       <= 1'b0;
      err_crc7        <= 1'b0;
      err_unexpected  <= 1'b0;
      err_bad_symbol  <= 1'b0;
      err_rx_overflow <= 1'b0;
      toggle_seen     <= 3'b000;
    end else begin
      toggle_seen     <= {err_rx_overflow_toggle, err_unexpected_toggle, err_bad_symbol_toggle};
      rsp_valid       <= 1'b0;
      err_crc16       <= 1'b0;
      err_crc7        <= 1'b0;
      err_unexpected  <= err_unexpected_toggle ^ toggle_seen[1];
      err_bad_symbol  <= err_bad_symbol_toggle ^ toggle_seen[0];
      err_rx_overflow <= err_rx_overflow_toggle ^ toggle_seen[2];
      // A packet with a bad symbol was already reported by the link
      if (judge & !eop_bad & !aborting & !judge_dropped) begin
        if (judge_unexpected) begin
          err_unexpected <= 1'b1;
        end else if (!eop_crc16_ok) begin
          err_crc16 <= 1'b1;
        end else if (judge_res & !eop_crc7_ok) begin
          err_crc7 <= 1'b1;
        end else if (judge_res) begin
          rsp_valid  <= 1'b1;
          rsp_index  <= parse_index;
          rsp_status <= parse_status;
        end
      end
    end
  end

  // RESPONSE TIMER
  // The 16-bit count is split into two bytes with a registered carry and a
  // registered top-byte compare, so no stage holds a long carry chain. The
  // wait ends in the 65,536th clock after the command was taken.
  logic [7:0] timer_low;
  logic [7:0] timer_high;
  logic       timer_carry;
  logic       timer_high_full;
  logic       response_end;
  logic       response_expired;
  logic       response_read;     // the awaited response opens a read

  assign response_end     = judge & eop_res;
  assign response_expired = response_wait & timer_high_full & (timer_low == 8'hFF) & !response_end;

  always_ff @(posedge clk) begin
    if (rst | command_accept) begin
      timer_low       <= 8'd0;
      timer_high      <= 8'd0;
      timer_carry     <= 1'b0;
      timer_high_full <= 1'b0;
    end else if (response_wait) begin
      timer_low       <= timer_low + 8'd1;
      timer_carry     <= (timer_low == 8'hFF);
      timer_high_full <= (timer_high == 8'hFF);
      if (timer_carry) begin
        timer_high <= timer_high + 8'd1;
      end
    end
  end

  // RESPONSE WAIT
  always_ff @(posedge clk) begin
    if (rst) begin
      response_wait <= 1'b0;
      response_read <= 1'b0;
      err_timeout   <= 1'b0;
    end else begin
      err_timeout <= response_expired;
      if (command_accept) begin
        response_wait <= cmd_resp;
        response_read <= launch_accept & data_phase & !cmd_write;
      end else if (response_end | response_expired) begin
        response_wait <= 1'b0;
      end
    end
  end

  // DATA AFTER AN ABORT
  // The rest of a read window can still arrive after an abort, so data
  // packets are dropped without an error until the card's next response.
  always_ff @(posedge clk) begin
    if (rst) begin
      dropping <= 1'b0;
    end else if (abort & (abort_state == ABORT_IDLE)) begin
      dropping <= 1'b1;
    end else if (response_end) begin
      dropping <= 1'b0;
    end
  end

  // RECEIVE WINDOWS
  // A window is granted only when the buffer is empty, so the whole window
  // fits. The first grant follows the command and its response.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_grant_req <= 1'b0;
    end else if (rx_state == RX_WAIT_EMPTY & buf_count == 10'd0 & !push_valid & !aborting) begin
      rx_grant_req <= !rx_grant_req;
    end
  end

  always_ff @(posedge clk) begin
    if (rst | aborting) begin
      rx_state              <= RX_IDLE;
      rx_block_index_carry  <= 1'b0;
      rx_blocks_left_borrow <= 1'b0;
      if (rst) begin
        rx_block_index <= 16'd0;
        rx_blocks_left <= 16'd0;
        rx_window_left <= 5'd0;
      end
    end else begin
      rx_block_index_carry  <= 1'b0;
      rx_blocks_left_borrow <= 1'b0;
      if (rx_block_index_carry) begin
        rx_block_index[15:8] <= rx_block_index[15:8] + 8'd1;
      end
      if (rx_blocks_left_borrow) begin
        rx_blocks_left[15:8] <= rx_blocks_left[15:8] - 8'd1;
      end

      if (launch_accept & data_phase & !cmd_write) begin
        rx_state       <= RX_WAIT_COMMAND;
        rx_block_index <= 16'd0;
        rx_blocks_left <= cmd_blocks;
      end

      unique case (rx_state)
        // A read whose response timed out grants no window, because the
        // engine aborts on the timeout a few clocks later.
        RX_WAIT_COMMAND: begin
          if (response_expired & response_read) begin
            rx_state <= RX_IDLE;
          end else if (!command_busy & !cmd_wr_en & cmd_wr_empty & !response_wait) begin
            rx_state <= RX_WAIT_EMPTY;
          end
        end
        RX_WAIT_EMPTY: begin
          if (buf_count == 10'd0 & !push_valid) begin
            rx_state       <= RX_RECEIVE;
            rx_window_left <= (rx_blocks_left[15:4] != 12'd0) ? 5'd16 : rx_blocks_left[4:0];
          end
        end
        RX_RECEIVE: begin
          if (block_good) begin
            rx_block_index[7:0]   <= rx_block_index[7:0] + 8'd1;
            rx_block_index_carry  <= (rx_block_index[7:0] == 8'hFF);
            rx_blocks_left[7:0]   <= rx_blocks_left[7:0] - 8'd1;
            rx_blocks_left_borrow <= (rx_blocks_left[7:0] == 8'h00);
            rx_window_left <= rx_window_left - 5'd1;
            if (rx_blocks_left == 16'd1) begin
              rx_state <= RX_FINISH;
            end else if (rx_window_left == 5'd1) begin
              rx_state <= RX_WAIT_EMPTY;
            end
          end
        end
        RX_FINISH: begin
          if (!push_valid) begin
            rx_state <= RX_IDLE;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // TRANSFER ACCOUNTING
  logic read_done;
  logic read_block;

  assign read_done  = (rx_state == RX_FINISH) & !push_valid & !aborting;
  assign read_block = block_good & (rx_state == RX_RECEIVE) & !aborting;

  logic xfer_blocks_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      xfer_done         <= 1'b0;
      xfer_blocks       <= 16'd0;
      xfer_blocks_carry <= 1'b0;
    end else begin
      xfer_done         <= write_done | read_done;
      xfer_blocks_carry <= 1'b0;
      if (launch_accept & data_phase) begin
        xfer_blocks <= 16'd0;
      end else begin
        if (xfer_blocks_carry) begin
          xfer_blocks[15:8] <= xfer_blocks[15:8] + 8'd1;
        end
        if (write_block | read_block) begin
          xfer_blocks[7:0]  <= xfer_blocks[7:0] + 8'd1;
          xfer_blocks_carry <= (xfer_blocks[7:0] == 8'hFF);
        end
      end
    end
  end

endmodule
