// Shared descriptor store with fill staging and three-way SRAM arbitration.
module sdhc_desc_buf (
  input  logic         clk,
  input  logic         rst,
  input  logic         fill_valid,
  input  logic         fill_slot,
  input  logic [127:0] fill_data,
  output logic         fill_ready,
  input  logic [1:0]   slot_clear,
  output logic [5:0]   written0,
  output logic [5:0]   written1,
  input  logic [1:0]   rd_req,
  input  logic [4:0]   rd_index0,
  input  logic [4:0]   rd_index1,
  output logic [1:0]   rd_valid,
  output logic [127:0] rd_desc,
  output logic [3:0]   staging_free
);

  localparam int STAGE_DEPTH = 8;

  // STAGING FIFO
  // Entries of a cleared slot stay in place but are marked dead, so the free count seen by the
  // AXI master's reservation never jumps.
  logic [127:0] stage_data [STAGE_DEPTH];
  logic         stage_slot [STAGE_DEPTH];
  logic [STAGE_DEPTH-1:0] stage_live;
  logic [2:0]   stage_wr_ptr;
  logic [2:0]   stage_rd_ptr;
  logic [3:0]   stage_count;
  logic         stage_half;              // word 1 of the head entry is next
  logic         stage_push;
  logic         stage_pop;
  logic [3:0]   stage_count_next;
  logic [3:0]   stage_count_pushed;

  logic         head_slot;
  logic         head_live;
  logic         fill_write;
  logic         dead_pop;
  logic         read_lock;               // second word of an engine read

  assign stage_push       = fill_valid & (stage_count != 4'(STAGE_DEPTH));
  assign head_slot        = stage_slot[stage_rd_ptr];
  assign head_live        = (stage_count != 4'd0) & stage_live[stage_rd_ptr] & ~slot_clear[head_slot];
  assign dead_pop         = (stage_count != 4'd0) & ~head_live;
  assign fill_write       = head_live & ~read_lock;
  assign stage_pop        = dead_pop | (fill_write & stage_half);
  assign stage_count_next = stage_count + {3'b000, stage_push} - {3'b000, stage_pop};

  // The free count leaves out this cycle's pop, which rests on the SRAM
  // arbiter and is too deep for one core clock on top of the subtraction.
  // It then reads one entry low for one cycle, which only delays a fetch.
  assign stage_count_pushed = stage_count + {3'b000, stage_push};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_wr_ptr <= '0;
      stage_rd_ptr <= '0;
      stage_count  <= '0;
      stage_half   <= 1'b0;
      stage_live   <= '0;
      fill_ready   <= 1'b0;
      staging_free <= '0;
    end else begin
      if (stage_push) begin
        stage_wr_ptr <= stage_wr_ptr + 3'd1;
      end
      if (stage_pop) begin
        stage_rd_ptr <= stage_rd_ptr + 3'd1;
      end
      if (stage_pop) begin
        stage_half <= 1'b0;
      end else if (fill_write) begin
        stage_half <= 1'b1;
      end
      stage_count  <= stage_count_next;
      fill_ready   <= stage_count_pushed != 4'(STAGE_DEPTH);
      staging_free <= 4'(STAGE_DEPTH) - stage_count_pushed;
      for (int e = 0; e < STAGE_DEPTH; e++) begin
        if (stage_push & (stage_wr_ptr == 3'(e))) begin
          stage_live[e] <= ~slot_clear[fill_slot];
        end else if (slot_clear[stage_slot[e]]) begin
          stage_live[e] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stage_push) begin
      stage_data[stage_wr_ptr] <= fill_data;
      stage_slot[stage_wr_ptr] <= fill_slot;
    end
  end

  // RING WRITE POINTERS
  logic [4:0] ring_ptr [2];
  logic [5:0] written [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_ptr[0] <= '0;
      ring_ptr[1] <= '0;
      written[0]  <= '0;
      written[1]  <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_clear[s]) begin
          ring_ptr[s] <= '0;
          written[s]  <= '0;
        end else if (fill_write & stage_half & (head_slot == s[0])) begin
          ring_ptr[s] <= ring_ptr[s] + 5'd1;
          written[s]  <= written[s] + 6'd1;
        end
      end
    end
  end

  assign written0 = written[0];
  assign written1 = written[1];

  // ENGINE READ REQUESTS
  logic [1:0] rd_pend;
  logic [4:0] rd_index [2];
  logic       rd_last_slot;
  logic       rd_start;
  logic       rd_slot;
  logic       lock_slot;
  logic [4:0] lock_index;

  assign rd_start = ~head_live & ~read_lock & (rd_pend != 2'b00);
  assign rd_slot  = (rd_pend[0] & rd_pend[1]) ? ~rd_last_slot : rd_pend[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pend      <= '0;
      rd_last_slot <= 1'b1;
      read_lock    <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (slot_clear[s]) begin
          rd_pend[s] <= 1'b0;
        end else if (rd_req[s]) begin
          rd_pend[s] <= 1'b1;
        end else if (rd_start & (rd_slot == s[0])) begin
          rd_pend[s] <= 1'b0;
        end
      end
      if (rd_start) begin
        rd_last_slot <= rd_slot;
      end
      read_lock <= rd_start & ~slot_clear[rd_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req[0]) begin
      rd_index[0] <= rd_index0;
    end
    if (rd_req[1]) begin
      rd_index[1] <= rd_index1;
    end
    if (rd_start) begin
      lock_slot  <= rd_slot;
      lock_index <= rd_index[rd_slot];
    end
  end

  // SRAM PORT REGISTERS
  logic        sram_ce;
  logic        sram_we;
  logic [6:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata;
  logic [63:0] head_word;

  assign head_word = stage_half ? stage_data[stage_rd_ptr][127:64] : stage_data[stage_rd_ptr][63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      sram_ce <= fill_write | read_lock | rd_start;
      sram_we <= fill_write;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_write) begin
      sram_addr  <= {head_slot, ring_ptr[head_slot], stage_half};
      sram_wdata <= head_word;
    end else if (read_lock) begin
      sram_addr <= {lock_slot, lock_index, 1'b1};
    end else if (rd_start) begin
      sram_addr <= {rd_slot, rd_index[rd_slot], 1'b0};
    end
  end

  sdhc_sram_128x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  // READ RETURN
  // A read is tracked from its first word. Word 0 is in sram_rdata three clocks after the start and
  // word 1 one clock later. A slot clear drops the slot's reads in flight.
  logic [3:0] ret_valid;
  logic [3:0] ret_slot;
  logic [63:0] word0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= '0;
      rd_valid  <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        if (k == 0) begin
          ret_valid[0] <= rd_start & ~slot_clear[rd_slot];
        end else begin
          ret_valid[k] <= ret_valid[k-1] & ~slot_clear[ret_slot[k-1]];
        end
      end
      rd_valid[0] <= ret_valid[3] & ~slot_clear[ret_slot[3]] & ~ret_slot[3];
      rd_valid[1] <= ret_valid[3] & ~slot_clear[ret_slot[3]] & ret_slot[3];
    end
  end

  always_ff @(posedge clk) begin
    ret_slot <= {ret_slot[2:0], rd_slot};
    if (ret_valid[2]) begin
      word0 <= sram_rdata;
    end
    if (ret_valid[3]) begin
      rd_desc <= {sram_rdata, word0};
    end
  end

endmodule
