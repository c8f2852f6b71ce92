// ADMA3 descriptor walker and data mover for one slot.
module sdhc_adma (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  desc_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         dcmd_valid,
  input  logic [5:0]   dcmd_index,
  input  logic [31:0]  dcmd_arg,
  input  logic         dcmd_resp,
  input  logic         abort_req,
  output logic         busy,
  output logic         aborting,
  output logic         cmd_open,
  output logic         evt_xfer_done,
  output logic         evt_cmd_done,
  output logic         evt_error,
  output logic         evt_aborted,
  output logic [7:0]   err_set,
  output logic [5:0]   resp_index,
  output logic [31:0]  resp_status,
  output logic [15:0]  blocks_done,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [5:0]   cmd_index,
  output logic [31:0]  cmd_arg,
  output logic         cmd_resp,
  output logic         cmd_data,
  output logic         cmd_write,
  output logic [15:0]  cmd_blocks,
  input  logic         rsp_valid,
  input  logic [5:0]   rsp_index,
  input  logic [31:0]  rsp_status,
  input  logic         xfer_done,
  input  logic [15:0]  xfer_blocks,
  input  logic         err_crc16,
  input  logic         err_crc7,
  input  logic         err_unexpected,
  input  logic         err_bad_symbol,
  input  logic         err_rx_overflow,
  input  logic         err_timeout,
  // verilator lint_off SYMRSVDWORD
  output logic         abort,
  // verilator lint_on SYMRSVDWORD
  input  logic         abort_done,
  output logic         df_valid,
  input  logic         df_ready,
  output logic [63:0]  df_addr,
  output logic [3:0]   df_beats,
  input  logic         df_done,
  input  logic         df_error,
  output logic         desc_clear,
  input  logic [5:0]   desc_written,
  output logic         desc_rd_req,
  output logic [4:0]   desc_rd_index,
  input  logic         desc_rd_valid,
  input  logic [127:0] desc_rd_data,
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [63:0]  dr_addr,
  output logic [8:0]   dr_beats,
  input  logic         dr_done,
  input  logic         dr_error,
  output logic         dw_valid,
  input  logic         dw_ready,
  output logic [63:0]  dw_addr,
  output logic [8:0]   dw_beats,
  input  logic         dw_done,
  input  logic         dw_error,
  output logic         buf_clear,
  output logic         write_to_card,
  input  logic [9:0]   buf_count
);

  typedef enum logic [4:0] {
    S_IDLE,
    S_JUMP,
    S_DESC_WAIT,
    S_DESC_READ,
    S_DESC_CHECK,
    S_DESC_ACT,
    S_CMD_SEND,
    S_RSP_WAIT,
    S_MOVE_CALC,
    S_MOVE_MIN,
    S_MOVE_FIT,
    S_MOVE_WAIT,
    S_MOVE_ISSUE,
    S_MOVE_NEXT,
    S_SET_END,
    S_FINISH,
    S_ABORT,
    S_DCMD_SEND,
    S_DCMD_RSP
  } state_t;

  typedef enum logic [1:0] {
    EXPECT_CHAIN,
    EXPECT_CMD,
    EXPECT_TRAN
  } expect_t;

  localparam logic [2:0] ACT_CMD        = 3'b001;
  localparam logic [2:0] ACT_TRAN       = 3'b010;
  localparam logic [2:0] ACT_INTEGRATED = 3'b111;

  state_t  state;
  expect_t expect_kind;

  // DESCRIPTOR FIELDS
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] desc;
  // verilator lint_on UNUSEDSIGNAL
  logic         desc_valid_bit;
  logic         desc_end;
  logic [2:0]   desc_act;
  logic [15:0]  desc_blocks;
  logic [27:0]  desc_len_words;
  logic         desc_len_odd;
  logic [59:0]  desc_target;
  logic         desc_target_odd;

  assign desc_valid_bit  = desc[0];
  assign desc_end        = desc[1];
  assign desc_act        = desc[5:3];
  assign desc_blocks     = desc[31:16];
  assign desc_len_words  = desc[63:36];
  assign desc_len_odd    = desc[35:32] != 4'h0;
  assign desc_target     = desc[127:68];
  assign desc_target_odd = desc[67:64] != 4'h0;

  // ERROR SOURCES
  logic       desc_error;
  logic       axi_error;
  logic [7:0] err_now;
  logic       err_abort;
  logic       direct_wait;
  logic       abort_start;

  // A direct command that times out only ends, while a chain command that times out aborts the slot
  assign axi_error   = df_error | dr_error | dw_error;
  assign err_now     = {err_timeout, err_rx_overflow, desc_error, axi_error, err_unexpected, err_bad_symbol,
                        err_crc7, err_crc16};
  assign err_abort   = (err_now[6:0] != 7'd0) | (err_timeout & !direct_wait);
  assign abort_start = (state != S_IDLE) & (state != S_ABORT) & (err_abort | abort_req);

  // CHAIN AND SET STATE
  logic [59:0] chain_next;               // next integrated descriptor, 16-byte units
  logic        chain_end;
  logic [59:0] jump_addr;
  logic        jump_single;
  logic        chk_bad;
  logic [28:0] sum_words;
  logic [28:0] sum_next;
  logic [20:0] total_words;
  logic        rsp_seen;
  logic        xfer_seen;
  logic        abort_done_seen;
  logic        set_data;
  logic        direct_busy;              // direct command sent during a data phase, not yet done

  assign direct_wait = direct_busy | (state == S_DCMD_RSP);

  // RING AND PREFETCH
  logic [5:0]  rd_ptr;                   // descriptors consumed since the last ring clear
  logic [5:0]  req_cnt;                  // descriptors requested since the last ring clear
  logic        pf_on;
  logic        pf_single;
  logic        pf_first;
  logic [59:0] pf_addr;
  logic        df_out;
  logic [1:0]  settle;
  logic        pf_ok;
  logic [3:0]  pf_beats;
  logic [5:0]  ring_used;
  logic [5:0]  ring_space;
  logic [3:0]  page_room;
  logic [3:0]  pf_beats_next;
  logic        df_handshake;

  assign ring_used    = req_cnt - rd_ptr;
  assign ring_space   = 6'd32 - ring_used;
  assign page_room    = (pf_addr[7:3] == 5'h1F) ? 4'd8 - {1'b0, pf_addr[2:0]} : 4'd8;
  assign df_handshake = df_valid & df_ready;

  always_comb begin
    pf_beats_next = page_room;
    if (ring_space < {2'b00, pf_beats_next}) begin
      pf_beats_next = ring_space[3:0];
    end
    if (pf_single) begin
      pf_beats_next = 4'd1;
    end
  end

  // Fetches within a set stop at a 4 KB boundary until the engine has used every fetched descriptor
  // and waits for more. Reading past a set's end into an unmapped page would raise a false AXI error.
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_ok    <= 1'b0;
      pf_beats <= 4'd1;
    end else begin
      pf_ok    <= pf_on & (ring_space != 6'd0) & (settle == 2'd0)
                  & (~pf_single | (req_cnt == 6'd0))
                  & ((pf_addr[7:0] != 8'h00) | pf_first | ((state == S_DESC_WAIT) & (rd_ptr == req_cnt)));
      pf_beats <= pf_beats_next;
    end
  end

  // DATA MOVE STATE
  logic [59:0] tran_addr;
  logic [27:0] tran_left;                // 16-byte words left in the current TRAN
  logic        tran_end;
  logic [8:0]  moved;                    // words moved in the set, modulo one window
  logic [8:0]  limit_a;
  logic [8:0]  limit_b;
  logic [8:0]  burst;
  logic [9:0]  count_q;
  logic        fits;
  logic        dr_out;
  logic        dw_out;
  logic [2:0]  io_settle;
  logic [8:0]  page_words;
  logic [8:0]  left_words;
  logic [8:0]  window_words;
  logic [59:0] move_addr;                // shared by both directions
  logic [8:0]  move_beats;

  assign dr_addr  = {move_addr, 4'h0};
  assign dw_addr  = {move_addr, 4'h0};
  assign dr_beats = move_beats;
  assign dw_beats = move_beats;

  assign page_words   = 9'd256 - {1'b0, tran_addr[7:0]};
  assign left_words   = (tran_left[27:8] != 20'd0) ? 9'd256 : {1'b0, tran_left[7:0]};
  assign window_words = moved[8] ? 9'd256 - {1'b0, moved[7:0]} : 9'd256;

  // The buffer count arrives late after a burst completes (master, buffer and input registers), so
  // a new burst waits io_settle clocks after the previous one is done before the room check is used.
  always_ff @(posedge clk) begin
    count_q <= buf_count;
    if (write_to_card) begin
      fits <= ({1'b0, count_q} + {2'b00, burst}) <= 11'd512;
    end else begin
      fits <= count_q >= {1'b0, burst};
    end
  end

  // MAIN SEQUENCE
  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= S_IDLE;
      expect_kind     <= EXPECT_CHAIN;
      aborting        <= 1'b0;
      abort           <= 1'b0;
      abort_done_seen <= 1'b0;
      cmd_valid       <= 1'b0;
      df_valid        <= 1'b0;
      dr_valid        <= 1'b0;
      dw_valid        <= 1'b0;
      desc_rd_req     <= 1'b0;
      desc_clear      <= 1'b1;
      buf_clear       <= 1'b1;
      write_to_card   <= 1'b0;
      evt_xfer_done   <= 1'b0;
      evt_aborted     <= 1'b0;
      desc_error      <= 1'b0;
      pf_on           <= 1'b0;
      pf_single       <= 1'b0;
      pf_first        <= 1'b0;
      df_out          <= 1'b0;
      dr_out          <= 1'b0;
      dw_out          <= 1'b0;
      io_settle       <= '0;
      settle          <= '0;
      rd_ptr          <= '0;
      req_cnt         <= '0;
      rsp_seen        <= 1'b0;
      xfer_seen       <= 1'b0;
      chain_end       <= 1'b0;
      set_data        <= 1'b0;
      direct_busy     <= 1'b0;
    end else begin
      desc_rd_req   <= 1'b0;
      desc_clear    <= 1'b0;
      buf_clear     <= 1'b0;
      evt_xfer_done <= 1'b0;
      evt_aborted   <= 1'b0;
      desc_error    <= 1'b0;

      // outstanding bursts, tracked by handshake so that an abort never loses one
      if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end
      if (df_handshake) begin
        df_valid <= 1'b0;
        df_out   <= 1'b1;
        req_cnt  <= req_cnt + {2'b00, df_beats};
        pf_addr  <= pf_addr + {56'd0, df_beats};
        pf_first <= 1'b0;
      end else if (df_done) begin
        df_out <= 1'b0;
      end
      if (dr_valid & dr_ready) begin
        dr_valid <= 1'b0;
        dr_out   <= 1'b1;
      end else if (dr_done) begin
        dr_out <= 1'b0;
      end
      if (dw_valid & dw_ready) begin
        dw_valid <= 1'b0;
        dw_out   <= 1'b1;
      end else if (dw_done) begin
        dw_out <= 1'b0;
      end
      if (dr_done | dw_done) begin
        io_settle <= 3'd7;
      end else if (io_settle != 3'd0) begin
        io_settle <= io_settle - 3'd1;
      end
      if (rsp_valid) begin
        rsp_seen <= 1'b1;
      end
      if (xfer_done) begin
        xfer_seen <= 1'b1;
      end
      if (abort_done) begin
        abort_done_seen <= 1'b1;
      end

      // A direct command during a data phase uses the command port, which the chain leaves free
      // until the set ends. The registers pass one only while cmd_open is seen.
      if (dcmd_valid & (state != S_IDLE) & !aborting & !abort_start) begin
        cmd_index   <= dcmd_index;
        cmd_arg     <= dcmd_arg;
        cmd_resp    <= dcmd_resp;
        cmd_data    <= 1'b0;
        cmd_write   <= 1'b0;
        cmd_blocks  <= '0;
        cmd_valid   <= 1'b1;
        direct_busy <= 1'b1;
      end
      if (direct_busy & cmd_valid & cmd_ready) begin
        cmd_valid   <= 1'b0;
        direct_busy <= cmd_resp;
      end
      if (direct_busy & !cmd_valid & (rsp_valid | err_timeout)) begin
        direct_busy <= 1'b0;
      end

      // prefetch issue
      if (pf_ok & pf_on & ~df_valid & ~df_out & (settle == 2'd0) & ~abort_start) begin
        df_valid <= 1'b1;
        df_addr  <= {pf_addr, 4'h0};
        df_beats <= pf_beats;
      end

      if (abort_start) begin
        state           <= S_ABORT;
        aborting        <= 1'b1;
        abort           <= 1'b1;
        abort_done_seen <= 1'b0;
        pf_on           <= 1'b0;
        cmd_valid       <= 1'b0;
        direct_busy     <= 1'b0;
        df_valid        <= 1'b0;
        dr_valid        <= 1'b0;
        dw_valid        <= 1'b0;
      end else begin
        unique case (state)
          S_IDLE: begin
            if (start) begin
              chain_next  <= desc_addr[63:4];
              jump_addr   <= desc_addr[63:4];
              jump_single <= 1'b1;
              expect_kind <= EXPECT_CHAIN;
              state       <= S_JUMP;
            end else if (dcmd_valid) begin
              cmd_index  <= dcmd_index;
              cmd_arg    <= dcmd_arg;
              cmd_resp   <= dcmd_resp;
              cmd_data   <= 1'b0;
              cmd_write  <= 1'b0;
              cmd_blocks <= '0;
              cmd_valid  <= 1'b1;
              rsp_seen   <= 1'b0;
              state      <= S_DCMD_SEND;
            end
          end

          // The ring is cleared only once every requested descriptor has landed, because a late
          // staging beat would otherwise be written after the clear.
          S_JUMP: begin
            pf_on <= 1'b0;
            if (~df_valid & ~df_out & (desc_written == req_cnt)) begin
              desc_clear <= 1'b1;
              rd_ptr     <= '0;
              req_cnt    <= '0;
              pf_addr    <= jump_addr;
              pf_single  <= jump_single;
              pf_first   <= 1'b1;
              pf_on      <= 1'b1;
              settle     <= 2'd3;
              state      <= S_DESC_WAIT;
            end
          end

          S_DESC_WAIT: begin
            if ((settle == 2'd0) & (desc_written != rd_ptr) & !(direct_busy & (expect_kind == EXPECT_CMD))) begin
              desc_rd_req   <= 1'b1;
              desc_rd_index <= rd_ptr[4:0];
              state         <= S_DESC_READ;
            end
          end

          S_DESC_READ: begin
            if (desc_rd_valid) begin
              desc   <= desc_rd_data;
              rd_ptr <= rd_ptr + 6'd1;
              state  <= S_DESC_CHECK;
            end
          end

          S_DESC_CHECK: begin
            sum_next <= sum_words + {1'b0, desc_len_words};
            unique case (expect_kind)
              EXPECT_CHAIN: chk_bad <= ~desc_valid_bit | (desc_act != ACT_INTEGRATED) | desc_target_odd;
              EXPECT_CMD:   chk_bad <= ~desc_valid_bit | (desc_act != ACT_CMD)
                                       | ((desc_blocks == 16'd0) != desc_end);
              default:      chk_bad <= ~desc_valid_bit | (desc_act != ACT_TRAN) | desc_target_odd
                                       | desc_len_odd | (desc_len_words == 28'd0);
            endcase
            state <= S_DESC_ACT;
          end

          S_DESC_ACT: begin
            if (desc_end) begin
              pf_on <= 1'b0;
            end
            if (chk_bad) begin
              desc_error <= 1'b1;
            end else begin
              unique case (expect_kind)
                EXPECT_CHAIN: begin
                  chain_end   <= desc_end;
                  chain_next  <= chain_next + 60'd1;
                  jump_addr   <= desc_target;
                  jump_single <= 1'b0;
                  expect_kind <= EXPECT_CMD;
                  state       <= S_JUMP;
                end
                EXPECT_CMD: begin
                  cmd_index     <= desc[13:8];
                  cmd_resp      <= desc[14];
                  cmd_write     <= desc[15];
                  cmd_blocks    <= desc_blocks;
                  cmd_data      <= desc_blocks != 16'd0;
                  cmd_arg       <= desc[95:64];
                  cmd_valid     <= 1'b1;
                  write_to_card <= desc[15];
                  set_data      <= desc_blocks != 16'd0;
                  buf_clear     <= 1'b1;
                  total_words   <= {desc_blocks, 5'd0};
                  sum_words     <= '0;
                  moved         <= '0;
                  rsp_seen      <= 1'b0;
                  xfer_seen     <= 1'b0;
                  expect_kind   <= EXPECT_TRAN;
                  state         <= S_CMD_SEND;
                end
                default: begin
                  if ((sum_next > {8'd0, total_words}) | (desc_end & (sum_next != {8'd0, total_words}))) begin
                    desc_error <= 1'b1;
                  end else begin
                    sum_words <= sum_next;
                    tran_addr <= desc_target;
                    tran_left <= desc_len_words;
                    tran_end  <= desc_end;
                    state     <= S_MOVE_CALC;
                  end
                end
              endcase
            end
          end

          S_CMD_SEND: begin
            if (cmd_ready) begin
              cmd_valid <= 1'b0;
              if (cmd_resp) begin
                state <= S_RSP_WAIT;
              end else if (cmd_data) begin
                state <= S_DESC_WAIT;
              end else begin
                state <= S_SET_END;
              end
            end
          end

          S_RSP_WAIT: begin
            if (rsp_seen) begin
              state <= cmd_data ? S_DESC_WAIT : S_SET_END;
            end
          end

          S_MOVE_CALC: begin
            limit_a <= (page_words < left_words) ? page_words : left_words;
            limit_b <= window_words;
            state   <= S_MOVE_MIN;
          end

          S_MOVE_MIN: begin
            burst <= (limit_a < limit_b) ? limit_a : limit_b;
            state <= S_MOVE_FIT;
          end

          S_MOVE_FIT: begin
            state <= S_MOVE_WAIT;
          end

          S_MOVE_WAIT: begin
            if (fits & ~dr_out & ~dw_out & (io_settle == 3'd0)) begin
              dr_valid   <= write_to_card;
              dw_valid   <= ~write_to_card;
              move_addr  <= tran_addr;
              move_beats <= burst;
              state      <= S_MOVE_ISSUE;
            end
          end

          S_MOVE_ISSUE: begin
            if ((dr_valid & dr_ready) | (dw_valid & dw_ready)) begin
              tran_addr <= tran_addr + {51'd0, burst};
              tran_left <= tran_left - {19'd0, burst};
              moved     <= moved + burst;
              state     <= S_MOVE_NEXT;
            end
          end

          S_MOVE_NEXT: begin
            if (tran_left != 28'd0) begin
              state <= S_MOVE_CALC;
            end else if (tran_end) begin
              state <= S_SET_END;
            end else begin
              state <= S_DESC_WAIT;
            end
          end

          S_SET_END: begin
            pf_on <= 1'b0;
            if (~dr_out & ~dw_out & (xfer_seen | ~set_data) & !direct_busy) begin
              if (chain_end) begin
                state <= S_FINISH;
              end else begin
                jump_addr   <= chain_next;
                jump_single <= 1'b1;
                expect_kind <= EXPECT_CHAIN;
                state       <= S_JUMP;
              end
            end
          end

          S_FINISH: begin
            if (~df_valid & ~df_out & !direct_busy) begin
              evt_xfer_done <= 1'b1;
              state         <= S_IDLE;
            end
          end

          S_ABORT: begin
            if (abort_done_seen & ~df_out & ~dr_out & ~dw_out & (desc_written == req_cnt)) begin
              desc_clear  <= 1'b1;
              rd_ptr      <= '0;
              req_cnt     <= '0;
              buf_clear   <= 1'b1;
              abort       <= 1'b0;
              aborting    <= 1'b0;
              evt_aborted <= 1'b1;
              state       <= S_IDLE;
            end
          end

          S_DCMD_SEND: begin
            if (cmd_ready) begin
              cmd_valid <= 1'b0;
              state     <= cmd_resp ? S_DCMD_RSP : S_IDLE;
            end
          end

          S_DCMD_RSP: begin
            if (rsp_seen | err_timeout) begin
              state <= S_IDLE;
            end
          end

          default: begin
            state <= S_IDLE;
          end
        endcase
      end
    end
  end

  assign busy = state != S_IDLE;

  // CMD is open while the set's data moves and no other command or response is outstanding
  always_comb begin
    unique case (state)
      S_DESC_WAIT, S_DESC_READ, S_DESC_CHECK, S_DESC_ACT, S_MOVE_CALC, S_MOVE_MIN, S_MOVE_FIT,
      S_MOVE_WAIT, S_MOVE_ISSUE, S_MOVE_NEXT, S_SET_END: begin
        cmd_open = (expect_kind == EXPECT_TRAN) & set_data & !xfer_seen & !cmd_valid & !direct_busy
                 & !aborting & !abort_start;
      end
      default: begin
        cmd_open = 1'b0;
      end
    endcase
  end

  // EVENTS TOWARD THE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_cmd_done <= 1'b0;
      evt_error    <= 1'b0;
      err_set      <= '0;
      resp_index   <= '0;
      resp_status  <= '0;
      blocks_done  <= '0;
    end else begin
      evt_cmd_done <= rsp_valid;
      evt_error    <= err_now != 8'd0;
      err_set      <= err_now;
      blocks_done  <= xfer_blocks;
      if (rsp_valid) begin
        resp_index  <= rsp_index;
        resp_status <= rsp_status;
      end
    end
  end

endmodule
