// Unit testbench for one ADMA engine with the descriptor store, the AXI master and models of the rest.
`timescale 1ns / 1ps
module sdhc_adma_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // REGISTER SIDE
  logic         start = 1'b0;
  logic [63:0]  desc_addr = '0;
  logic         dcmd_valid = 1'b0;
  logic [5:0]   dcmd_index = '0;
  logic [31:0]  dcmd_arg = '0;
  logic         dcmd_resp = 1'b0;
  logic         abort_req = 1'b0;
  logic         busy;
  logic         aborting;
  logic         cmd_open;
  logic         evt_xfer_done;
  logic         evt_cmd_done;
  logic         evt_error;
  logic         evt_aborted;
  logic [7:0]   err_set;
  logic [5:0]   resp_index;
  logic [31:0]  resp_status;
  logic [15:0]  blocks_done;

  // LINK SIDE
  logic         cmd_valid;
  logic         cmd_ready;
  logic [5:0]   cmd_index;
  logic [31:0]  cmd_arg;
  logic         cmd_resp;
  logic         cmd_data;
  logic         cmd_write;
  logic [15:0]  cmd_blocks;
  logic         rsp_valid = 1'b0;
  logic [5:0]   rsp_index = '0;
  logic [31:0]  rsp_status = '0;
  logic         xfer_done = 1'b0;
  logic [15:0]  xfer_blocks = '0;
  logic         link_abort;
  logic         abort_done = 1'b0;
  logic         link_timeout = 1'b0;

  // AXI AND STORE SIDE
  logic         df_valid;
  logic         df_ready;
  logic [63:0]  df_addr;
  logic [3:0]   df_beats;
  logic         df_done;
  logic         df_error;
  logic         desc_clear;
  logic [5:0]   desc_written;
  logic         desc_rd_req;
  logic [4:0]   desc_rd_index;
  logic         desc_rd_valid;
  logic [127:0] desc_rd_data;
  logic         dr_valid;
  logic         dr_ready;
  logic [63:0]  dr_addr;
  logic [8:0]   dr_beats;
  logic         dr_done;
  logic         dr_error;
  logic         dw_valid;
  logic         dw_ready;
  logic [63:0]  dw_addr;
  logic [8:0]   dw_beats;
  logic         dw_done;
  logic         dw_error;
  logic         buf_clear;
  logic         write_to_card;
  logic [9:0]   buf_count = '0;

  logic [1:0]   m_df_ready;
  logic [1:0]   m_df_done;
  logic [1:0]   m_df_error;
  logic [1:0]   m_dr_ready;
  logic [1:0]   m_dr_done;
  logic [1:0]   m_dr_error;
  logic [1:0]   m_dw_ready;
  logic [1:0]   m_dw_done;
  logic [1:0]   m_dw_error;
  logic [1:0]   buf_push;
  logic [127:0] buf_wdata;
  logic [1:0]   buf_pop;
  logic [127:0] buf_rdata = '0;
  logic [1:0]   buf_rvalid;
  logic         fill_valid;
  logic         fill_slot;
  logic [127:0] fill_data;
  logic         fill_ready;
  logic [3:0]   staging_free;
  logic [5:0]   written1;
  logic [1:0]   rd_valid;

  logic [3:0]   awid;
  logic [63:0]  awaddr;
  logic [7:0]   awlen;
  logic [2:0]   awsize;
  logic [1:0]   awburst;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic         awvalid;
  logic         awready;
  logic [127:0] wdata;
  logic [15:0]  wstrb;
  logic         wlast;
  logic         wvalid;
  logic         wready;
  logic [3:0]   bid;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready;
  logic [3:0]   arid;
  logic [63:0]  araddr;
  logic [7:0]   arlen;
  logic [2:0]   arsize;
  logic [1:0]   arburst;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic         arvalid;
  logic         arready;
  logic [3:0]   rid;
  logic [127:0] rdata;
  logic [1:0]   rresp;
  logic         rlast;
  logic         rvalid;
  logic         rready;

  int           ready_pct = 70;
  int           valid_pct = 80;
  int           errors = 0;

  // DEVICES
  sdhc_adma u_dut (
    .clk (clk), .rst (rst), .start (start), .desc_addr (desc_addr), .dcmd_valid (dcmd_valid),
    .dcmd_index (dcmd_index), .dcmd_arg (dcmd_arg), .dcmd_resp (dcmd_resp), .abort_req (abort_req),
    .busy (busy), .aborting (aborting), .cmd_open (cmd_open), .evt_xfer_done (evt_xfer_done), .evt_cmd_done (evt_cmd_done),
    .evt_error (evt_error), .evt_aborted (evt_aborted), .err_set (err_set), .resp_index (resp_index),
    .resp_status (resp_status), .blocks_done (blocks_done),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_index (cmd_index), .cmd_arg (cmd_arg),
    .cmd_resp (cmd_resp), .cmd_data (cmd_data), .cmd_write (cmd_write), .cmd_blocks (cmd_blocks),
    .rsp_valid (rsp_valid), .rsp_index (rsp_index), .rsp_status (rsp_status), .xfer_done (xfer_done),
    .xfer_blocks (xfer_blocks), .err_crc16 (1'b0), .err_crc7 (1'b0), .err_unexpected (1'b0),
    .err_bad_symbol (1'b0), .err_rx_overflow (1'b0), .err_timeout (link_timeout), .abort (link_abort), .abort_done (abort_done),
    .df_valid (df_valid), .df_ready (df_ready), .df_addr (df_addr), .df_beats (df_beats),
    .df_done (df_done), .df_error (df_error), .desc_clear (desc_clear), .desc_written (desc_written),
    .desc_rd_req (desc_rd_req), .desc_rd_index (desc_rd_index), .desc_rd_valid (desc_rd_valid),
    .desc_rd_data (desc_rd_data), .dr_valid (dr_valid), .dr_ready (dr_ready), .dr_addr (dr_addr),
    .dr_beats (dr_beats), .dr_done (dr_done), .dr_error (dr_error), .dw_valid (dw_valid),
    .dw_ready (dw_ready), .dw_addr (dw_addr), .dw_beats (dw_beats), .dw_done (dw_done),
    .dw_error (dw_error), .buf_clear (buf_clear), .write_to_card (write_to_card), .buf_count (buf_count)
  );

  assign df_ready      = m_df_ready[0];
  assign df_done       = m_df_done[0];
  assign df_error      = m_df_error[0];
  assign dr_ready      = m_dr_ready[0];
  assign dr_done       = m_dr_done[0];
  assign dr_error      = m_dr_error[0];
  assign dw_ready      = m_dw_ready[0];
  assign dw_done       = m_dw_done[0];
  assign dw_error      = m_dw_error[0];
  assign desc_rd_valid = rd_valid[0];

  sdhc_axi_master u_axi (
    .clk (clk), .rst (rst), .slot_rst (2'b00),
    .df_valid ({1'b0, df_valid}), .df_ready (m_df_ready), .df_addr0 (df_addr), .df_addr1 (64'd0),
    .df_beats0 (df_beats), .df_beats1 (4'd1), .df_done (m_df_done), .df_error (m_df_error),
    .dr_valid ({1'b0, dr_valid}), .dr_ready (m_dr_ready), .dr_addr0 (dr_addr), .dr_addr1 (64'd0),
    .dr_beats0 (dr_beats), .dr_beats1 (9'd1), .dr_done (m_dr_done), .dr_error (m_dr_error),
    .dw_valid ({1'b0, dw_valid}), .dw_ready (m_dw_ready), .dw_addr0 (dw_addr), .dw_addr1 (64'd0),
    .dw_beats0 (dw_beats), .dw_beats1 (9'd1), .dw_done (m_dw_done), .dw_error (m_dw_error),
    .buf_push (buf_push), .buf_wdata (buf_wdata), .buf_pop (buf_pop),
    .buf_rdata0 (buf_rdata), .buf_rdata1 (128'd0), .buf_rvalid (buf_rvalid),
    .fill_valid (fill_valid), .fill_slot (fill_slot), .fill_data (fill_data),
    .fill_ready (fill_ready), .staging_free (staging_free),
    .m_axi_awid (awid), .m_axi_awaddr (awaddr), .m_axi_awlen (awlen), .m_axi_awsize (awsize),
    .m_axi_awburst (awburst), .m_axi_awcache (awcache), .m_axi_awprot (awprot),
    .m_axi_awvalid (awvalid), .m_axi_awready (awready),
    .m_axi_wdata (wdata), .m_axi_wstrb (wstrb), .m_axi_wlast (wlast), .m_axi_wvalid (wvalid),
    .m_axi_wready (wready), .m_axi_bid (bid), .m_axi_bresp (bresp), .m_axi_bvalid (bvalid),
    .m_axi_bready (bready), .m_axi_arid (arid), .m_axi_araddr (araddr), .m_axi_arlen (arlen),
    .m_axi_arsize (arsize), .m_axi_arburst (arburst), .m_axi_arcache (arcache),
    .m_axi_arprot (arprot), .m_axi_arvalid (arvalid), .m_axi_arready (arready),
    .m_axi_rid (rid), .m_axi_rdata (rdata), .m_axi_rresp (rresp), .m_axi_rlast (rlast),
    .m_axi_rvalid (rvalid), .m_axi_rready (rready)
  );

  sdhc_desc_buf u_desc (
    .clk (clk), .rst (rst), .fill_valid (fill_valid), .fill_slot (fill_slot), .fill_data (fill_data),
    .fill_ready (fill_ready), .slot_clear ({1'b0, desc_clear}), .written0 (desc_written),
    .written1 (written1), .rd_req ({1'b0, desc_rd_req}), .rd_index0 (desc_rd_index),
    .rd_index1 (5'd0), .rd_valid (rd_valid), .rd_desc (desc_rd_data), .staging_free (staging_free)
  );

  sdhc_axi_master_mem u_mem (
    .clk (clk), .rst (rst), .ready_pct (ready_pct), .valid_pct (valid_pct),
    .err_base (64'h0000_0001_0000_0000),
    .awid (awid), .awaddr (awaddr), .awlen (awlen), .awsize (awsize), .awburst (awburst),
    .awvalid (awvalid), .awready (awready), .wdata (wdata), .wstrb (wstrb), .wlast (wlast),
    .wvalid (wvalid), .wready (wready), .bid (bid), .bresp (bresp), .bvalid (bvalid), .bready (bready),
    .arid (arid), .araddr (araddr), .arlen (arlen), .arsize (arsize), .arburst (arburst),
    .arvalid (arvalid), .arready (arready), .rid (rid), .rdata (rdata), .rresp (rresp),
    .rlast (rlast), .rvalid (rvalid), .rready (rready)
  );

  // DATA BUFFER MODEL
  // One 512-word queue. The AXI side reads with a latency of two clocks, the link side at once.
  logic [127:0] buffer [$];
  logic         pop_d1;
  logic [127:0] pop_word_d1;
  logic         link_pop;
  logic         link_push;
  logic [127:0] link_word;
  logic [127:0] card_got [$];            // words the card received

  always @(posedge clk) begin
    if (rst || buf_clear) begin
      buffer.delete();
      pop_d1        <= 1'b0;
      buf_rvalid[0] <= 1'b0;
    end else begin
      if (buf_push[0]) begin
        buffer.push_back(buf_wdata);
      end
      pop_d1        <= buf_pop[0];
      buf_rvalid[0] <= pop_d1;
      buf_rdata     <= pop_word_d1;
      if (buf_pop[0]) begin
        if (buffer.size() == 0) begin
          $display("ERROR tb: AXI side popped an empty buffer");
          errors++;
        end else begin
          pop_word_d1 <= buffer.pop_front();
        end
      end
      if (link_pop) begin
        card_got.push_back(buffer.pop_front());
      end
      if (link_push) begin
        buffer.push_back(link_word);
      end
      if (buffer.size() > 512) begin
        $display("ERROR tb: buffer overflow, %0d words", buffer.size());
        errors++;
      end
    end
    buf_count <= 10'(buffer.size());
  end
  assign buf_rvalid[1] = 1'b0;

  // LINK MODEL
  // The card answers each command after a delay. A card write takes a window once its whole payload
  // is buffered, and a card read fills a window only into an empty buffer, as the link core does.
  typedef enum {L_IDLE, L_RSP, L_WRITE, L_READ, L_ABORT} lstate_t;
  lstate_t     lstate = L_IDLE;
  int          ldelay;
  int          blocks_left;
  int          window_left;
  int          blocks_moved;
  logic        l_write;
  logic        l_data;
  logic [31:0] card_seq = 32'h1000;
  int          cmds_seen = 0;
  int          abort_count = 0;
  logic [5:0]  last_index;
  logic [31:0] last_arg;
  logic [15:0] last_blocks;
  logic        last_write;
  bit          silent = 1'b0;            // the card answers no command, so each response times out

  always @(posedge clk) begin
    rsp_valid  <= 1'b0;
    link_timeout <= 1'b0;
    xfer_done  <= 1'b0;
    abort_done <= 1'b0;
    link_pop   <= 1'b0;
    link_push  <= 1'b0;
    cmd_ready  <= ($urandom % 2) == 0;
    if (rst) begin
      lstate    = L_IDLE;
      cmd_ready <= 1'b0;
    end else if (link_abort && lstate != L_ABORT) begin
      lstate = L_ABORT;
      ldelay = 8;
      abort_count++;
    end else begin
      case (lstate)
        L_IDLE: begin
          if (cmd_valid && cmd_ready) begin
            cmds_seen++;
            last_index  = cmd_index;
            last_arg    = cmd_arg;
            last_blocks = cmd_blocks;
            last_write  = cmd_write;
            l_write     = cmd_write;
            l_data      = cmd_data;
            blocks_left = int'(cmd_blocks);
            blocks_moved = 0;
            window_left = 0;
            xfer_blocks <= '0;
            if (cmd_resp) begin
              ldelay = 15;
              lstate = L_RSP;
            end else if (cmd_data) begin
              lstate = cmd_write ? L_WRITE : L_READ;
            end
          end
        end
        L_RSP: begin
          ldelay--;
          if (ldelay == 0 && silent) begin
            link_timeout <= 1'b1;
            lstate = L_IDLE;
          end else if (ldelay == 0) begin
            rsp_valid  <= 1'b1;
            rsp_index  <= last_index;
            rsp_status <= last_arg ^ 32'h0000_0900;
            lstate = !l_data ? L_IDLE : (l_write ? L_WRITE : L_READ);
          end
        end
        L_WRITE: begin
          if (window_left == 0 && blocks_left > 0) begin
            if (buf_count >= 10'((blocks_left > 16 ? 16 : blocks_left) * 32) && !link_pop) begin
              window_left = (blocks_left > 16 ? 16 : blocks_left) * 32;
            end
          end else if (window_left > 0 && ($urandom % 4) != 0) begin
            link_pop <= 1'b1;
            window_left--;
            if (window_left % 32 == 0) begin
              blocks_left--;
              blocks_moved++;
              xfer_blocks <= 16'(blocks_moved);
            end
          end else if (blocks_left == 0) begin
            xfer_done <= 1'b1;
            lstate = L_IDLE;
          end
        end
        L_READ: begin
          if (window_left == 0 && blocks_left > 0) begin
            if (buf_count == 10'd0 && buffer.size() == 0 && !link_push) begin
              window_left = (blocks_left > 16 ? 16 : blocks_left) * 32;
            end
          end else if (window_left > 0 && ($urandom % 2) == 0) begin
            link_push <= 1'b1;
            link_word <= {card_seq, ~card_seq, card_seq ^ 32'hC0DE_0000, card_seq + 32'd7};
            card_seq = card_seq + 1;
            window_left--;
            if (window_left % 32 == 0) begin
              blocks_left--;
              blocks_moved++;
              xfer_blocks <= 16'(blocks_moved);
            end
          end else if (blocks_left == 0 && window_left == 0) begin
            xfer_done <= 1'b1;
            lstate = L_IDLE;
          end
        end
        L_ABORT: begin
          if (ldelay > 0) begin
            ldelay--;
            if (ldelay == 0) begin
              abort_done <= 1'b1;
            end
          end else if (!link_abort) begin
            lstate = L_IDLE;
          end
        end
        default: lstate = L_IDLE;
      endcase
    end
  end

  // EVENT COUNTERS
  int n_xfer_done = 0;
  int n_cmd_done = 0;
  int n_error = 0;
  int n_aborted = 0;
  logic [7:0] err_seen = '0;
  always @(posedge clk) begin
    if (!rst) begin
      n_xfer_done += int'(evt_xfer_done);
      n_cmd_done  += int'(evt_cmd_done);
      n_error     += int'(evt_error);
      n_aborted   += int'(evt_aborted);
      err_seen    = err_seen | err_set;
      if (evt_cmd_done && resp_status != (last_arg ^ 32'h0000_0900)) begin
        $display("ERROR tb: response status %h not passed on", resp_status);
        errors++;
      end
    end
  end

  // DATA BURST LOG
  logic [63:0] ar_log [$];
  logic [63:0] aw_log [$];
  always @(posedge clk) begin
    if (!rst && arvalid && arready && !arid[1]) begin
      ar_log.push_back({araddr[55:0], arlen});
    end
    if (!rst && awvalid && awready) begin
      aw_log.push_back({awaddr[55:0], awlen});
    end
  end

  task automatic check_bursts(string name, ref logic [63:0] got [$], input logic [63:0] want [$]);
    if (got != want) begin
      $display("ERROR tb: %s bursts differ", name);
      foreach (got[i]) $display("        got  addr %h beats %0d", got[i][63:8], int'(got[i][7:0]) + 1);
      errors++;
    end else begin
      $display("INFO  %s bursts: %0d as expected", name, want.size());
    end
  endtask

  function automatic logic [63:0] burst(logic [63:0] addr, int beats);
    return {addr[55:0], 8'(beats - 1)};
  endfunction

  // DESCRIPTOR HELPERS
  function automatic logic [127:0] d_integrated(logic [63:0] set_addr, bit last);
    return {set_addr, 56'd0, 2'b00, 3'b111, 1'b0, last, 1'b1};
  endfunction

  function automatic logic [127:0] d_cmd(logic [5:0] index, bit resp, bit write, logic [15:0] blocks,
                                         logic [31:0] arg, bit last);
    return {32'd0, arg, 32'd0, blocks, write, resp, index, 2'b00, 3'b001, 1'b0, last, 1'b1};
  endfunction

  function automatic logic [127:0] d_tran(logic [63:0] addr, logic [31:0] len, bit last);
    return {addr, len, 16'd0, 8'd0, 2'b00, 3'b010, 1'b0, last, 1'b1};
  endfunction

  task automatic put(logic [63:0] addr, logic [127:0] d);
    u_mem.poke(addr, d);
  endtask

  task automatic run_chain(logic [63:0] chain, int limit);
    @(negedge clk);
    desc_addr = chain;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    @(negedge clk);
    for (int t = 0; t < limit && busy; t++) @(negedge clk);
    if (busy) begin
      $display("ERROR tb: engine still busy after %0d clocks", limit);
      errors++;
    end
    repeat (3) @(negedge clk);
  endtask

  task automatic expect_events(string name, int xfer, int cmd, int err, int aborted);
    if (n_xfer_done != xfer || n_cmd_done != cmd || n_error != err || n_aborted != aborted) begin
      $display("ERROR tb: %s events xfer %0d cmd %0d error %0d aborted %0d, expected %0d %0d %0d %0d",
               name, n_xfer_done, n_cmd_done, n_error, n_aborted, xfer, cmd, err, aborted);
      errors++;
    end else begin
      $display("INFO  %s: events as expected", name);
    end
    n_xfer_done = 0;
    n_cmd_done = 0;
    n_error = 0;
    n_aborted = 0;
  endtask

  task automatic check_span(string name, logic [63:0] addr, int words, ref logic [127:0] got [$], input int first);
    for (int k = 0; k < words; k++) begin
      if (first + k >= got.size()) begin
        $display("ERROR tb: %s word %0d missing", name, k);
        errors++;
        break;
      end else if (u_mem.peek(addr + 64'(k) * 64'd16) !== got[first + k]) begin
        $display("ERROR tb: %s word %0d at %h wrong", name, k, addr + 64'(k) * 64'd16);
        errors++;
        break;
      end
    end
  endtask

  // SEQUENCE
  logic [127:0] expect_read [$];
  initial begin
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    // Two sets: a card write of 3 blocks from two TRANs, the first across a 4 KB line, then a card
    // read of 20 blocks (two windows) into two TRANs, with set 2 itself straddling a page.
    put(64'h0001_0000, d_integrated(64'h0002_0000, 1'b0));
    put(64'h0001_0010, d_integrated(64'h0003_0FE0, 1'b1));
    put(64'h0002_0000, d_cmd(6'd25, 1'b1, 1'b1, 16'd3, 32'h0000_0400, 1'b0));
    put(64'h0002_0010, d_tran(64'h0004_0F80, 32'h200, 1'b0));
    put(64'h0002_0020, d_tran(64'h0005_0000, 32'h400, 1'b1));
    put(64'h0003_0FE0, d_cmd(6'd18, 1'b1, 1'b0, 16'd20, 32'h0000_0800, 1'b0));
    put(64'h0003_0FF0, d_tran(64'h0006_0800, 32'h1880, 1'b0));
    put(64'h0003_1000, d_tran(64'h0007_0000, 32'hF80, 1'b1));
    $display("INFO  two-set chain");
    run_chain(64'h0001_0000, 40000);
    expect_events("two-set chain", 1, 2, 0, 0);
    if (cmds_seen != 2 || last_index != 6'd18 || last_blocks != 16'd20 || last_write) begin
      $display("ERROR tb: commands seen %0d, last index %0d blocks %0d", cmds_seen, last_index, last_blocks);
      errors++;
    end
    if (card_got.size() != 96) begin
      $display("ERROR tb: card received %0d words, expected 96", card_got.size());
      errors++;
    end
    check_span("card write TRAN 1", 64'h0004_0F80, 32, card_got, 0);
    check_span("card write TRAN 2", 64'h0005_0000, 64, card_got, 32);
    for (int k = 0; k < 640; k++) begin
      logic [31:0] seq;
      seq = 32'h1000 + 32'(k);
      expect_read.push_back({seq, ~seq, seq ^ 32'hC0DE_0000, seq + 32'd7});
    end
    for (int k = 0; k < 392; k++) begin
      if (u_mem.peek(64'h0006_0800 + 64'(k) * 64'd16) !== expect_read[k]) begin
        $display("ERROR tb: card read TRAN 1 word %0d wrong", k);
        errors++;
        break;
      end
    end
    for (int k = 0; k < 248; k++) begin
      if (u_mem.peek(64'h0007_0000 + 64'(k) * 64'd16) !== expect_read[392 + k]) begin
        $display("ERROR tb: card read TRAN 2 word %0d wrong", k);
        errors++;
        break;
      end
    end
    check_bursts("card write reads", ar_log,
                 '{burst(64'h4_0F80, 8), burst(64'h4_1000, 24), burst(64'h5_0000, 64)});
    check_bursts("card read writes", aw_log,
                 '{burst(64'h6_0800, 128), burst(64'h6_1000, 256), burst(64'h6_2000, 8),
                   burst(64'h7_0000, 120), burst(64'h7_0780, 128)});
    if (resp_index != 6'd18 || blocks_done != 16'd20) begin
      $display("ERROR tb: resp_index %0d blocks_done %0d", resp_index, blocks_done);
      errors++;
    end

    // A set whose command descriptor is not valid.
    $display("INFO  invalid command descriptor");
    put(64'h0008_0000, d_integrated(64'h0008_1000, 1'b1));
    put(64'h0008_1000, d_cmd(6'd17, 1'b1, 1'b0, 16'd1, 32'h0, 1'b0) & ~128'd1);
    err_seen = '0;
    run_chain(64'h0008_0000, 5000);
    expect_events("invalid command descriptor", 0, 0, 1, 1);
    if (err_seen != 8'b0010_0000) begin
      $display("ERROR tb: error bits %b, expected DESC", err_seen);
      errors++;
    end

    // TRAN lengths that fall short of the block count.
    $display("INFO  short TRAN lengths");
    put(64'h0009_0000, d_integrated(64'h0009_1000, 1'b1));
    put(64'h0009_1000, d_cmd(6'd24, 1'b0, 1'b1, 16'd2, 32'h0, 1'b0));
    put(64'h0009_1010, d_tran(64'h000A_0000, 32'h200, 1'b1));
    err_seen = '0;
    run_chain(64'h0009_0000, 5000);
    expect_events("short TRAN lengths", 0, 0, 1, 1);
    if (err_seen != 8'b0010_0000) begin
      $display("ERROR tb: error bits %b, expected DESC", err_seen);
      errors++;
    end

    // Abort in the middle of a long card read, then the first chain again.
    $display("INFO  abort during a card read");
    put(64'h000B_0000, d_integrated(64'h000B_1000, 1'b1));
    put(64'h000B_1000, d_cmd(6'd18, 1'b0, 1'b0, 16'd64, 32'h0, 1'b0));
    put(64'h000B_1010, d_tran(64'h0010_0000, 32'h8000, 1'b1));
    @(negedge clk);
    desc_addr = 64'h000B_0000;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (1500) @(negedge clk);
    abort_req = 1'b1;
    @(negedge clk);
    abort_req = 1'b0;
    for (int t = 0; t < 5000 && busy; t++) @(negedge clk);
    repeat (3) @(negedge clk);
    if (busy || abort_count == 0) begin
      $display("ERROR tb: abort did not finish (busy %0b, link aborts %0d)", busy, abort_count);
      errors++;
    end
    expect_events("abort during a card read", 0, 0, 0, 1);
    card_got.delete();
    card_seq = 32'h1000;
    for (int k = 0; k < 640; k++) begin
      u_mem.poke(64'h0006_0800 + 64'(k) * 64'd16, '0);
    end
    u_mem.mem.delete(64'h0007_0000 >> 4);
    $display("INFO  two-set chain after the abort");
    run_chain(64'h0001_0000, 40000);
    expect_events("two-set chain after the abort", 1, 2, 0, 0);
    check_span("card write TRAN 1 again", 64'h0004_0F80, 32, card_got, 0);
    for (int k = 0; k < 392; k++) begin
      if (u_mem.peek(64'h0006_0800 + 64'(k) * 64'd16) !== expect_read[k]) begin
        $display("ERROR tb: card read TRAN 1 word %0d wrong after abort", k);
        errors++;
        break;
      end
    end

    // A card write whose data read gets an error response.
    $display("INFO  AXI error response");
    put(64'h000C_0000, d_integrated(64'h000C_1000, 1'b1));
    put(64'h000C_1000, d_cmd(6'd25, 1'b0, 1'b1, 16'd1, 32'h0, 1'b0));
    put(64'h000C_1010, d_tran(64'h0001_0000_2000, 32'h200, 1'b1));
    err_seen = '0;
    run_chain(64'h000C_0000, 5000);
    expect_events("AXI error response", 0, 0, 1, 1);
    if (err_seen != 8'b0001_0000) begin
      $display("ERROR tb: error bits %b, expected AXI_RESP", err_seen);
      errors++;
    end

    // Direct command with a response.
    $display("INFO  direct command");
    @(negedge clk);
    dcmd_valid = 1'b1;
    dcmd_index = 6'd13;
    dcmd_arg   = 32'h1234_0000;
    dcmd_resp  = 1'b1;
    @(negedge clk);
    dcmd_valid = 1'b0;
    for (int t = 0; t < 200 && busy; t++) @(negedge clk);
    repeat (3) @(negedge clk);
    expect_events("direct command", 0, 1, 0, 0);
    if (resp_index != 6'd13 || last_blocks != 16'd0) begin
      $display("ERROR tb: direct command index %0d blocks %0d", resp_index, last_blocks);
      errors++;
    end

    // Response timeouts. A direct command only ends, while a chain command aborts the slot.
    $display("INFO  direct command timeout");
    silent = 1'b1;
    err_seen = '0;
    @(negedge clk);
    dcmd_valid = 1'b1;
    dcmd_index = 6'd8;
    dcmd_arg   = 32'h0000_01AA;
    dcmd_resp  = 1'b1;
    @(negedge clk);
    dcmd_valid = 1'b0;
    for (int t = 0; t < 200 && busy; t++) @(negedge clk);
    repeat (3) @(negedge clk);
    if (busy || aborting) begin
      $display("ERROR tb: engine busy after a direct command timed out");
      errors++;
    end
    expect_events("direct command timeout", 0, 0, 1, 0);
    if (err_seen != 8'b1000_0000 || resp_index != 6'd13) begin
      $display("ERROR tb: error bits %b and response index %0d after a direct timeout", err_seen, resp_index);
      errors++;
    end

    $display("INFO  chain command timeout");
    put(64'h000D_0000, d_integrated(64'h000D_1000, 1'b1));
    put(64'h000D_1000, d_cmd(6'd18, 1'b1, 1'b0, 16'd1, 32'h0, 1'b0));
    put(64'h000D_1010, d_tran(64'h0011_0000, 32'h200, 1'b1));
    err_seen = '0;
    abort_count = 0;
    run_chain(64'h000D_0000, 5000);
    expect_events("chain command timeout", 0, 0, 1, 1);
    if (err_seen != 8'b1000_0000 || abort_count != 1) begin
      $display("ERROR tb: error bits %b and %0d link aborts after a chain timeout", err_seen, abort_count);
      errors++;
    end
    silent = 1'b0;

    errors += u_mem.errors;
    if (errors == 0) begin
      $display("PASS sdhc_adma_tb");
    end else begin
      $display("FAIL sdhc_adma_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL sdhc_adma_tb: timeout");
    $finish;
  end

endmodule
