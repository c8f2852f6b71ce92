// AXI4 master shared by both slots for descriptor fetches and data bursts.
module sdhc_axi_master (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   slot_rst,
  input  logic [1:0]   df_valid,
  output logic [1:0]   df_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  df_addr0,
  input  logic [63:0]  df_addr1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [3:0]   df_beats0,
  input  logic [3:0]   df_beats1,
  output logic [1:0]   df_done,
  output logic [1:0]   df_error,
  input  logic [1:0]   dr_valid,
  output logic [1:0]   dr_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  dr_addr0,
  input  logic [63:0]  dr_addr1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]   dr_beats0,
  input  logic [8:0]   dr_beats1,
  output logic [1:0]   dr_done,
  output logic [1:0]   dr_error,
  input  logic [1:0]   dw_valid,
  output logic [1:0]   dw_ready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]  dw_addr0,
  input  logic [63:0]  dw_addr1,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [8:0]   dw_beats0,
  input  logic [8:0]   dw_beats1,
  output logic [1:0]   dw_done,
  output logic [1:0]   dw_error,
  output logic [1:0]   buf_push,
  output logic [127:0] buf_wdata,
  output logic [1:0]   buf_pop,
  input  logic [127:0] buf_rdata0,
  input  logic [127:0] buf_rdata1,
  input  logic [1:0]   buf_rvalid,
  output logic         fill_valid,
  output logic         fill_slot,
  output logic [127:0] fill_data,
  input  logic         fill_ready,
  input  logic [3:0]   staging_free,
  output logic [3:0]   m_axi_awid,
  output logic [63:0]  m_axi_awaddr,
  output logic [7:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awsize,
  output logic [1:0]   m_axi_awburst,
  output logic [3:0]   m_axi_awcache,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  input  logic [3:0]   m_axi_bid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   m_axi_bresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  output logic [3:0]   m_axi_arid,
  output logic [63:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic [3:0]   m_axi_arcache,
  output logic [2:0]   m_axi_arprot,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   m_axi_rresp,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready
);

  localparam int SKID_DEPTH = 8;

  // CONSTANT ATTRIBUTES
  assign m_axi_awsize  = 3'b100;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = 4'b0011;
  assign m_axi_awprot  = 3'b000;
  assign m_axi_arsize  = 3'b100;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = 4'b0011;
  assign m_axi_arprot  = 3'b000;

  // REQUEST STATE PER SOURCE
  logic [1:0]  df_busy;                  // accepted, not yet complete
  logic [1:0]  dr_busy;
  logic [1:0]  dw_busy;
  logic [1:0]  df_pend;                  // accepted, address not yet issued
  logic [1:0]  dr_pend;
  logic [1:0]  dw_pend;
  logic [1:0]  df_flush;                 // outstanding across a slot reset
  logic [1:0]  dr_flush;
  logic [1:0]  dw_flush;
  logic [1:0]  df_rerr;
  logic [1:0]  dr_rerr;
  logic [59:0] df_base [2];
  logic [59:0] dr_base [2];
  logic [59:0] dw_base [2];
  logic [2:0]  df_len [2];
  logic [7:0]  dr_len [2];
  logic [7:0]  dw_len [2];

  logic [1:0]  df_accept;
  logic [1:0]  dr_accept;
  logic [1:0]  dw_accept;
  logic [1:0]  df_take;
  logic [1:0]  dr_take;
  logic [1:0]  dw_take;
  logic [1:0]  df_complete;
  logic [1:0]  dr_complete;
  logic [1:0]  dw_complete;

  assign df_ready  = ~df_busy & ~slot_rst;
  assign dr_ready  = ~dr_busy & ~slot_rst;
  assign dw_ready  = ~dw_busy & ~slot_rst;
  assign df_accept = df_valid & df_ready;
  assign dr_accept = dr_valid & dr_ready;
  assign dw_accept = dw_valid & dw_ready;

  // A slot reset cancels requests that have not reached the address channel and marks the others,
  // whose data is then dropped and whose done and error pulses are suppressed.
  always_ff @(posedge clk) begin
    if (rst) begin
      df_busy  <= '0;
      dr_busy  <= '0;
      dw_busy  <= '0;
      df_pend  <= '0;
      dr_pend  <= '0;
      dw_pend  <= '0;
      df_flush <= '0;
      dr_flush <= '0;
      dw_flush <= '0;
    end else begin
      df_busy  <= df_accept | (df_busy & ~(slot_rst & df_pend) & ~df_complete);
      dr_busy  <= dr_accept | (dr_busy & ~(slot_rst & dr_pend) & ~dr_complete);
      dw_busy  <= dw_accept | (dw_busy & ~(slot_rst & dw_pend) & ~dw_complete);
      df_pend  <= df_accept | (df_pend & ~df_take & ~slot_rst);
      dr_pend  <= dr_accept | (dr_pend & ~dr_take & ~slot_rst);
      dw_pend  <= dw_accept | (dw_pend & ~dw_take & ~slot_rst);
      df_flush <= df_busy & ~df_pend & ~df_complete & (df_flush | slot_rst);
      dr_flush <= dr_busy & ~dr_pend & ~dr_complete & (dr_flush | slot_rst);
      dw_flush <= dw_busy & ~dw_pend & ~dw_complete & (dw_flush | slot_rst);
    end
  end

  always_ff @(posedge clk) begin
    if (df_accept[0]) begin
      df_base[0] <= df_addr0[63:4];
      df_len[0]  <= 3'(df_beats0 - 4'd1);
    end
    if (df_accept[1]) begin
      df_base[1] <= df_addr1[63:4];
      df_len[1]  <= 3'(df_beats1 - 4'd1);
    end
    if (dr_accept[0]) begin
      dr_base[0] <= dr_addr0[63:4];
      dr_len[0]  <= 8'(dr_beats0 - 9'd1);
    end
    if (dr_accept[1]) begin
      dr_base[1] <= dr_addr1[63:4];
      dr_len[1]  <= 8'(dr_beats1 - 9'd1);
    end
    if (dw_accept[0]) begin
      dw_base[0] <= dw_addr0[63:4];
      dw_len[0]  <= 8'(dw_beats0 - 9'd1);
    end
    if (dw_accept[1]) begin
      dw_base[1] <= dw_addr1[63:4];
      dw_len[1]  <= 8'(dw_beats1 - 9'd1);
    end
  end

  // STAGING ROOM FOR DESCRIPTOR BURSTS
  // The room check is registered. It is computed only for a request already held for a clock, and no
  // fetch is issued in the clock after another one, so a stale check can only be too cautious.
  logic [3:0] reserved;                  // descriptor beats issued, not yet in staging
  logic [1:0] df_fits;
  logic       df_take_last;
  logic       desc_beat_gone;

  always_ff @(posedge clk) begin
    if (rst) begin
      df_fits <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        df_fits[s] <= df_pend[s] & fill_ready
                      & ({1'b0, staging_free} >= {1'b0, reserved} + {2'b00, df_len[s]} + 5'd1);
      end
    end
  end

  // READ ADDRESS ARBITER
  // The AXI ready inputs are the only port inputs used before a register. Each drives just the load
  // enable of its own channel's output register and a few state bits, which fits the input budget.
  logic [1:0] ar_df_cand;
  logic [1:0] ar_dr_cand;
  logic [1:0] ar_any;
  logic       ar_slot;
  logic       ar_pick_df;
  logic       ar_load;
  logic       ar_go;
  logic       ar_last_slot;

  assign ar_df_cand = df_pend & df_fits & ~{2{df_take_last}} & ~slot_rst;
  assign ar_dr_cand = dr_pend & ~slot_rst;
  assign ar_any     = ar_df_cand | ar_dr_cand;
  assign ar_slot    = (ar_any[0] & ar_any[1]) ? ~ar_last_slot : ar_any[1];
  assign ar_pick_df = ar_df_cand[ar_slot];
  assign ar_load    = ~m_axi_arvalid | m_axi_arready;
  assign ar_go      = ar_load & (ar_any != 2'b00);

  always_comb begin
    df_take = '0;
    dr_take = '0;
    if (ar_go) begin
      df_take[ar_slot] = ar_pick_df;
      dr_take[ar_slot] = ~ar_pick_df;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_arvalid <= 1'b0;
      ar_last_slot  <= 1'b1;
      df_take_last  <= 1'b0;
      reserved      <= '0;
    end else begin
      if (ar_load) begin
        m_axi_arvalid <= ar_go;
      end
      if (ar_go) begin
        ar_last_slot <= ar_slot;
      end
      df_take_last <= df_take != 2'b00;
      reserved     <= reserved
                      + (df_take[0] ? {1'b0, df_len[0]} + 4'd1 : 4'd0)
                      + (df_take[1] ? {1'b0, df_len[1]} + 4'd1 : 4'd0)
                      - {3'b000, desc_beat_gone};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_go) begin
      m_axi_arid   <= {2'b00, ar_pick_df, ar_slot};
      m_axi_araddr <= {(ar_pick_df ? df_base[ar_slot] : dr_base[ar_slot]), 4'h0};
      m_axi_arlen  <= ar_pick_df ? {5'b00000, df_len[ar_slot]} : dr_len[ar_slot];
    end
  end

  // READ DATA INPUT REGISTER
  logic         r_valid;
  logic [3:0]   r_id;
  logic [127:0] r_data;
  logic         r_err;
  logic         r_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_rready <= 1'b0;
      r_valid      <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid      <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_rvalid) begin
      r_id   <= m_axi_rid;
      r_data <= m_axi_rdata;
      r_err  <= m_axi_rresp[1];
      r_last <= m_axi_rlast;
    end
  end

  // READ DATA ROUTING
  logic         r_slot;
  logic         r_desc;
  logic         r_match;
  logic         r_drop;
  logic         r_burst_err;
  logic [127:0] beat_data;

  assign r_slot      = r_id[0];
  assign r_desc      = r_id[1];
  assign r_match     = r_valid & (r_id[3:2] == 2'b00) & (r_desc ? df_busy[r_slot] : dr_busy[r_slot]);
  assign r_drop      = slot_rst[r_slot] | (r_desc ? df_flush[r_slot] : dr_flush[r_slot]);
  assign r_burst_err = r_err | (r_desc ? df_rerr[r_slot] : dr_rerr[r_slot]);

  always_comb begin
    df_complete = '0;
    dr_complete = '0;
    if (r_match & r_last) begin
      df_complete[r_slot] = r_desc;
      dr_complete[r_slot] = ~r_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      df_rerr        <= '0;
      dr_rerr        <= '0;
      fill_valid     <= 1'b0;
      fill_slot      <= 1'b0;
      buf_push       <= '0;
      desc_beat_gone <= 1'b0;
      df_done        <= '0;
      df_error       <= '0;
      dr_done        <= '0;
      dr_error       <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (r_match & (r_slot == s[0])) begin
          if (r_desc) begin
            df_rerr[s] <= r_burst_err & ~r_last;
          end else begin
            dr_rerr[s] <= r_burst_err & ~r_last;
          end
        end
        buf_push[s] <= r_match & ~r_desc & ~r_drop & (r_slot == s[0]);
        df_done[s]  <= df_complete[s] & ~r_drop;
        df_error[s] <= df_complete[s] & ~r_drop & r_burst_err;
        dr_done[s]  <= dr_complete[s] & ~r_drop;
        dr_error[s] <= dr_complete[s] & ~r_drop & r_burst_err;
      end
      fill_valid     <= r_match & r_desc & ~r_drop;
      fill_slot      <= r_slot;
      desc_beat_gone <= r_match & r_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid) begin
      beat_data <= r_data;
    end
  end

  assign fill_data = beat_data;
  assign buf_wdata = beat_data;

  // WRITE ADDRESS ARBITER
  logic [1:0] aw_cand;
  logic       aw_slot;
  logic       aw_load;
  logic       aw_go;
  logic       aw_last_slot;

  assign aw_cand = dw_pend & ~slot_rst;
  assign aw_slot = (aw_cand[0] & aw_cand[1]) ? ~aw_last_slot : aw_cand[1];
  assign aw_load = ~m_axi_awvalid | m_axi_awready;
  assign aw_go   = aw_load & (aw_cand != 2'b00);

  always_comb begin
    dw_take = '0;
    if (aw_go) begin
      dw_take[aw_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_awvalid <= 1'b0;
      aw_last_slot  <= 1'b1;
    end else begin
      if (aw_load) begin
        m_axi_awvalid <= aw_go;
      end
      if (aw_go) begin
        aw_last_slot <= aw_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_go) begin
      m_axi_awid   <= {3'b000, aw_slot};
      m_axi_awaddr <= {dw_base[aw_slot], 4'h0};
      m_axi_awlen  <= dw_len[aw_slot];
    end
  end

  // WRITE BURST QUEUE
  // Bursts enter in AW order, at most one per slot. W beats may precede their AW handshake.
  logic [1:0] wq_valid;
  logic [1:0] wq_slot;
  logic [7:0] wq_len [2];
  logic       w_issue;
  logic       w_issue_last;
  logic       w_real;
  logic [7:0] w_beat;
  logic [3:0] w_credit;                  // skid entries not yet spoken for
  logic       skid_read;
  logic       skid_read_q;

  assign w_issue      = wq_valid[0] & (w_credit != 4'd0);
  assign w_issue_last = w_beat == wq_len[0];
  assign w_real       = ~dw_flush[wq_slot[0]] & ~slot_rst[wq_slot[0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      wq_valid <= '0;
      w_beat   <= '0;
    end else begin
      if (w_issue & w_issue_last) begin
        wq_valid <= {1'b0, wq_valid[1]} | (aw_go ? {wq_valid[1], ~wq_valid[1]} : 2'b00);
      end else if (aw_go) begin
        wq_valid <= wq_valid[0] ? 2'b11 : 2'b01;
      end
      if (w_issue) begin
        w_beat <= w_issue_last ? 8'd0 : w_beat + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (w_issue & w_issue_last) begin
      wq_slot[0] <= (aw_go & ~wq_valid[1]) ? aw_slot : wq_slot[1];
      wq_len[0]  <= (aw_go & ~wq_valid[1]) ? dw_len[aw_slot] : wq_len[1];
      if (aw_go) begin
        wq_slot[1] <= aw_slot;
        wq_len[1]  <= dw_len[aw_slot];
      end
    end else if (aw_go) begin
      if (wq_valid[0]) begin
        wq_slot[1] <= aw_slot;
        wq_len[1]  <= dw_len[aw_slot];
      end else begin
        wq_slot[0] <= aw_slot;
        wq_len[0]  <= dw_len[aw_slot];
      end
    end
  end

  // BUFFER READ PIPELINE
  // Beats are tracked here rather than by buf_rvalid, so a buffer reset mid-burst still yields the
  // burst's full beat count, with the strobes cleared for beats the buffer did not return.
  logic [2:0] pipe_valid;
  logic [2:0] pipe_slot;
  logic [2:0] pipe_last;
  logic [2:0] pipe_real;

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_pop    <= '0;
      pipe_valid <= '0;
      w_credit   <= 4'(SKID_DEPTH);
      skid_read_q <= 1'b0;
    end else begin
      buf_pop[0]  <= w_issue & w_real & ~wq_slot[0];
      buf_pop[1]  <= w_issue & w_real & wq_slot[0];
      pipe_valid  <= {pipe_valid[1:0], w_issue};
      skid_read_q <= skid_read;
      w_credit    <= w_credit - {3'b000, w_issue} + {3'b000, skid_read_q};
    end
  end

  always_ff @(posedge clk) begin
    pipe_slot <= {pipe_slot[1:0], wq_slot[0]};
    pipe_last <= {pipe_last[1:0], w_issue_last};
    pipe_real <= {pipe_real[1:0], w_real};
  end

  // WRITE SKID FIFO
  logic [127:0] skid_data [SKID_DEPTH];
  logic         skid_keep [SKID_DEPTH];
  logic         skid_last [SKID_DEPTH];
  logic [2:0]   skid_wr_ptr;
  logic [2:0]   skid_rd_ptr;
  logic [3:0]   skid_count;
  logic         skid_write;
  logic         skid_in_keep;
  logic [127:0] skid_in_data;
  logic         w_load;

  assign skid_write   = pipe_valid[2];
  assign skid_in_keep = pipe_real[2] & buf_rvalid[pipe_slot[2]];
  assign skid_in_data = skid_in_keep ? (pipe_slot[2] ? buf_rdata1 : buf_rdata0) : '0;
  assign w_load       = ~m_axi_wvalid | m_axi_wready;
  assign skid_read    = w_load & (skid_count != 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_wr_ptr <= '0;
      skid_rd_ptr <= '0;
      skid_count  <= '0;
    end else begin
      if (skid_write) begin
        skid_wr_ptr <= skid_wr_ptr + 3'd1;
      end
      if (skid_read) begin
        skid_rd_ptr <= skid_rd_ptr + 3'd1;
      end
      skid_count <= skid_count + {3'b000, skid_write} - {3'b000, skid_read};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_write) begin
      skid_data[skid_wr_ptr] <= skid_in_data;
      skid_keep[skid_wr_ptr] <= skid_in_keep;
      skid_last[skid_wr_ptr] <= pipe_last[2];
    end
  end

  // WRITE DATA OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_wvalid <= 1'b0;
    end else if (w_load) begin
      m_axi_wvalid <= skid_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_read) begin
      m_axi_wdata <= skid_data[skid_rd_ptr];
      m_axi_wstrb <= {16{skid_keep[skid_rd_ptr]}};
      m_axi_wlast <= skid_last[skid_rd_ptr];
    end
  end

  // WRITE RESPONSE
  logic       b_valid;
  logic [3:0] b_id;
  logic       b_err;
  logic       b_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axi_bready <= 1'b0;
      b_valid      <= 1'b0;
    end else begin
      m_axi_bready <= 1'b1;
      b_valid      <= m_axi_bvalid & m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    if (m_axi_bvalid) begin
      b_id  <= m_axi_bid;
      b_err <= m_axi_bresp[1];
    end
  end

  assign b_drop = slot_rst[b_id[0]] | dw_flush[b_id[0]];

  always_comb begin
    dw_complete = '0;
    dw_complete[b_id[0]] = b_valid & (b_id[3:1] == 3'b000) & dw_busy[b_id[0]];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dw_done  <= '0;
      dw_error <= '0;
    end else begin
      dw_done  <= dw_complete & ~{2{b_drop}};
      dw_error <= dw_complete & ~{2{b_drop}} & {2{b_err}};
    end
  end

endmodule
