// Unit testbench for the AXI master with the descriptor store behind its fill port.
`timescale 1ns / 1ps
module sdhc_axi_master_tb;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #0.5 clk = ~clk;

  // DUT SIGNALS
  logic [1:0]   slot_rst = '0;
  logic [1:0]   df_valid = '0;
  logic [1:0]   df_ready;
  logic [63:0]  df_addr [2];
  logic [3:0]   df_beats [2];
  logic [1:0]   df_done;
  logic [1:0]   df_error;
  logic [1:0]   dr_valid = '0;
  logic [1:0]   dr_ready;
  logic [63:0]  dr_addr [2];
  logic [8:0]   dr_beats [2];
  logic [1:0]   dr_done;
  logic [1:0]   dr_error;
  logic [1:0]   dw_valid = '0;
  logic [1:0]   dw_ready;
  logic [63:0]  dw_addr [2];
  logic [8:0]   dw_beats [2];
  logic [1:0]   dw_done;
  logic [1:0]   dw_error;
  logic [1:0]   buf_push;
  logic [127:0] buf_wdata;
  logic [1:0]   buf_pop;
  logic [127:0] buf_rdata [2];
  logic [1:0]   buf_rvalid;
  logic         fill_valid;
  logic         fill_slot;
  logic [127:0] fill_data;
  logic         fill_ready;
  logic [3:0]   staging_free;
  logic [5:0]   written [2];
  logic [1:0]   rd_req = '0;
  logic [4:0]   rd_index [2];
  logic [1:0]   rd_valid;
  logic [127:0] rd_desc;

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
  int           valid_pct = 70;
  logic [63:0]  err_base = 64'h0000_0000_8000_0000;

  // DEVICES
  sdhc_axi_master u_dut (
    .clk (clk), .rst (rst), .slot_rst (slot_rst),
    .df_valid (df_valid), .df_ready (df_ready), .df_addr0 (df_addr[0]), .df_addr1 (df_addr[1]),
    .df_beats0 (df_beats[0]), .df_beats1 (df_beats[1]), .df_done (df_done), .df_error (df_error),
    .dr_valid (dr_valid), .dr_ready (dr_ready), .dr_addr0 (dr_addr[0]), .dr_addr1 (dr_addr[1]),
    .dr_beats0 (dr_beats[0]), .dr_beats1 (dr_beats[1]), .dr_done (dr_done), .dr_error (dr_error),
    .dw_valid (dw_valid), .dw_ready (dw_ready), .dw_addr0 (dw_addr[0]), .dw_addr1 (dw_addr[1]),
    .dw_beats0 (dw_beats[0]), .dw_beats1 (dw_beats[1]), .dw_done (dw_done), .dw_error (dw_error),
    .buf_push (buf_push), .buf_wdata (buf_wdata), .buf_pop (buf_pop),
    .buf_rdata0 (buf_rdata[0]), .buf_rdata1 (buf_rdata[1]), .buf_rvalid (buf_rvalid),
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
    .fill_ready (fill_ready), .slot_clear (slot_rst), .written0 (written[0]), .written1 (written[1]),
    .rd_req (rd_req), .rd_index0 (rd_index[0]), .rd_index1 (rd_index[1]), .rd_valid (rd_valid),
    .rd_desc (rd_desc), .staging_free (staging_free)
  );

  sdhc_axi_master_mem u_mem (
    .clk (clk), .rst (rst), .ready_pct (ready_pct), .valid_pct (valid_pct), .err_base (err_base),
    .awid (awid), .awaddr (awaddr), .awlen (awlen), .awsize (awsize), .awburst (awburst),
    .awvalid (awvalid), .awready (awready), .wdata (wdata), .wstrb (wstrb), .wlast (wlast),
    .wvalid (wvalid), .wready (wready), .bid (bid), .bresp (bresp), .bvalid (bvalid), .bready (bready),
    .arid (arid), .araddr (araddr), .arlen (arlen), .arsize (arsize), .arburst (arburst),
    .arvalid (arvalid), .arready (arready), .rid (rid), .rdata (rdata), .rresp (rresp),
    .rlast (rlast), .rvalid (rvalid), .rready (rready)
  );

  // DATA BUFFER MODELS
  // Pops return data two clocks later. A slot reset empties the read pipeline, as the real buffer does.
  logic [127:0] pushed [2][$];
  logic [127:0] source [2][$];
  logic [1:0]   pop_d1;
  logic [127:0] pop_word_d1 [2];
  int           errors = 0;

  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (buf_push[s] && !slot_rst[s] && !rst) begin
        pushed[s].push_back(buf_wdata);
      end
      if (slot_rst[s] || rst) begin
        pop_d1[s]     <= 1'b0;
        buf_rvalid[s] <= 1'b0;
      end else begin
        pop_d1[s]     <= buf_pop[s];
        buf_rvalid[s] <= pop_d1[s];
        buf_rdata[s]  <= pop_word_d1[s];
        if (buf_pop[s]) begin
          if (source[s].size() == 0) begin
            $display("ERROR tb: slot %0d popped an empty buffer", s);
            errors++;
            pop_word_d1[s] <= 'x;
          end else begin
            pop_word_d1[s] <= source[s].pop_front();
          end
        end
      end
    end
  end

  // CHANNEL MONITORS
  int cycle = 0;
  int push_cycles [$];
  int w_cycles [$];
  int rready_low = 0;
  always @(posedge clk) begin
    cycle++;
    if (buf_push != 2'b00 || fill_valid) begin
      push_cycles.push_back(cycle);
    end
    if (wvalid && wready) begin
      w_cycles.push_back(cycle);
    end
    if (!rst && cycle > 12 && !rready) begin
      rready_low++;
    end
    if (awcache != 4'b0011 || arcache != 4'b0011 || awprot != 3'b000 || arprot != 3'b000) begin
      $display("ERROR tb: cache or prot attribute wrong");
      errors++;
    end
  end

  // REQUESTERS
  int          desc_count [2];

  task automatic fetch_desc(int s, logic [63:0] addr, int beats, bit expect_err);
    int first;
    @(negedge clk);
    df_valid[s] = 1'b1;
    df_addr[s]  = addr;
    df_beats[s] = 4'(beats);
    while (!df_ready[s]) @(negedge clk);
    @(negedge clk);
    df_valid[s] = 1'b0;
    while (!df_done[s]) @(negedge clk);
    if (df_error[s] != expect_err) begin
      $display("ERROR tb: slot %0d fetch at %h error %0b, expected %0b", s, addr, df_error[s], expect_err);
      errors++;
    end
    first = desc_count[s];
    desc_count[s] += beats;
    while (written[s] != 6'(desc_count[s])) @(negedge clk);
    for (int k = 0; k < beats; k++) begin
      rd_index[s] = 5'(first + k);
      rd_req[s]   = 1'b1;
      @(negedge clk);
      rd_req[s] = 1'b0;
      while (!rd_valid[s]) @(negedge clk);
      if (rd_desc !== u_mem.peek(addr + 64'(k) * 64'd16)) begin
        $display("ERROR tb: slot %0d descriptor %0d from %h wrong", s, k, addr);
        errors++;
      end
    end
  endtask

  task automatic read_data(int s, logic [63:0] addr, int beats, bit expect_err);
    @(negedge clk);
    dr_valid[s] = 1'b1;
    dr_addr[s]  = addr;
    dr_beats[s] = 9'(beats);
    while (!dr_ready[s]) @(negedge clk);
    @(negedge clk);
    dr_valid[s] = 1'b0;
    while (!dr_done[s]) @(negedge clk);
    if (dr_error[s] != expect_err) begin
      $display("ERROR tb: slot %0d read at %h error %0b, expected %0b", s, addr, dr_error[s], expect_err);
      errors++;
    end
    @(negedge clk);
    if (pushed[s].size() != beats) begin
      $display("ERROR tb: slot %0d read pushed %0d beats, expected %0d", s, pushed[s].size(), beats);
      errors++;
    end
    for (int k = 0; k < beats && pushed[s].size() > 0; k++) begin
      logic [127:0] got;
      got = pushed[s].pop_front();
      if (got !== u_mem.peek(addr + 64'(k) * 64'd16)) begin
        $display("ERROR tb: slot %0d read beat %0d from %h wrong", s, k, addr);
        errors++;
      end
    end
    pushed[s].delete();
  endtask

  task automatic write_data(int s, logic [63:0] addr, int beats, bit expect_err);
    logic [127:0] words [$];
    for (int k = 0; k < beats; k++) begin
      words.push_back({$urandom, $urandom, $urandom, $urandom});
      source[s].push_back(words[k]);
    end
    @(negedge clk);
    dw_valid[s] = 1'b1;
    dw_addr[s]  = addr;
    dw_beats[s] = 9'(beats);
    while (!dw_ready[s]) @(negedge clk);
    @(negedge clk);
    dw_valid[s] = 1'b0;
    while (!dw_done[s]) @(negedge clk);
    if (dw_error[s] != expect_err) begin
      $display("ERROR tb: slot %0d write at %h error %0b, expected %0b", s, addr, dw_error[s], expect_err);
      errors++;
    end
    for (int k = 0; k < beats; k++) begin
      if (u_mem.peek(addr + 64'(k) * 64'd16) !== words[k]) begin
        $display("ERROR tb: slot %0d write beat %0d to %h wrong", s, k, addr);
        errors++;
      end
    end
  endtask

  function automatic logic [63:0] page_addr(logic [63:0] base, int beats);
    int room;
    logic [63:0] off;
    off  = 64'($urandom % 256) * 64'd16;
    room = 256 - int'(off[11:4]);
    if (beats > room) begin
      off = 64'(256 - beats) * 64'd16;
    end
    return base + 64'(($urandom % 16) * 4096) + off;
  endfunction

  task automatic random_fetches(int s, int count);
    for (int n = 0; n < count; n++) begin
      int beats;
      bit bad;
      beats = 1 + int'($urandom % 8);
      bad = ($urandom % 8) == 0;
      fetch_desc(s, page_addr((bad ? err_base : 64'h0010_0000) + 64'(s) * 64'h10_0000, beats), beats, bad);
    end
  endtask

  task automatic random_reads(int s, int count);
    for (int n = 0; n < count; n++) begin
      int beats;
      bit bad;
      beats = 1 + int'($urandom % 256);
      bad = ($urandom % 8) == 0;
      read_data(s, page_addr((bad ? err_base : 64'h0040_0000) + 64'(s) * 64'h10_0000, beats), beats, bad);
    end
  endtask

  task automatic random_writes(int s, int count);
    for (int n = 0; n < count; n++) begin
      int beats;
      beats = 1 + int'($urandom % 256);
      write_data(s, page_addr(64'h0080_0000 + 64'(s) * 64'h10_0000, beats), beats, 1'b0);
    end
  endtask

  task automatic check_contiguous(string what, int q [$], int expected);
    if (q.size() != expected) begin
      $display("ERROR tb: %s moved %0d beats, expected %0d", what, q.size(), expected);
      errors++;
    end else if (q[q.size()-1] - q[0] + 1 != expected) begin
      $display("ERROR tb: %s took %0d clocks for %0d beats", what, q[q.size()-1] - q[0] + 1, expected);
      errors++;
    end else begin
      $display("INFO  %s: %0d beats in %0d consecutive clocks", what, expected, q[q.size()-1] - q[0] + 1);
    end
  endtask

  // SLOT RESET CASE
  // Slot 1 has a long read and a long write in flight when its reset arrives. Its data must stop,
  // the write must still finish on the bus with the remaining strobes low, and slot 0 must not notice.
  task automatic slot_reset_case();
    int pushes_after;
    int done_seen;
    int kept;
    logic [63:0] waddr;
    logic [63:0] raddr;
    waddr = 64'h00A0_0000;
    raddr = 64'h00B0_0000;
    for (int k = 0; k < 256; k++) begin
      source[1].push_back({4{32'hDEAD_0000 + 32'(k)}});
    end
    @(negedge clk);
    dr_valid[1] = 1'b1;
    dr_addr[1]  = raddr;
    dr_beats[1] = 9'd256;
    dw_valid[1] = 1'b1;
    dw_addr[1]  = waddr;
    dw_beats[1] = 9'd256;
    @(negedge clk);
    dr_valid[1] = 1'b0;
    dw_valid[1] = 1'b0;
    while (pushed[1].size() < 40 || u_mem.w_beats < 20) @(negedge clk);
    slot_rst[1] = 1'b1;
    desc_count[1] = 0;
    pushes_after = 0;
    done_seen = 0;
    pushed[1].delete();
    fork
      begin
        fork
          read_data(0, 64'h0060_0000, 200, 1'b0);
          write_data(0, 64'h0070_0000, 180, 1'b0);
        join
      end
      begin
        repeat (30) begin
          @(negedge clk);
          if (dr_ready[1] || dw_ready[1] || df_ready[1]) begin
            $display("ERROR tb: slot 1 ready during its reset");
            errors++;
          end
        end
        slot_rst[1] = 1'b0;
        while (dr_ready[1] == 1'b0 || dw_ready[1] == 1'b0) begin
          @(negedge clk);
          done_seen += int'(dr_done[1]) + int'(dw_done[1]);
        end
      end
    join
    source[1].delete();
    pushes_after = pushed[1].size();
    if (pushes_after != 0 || done_seen != 0) begin
      $display("ERROR tb: slot 1 after reset pushed %0d beats, %0d done pulses", pushes_after, done_seen);
      errors++;
    end
    kept = -1;
    foreach (u_mem.done_q[i]) begin
      if (u_mem.done_q[i].addr == waddr) begin
        kept = u_mem.done_q[i].kept;
      end
    end
    if (kept < 0) begin
      $display("ERROR tb: flushed write burst never completed on the bus");
      errors++;
    end else if (kept >= 256 || kept < 20) begin
      $display("ERROR tb: flushed write kept %0d strobed beats", kept);
      errors++;
    end else begin
      $display("INFO  slot reset: flushed write finished with %0d strobed beats of 256", kept);
    end
    for (int k = 0; k < kept; k++) begin
      if (u_mem.peek(waddr + 64'(k) * 64'd16) !== {4{32'hDEAD_0000 + 32'(k)}}) begin
        $display("ERROR tb: flushed write beat %0d wrong", k);
        errors++;
      end
    end
    for (int k = kept; k < 256; k++) begin
      if (u_mem.peek(waddr + 64'(k) * 64'd16) !== u_mem.seed_word((waddr >> 4) + 64'(k))) begin
        $display("ERROR tb: flushed write changed beat %0d", k);
        errors++;
      end
    end
    fork
      read_data(1, 64'h00C0_0000, 64, 1'b0);
      write_data(1, 64'h00D0_0000, 64, 1'b0);
      fetch_desc(1, 64'h00E0_0000, 8, 1'b0);
    join
  endtask

  // SEQUENCE
  initial begin
    desc_count[0] = 0;
    desc_count[1] = 0;
    df_addr  = '{default: '0};
    dr_addr  = '{default: '0};
    dw_addr  = '{default: '0};
    df_beats = '{default: '0};
    dr_beats = '{default: '0};
    dw_beats = '{default: '0};
    rd_index = '{default: '0};
    repeat (5) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    $display("INFO  random traffic with stalls");
    fork
      random_fetches(0, 25);
      random_fetches(1, 25);
      random_reads(0, 25);
      random_reads(1, 25);
      random_writes(0, 25);
      random_writes(1, 25);
    join

    $display("INFO  sustained rate without stalls");
    ready_pct = 100;
    valid_pct = 100;
    repeat (20) @(negedge clk);
    push_cycles.delete();
    fork
      read_data(0, 64'h0041_0000, 256, 1'b0);
      read_data(1, 64'h0052_0000, 256, 1'b0);
      fetch_desc(0, 64'h0010_0000, 8, 1'b0);
    join
    check_contiguous("R beats, two slots and a fetch", push_cycles, 520);
    repeat (20) @(negedge clk);
    w_cycles.delete();
    fork
      write_data(0, 64'h0081_0000, 256, 1'b0);
      write_data(1, 64'h0092_0000, 256, 1'b0);
    join
    check_contiguous("W beats, two slots", w_cycles, 512);

    $display("INFO  slot reset with stalls");
    ready_pct = 60;
    valid_pct = 80;
    slot_reset_case();

    repeat (50) @(negedge clk);
    if (rready_low != 0) begin
      $display("ERROR tb: RREADY low in %0d clocks", rready_low);
      errors++;
    end
    errors += u_mem.errors;
    if (errors == 0) begin
      $display("PASS sdhc_axi_master_tb");
    end else begin
      $display("FAIL sdhc_axi_master_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL sdhc_axi_master_tb: timeout");
    $finish;
  end

endmodule
