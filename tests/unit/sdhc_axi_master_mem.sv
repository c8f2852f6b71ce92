// AXI4 memory model for the core unit testbenches, with random stalls.
`timescale 1ns / 1ps
module sdhc_axi_master_mem (
  input  logic         clk,
  input  logic         rst,
  input  int           ready_pct,
  input  int           valid_pct,
  input  logic [63:0]  err_base,
  input  logic [3:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,
  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,
  input  logic [3:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  typedef struct {
    logic [3:0]  id;
    logic [63:0] addr;
    int          len;
    int          beat;
    int          kept;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strb;
    logic         last;
  } wbeat_t;

  logic [127:0] mem [longint];
  burst_t       rd_q [$];
  burst_t       aw_q [$];
  wbeat_t       w_q [$];
  burst_t       b_q [$];
  burst_t       done_q [$];              // finished write bursts, for the testbench
  int           cur;
  int           errors;
  int           r_beats;
  int           w_beats;

  function automatic logic [127:0] seed_word(logic [63:0] word_addr);
    return {word_addr[31:0] ^ 32'h5A5A_0F0F, ~word_addr[31:0], word_addr[31:0] * 32'd2654435761, word_addr[31:0]};
  endfunction

  function automatic logic [127:0] peek(logic [63:0] byte_addr);
    longint key;
    key = longint'(byte_addr >> 4);
    if (mem.exists(key)) begin
      return mem[key];
    end
    return seed_word(byte_addr >> 4);
  endfunction

  function automatic void poke(logic [63:0] byte_addr, logic [127:0] value);
    mem[longint'(byte_addr >> 4)] = value;
  endfunction

  function automatic void check_burst(string kind, logic [63:0] addr, logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    if (addr[3:0] != 4'h0 || size != 3'b100 || burst != 2'b01) begin
      $display("ERROR mem: %s bad attributes addr %h size %b burst %b", kind, addr, size, burst);
      errors++;
    end
    if ({52'd0, addr[11:0]} + (64'(len) + 64'd1) * 64'd16 > 64'd4096) begin
      $display("ERROR mem: %s burst at %h len %0d crosses 4 KB", kind, addr, len);
      errors++;
    end
  endfunction

  function automatic bit chance(int pct);
    return ($urandom % 100) < pct;
  endfunction

  initial begin
    errors  = 0;
    r_beats = 0;
    w_beats = 0;
    cur     = -1;
  end

  // READ SIDE
  always @(posedge clk) begin
    if (rst) begin
      arready <= 1'b0;
      rvalid  <= 1'b0;
      rd_q.delete();
      cur = -1;
    end else begin
      if (arvalid && arready) begin
        burst_t b;
        check_burst("AR", araddr, arlen, arsize, arburst);
        foreach (rd_q[i]) begin
          if (rd_q[i].id == arid) begin
            $display("ERROR mem: second outstanding read on id %0d", arid);
            errors++;
          end
        end
        b.id   = arid;
        b.addr = araddr;
        b.len  = int'(arlen);
        b.beat = 0;
        b.kept = 0;
        rd_q.push_back(b);
      end
      if (rvalid && rready) begin
        r_beats++;
        rd_q[cur].beat++;
        if (rd_q[cur].beat > rd_q[cur].len) begin
          rd_q.delete(cur);
        end
        cur = -1;
      end
      if (!rvalid || rready) begin
        rvalid <= 1'b0;
        if (rd_q.size() > 0 && chance(valid_pct)) begin
          cur = int'($urandom % rd_q.size());
          rvalid <= 1'b1;
          rid    <= rd_q[cur].id;
          rdata  <= peek(rd_q[cur].addr + 64'(rd_q[cur].beat) * 64'd16);
          rresp  <= (rd_q[cur].addr >= err_base) ? 2'b10 : 2'b00;
          rlast  <= rd_q[cur].beat == rd_q[cur].len;
        end
      end
      arready <= chance(ready_pct);
    end
  end

  // WRITE SIDE
  always @(posedge clk) begin
    if (rst) begin
      awready <= 1'b0;
      wready  <= 1'b0;
      bvalid  <= 1'b0;
      aw_q.delete();
      w_q.delete();
      b_q.delete();
    end else begin
      if (awvalid && awready) begin
        burst_t b;
        check_burst("AW", awaddr, awlen, awsize, awburst);
        b.id   = awid;
        b.addr = awaddr;
        b.len  = int'(awlen);
        b.beat = 0;
        b.kept = 0;
        aw_q.push_back(b);
      end
      if (wvalid && wready) begin
        wbeat_t w;
        w.data = wdata;
        w.strb = wstrb;
        w.last = wlast;
        w_q.push_back(w);
        w_beats++;
      end
      while (aw_q.size() > 0 && w_q.size() > 0) begin
        wbeat_t w;
        logic [63:0] a;
        logic [127:0] old;
        w = w_q.pop_front();
        a = aw_q[0].addr + 64'(aw_q[0].beat) * 64'd16;
        old = peek(a);
        for (int k = 0; k < 16; k++) begin
          if (w.strb[k]) begin
            old[8*k +: 8] = w.data[8*k +: 8];
          end
        end
        poke(a, old);
        if (w.strb != 16'h0000) begin
          aw_q[0].kept++;
        end
        if (w.last != (aw_q[0].beat == aw_q[0].len)) begin
          $display("ERROR mem: WLAST wrong at beat %0d of burst len %0d", aw_q[0].beat, aw_q[0].len);
          errors++;
        end
        aw_q[0].beat++;
        if (aw_q[0].beat > aw_q[0].len) begin
          b_q.push_back(aw_q[0]);
          done_q.push_back(aw_q[0]);
          void'(aw_q.pop_front());
        end
      end
      if (bvalid && bready) begin
        void'(b_q.pop_front());
        bvalid <= 1'b0;
      end
      if ((!bvalid || bready) && b_q.size() > 0 && chance(valid_pct)) begin
        bvalid <= 1'b1;
        bid    <= b_q[0].id;
        bresp  <= (b_q[0].addr >= err_base) ? 2'b10 : 2'b00;
      end
      awready <= chance(ready_pct);
      wready  <= chance(ready_pct);
    end
  end

endmodule
