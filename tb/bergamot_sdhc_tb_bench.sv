`timescale 1ns/1ps

package bergamot_sdhc_tb_bench;
  import bergamot_sdhc_tb_pkg::*;
  import bergamot_sdhc_tb_models::*;

  class bench;
    virtual bergamot_sdhc_tb_if vif;
    int lane_fifo_depth;

    function new(virtual bergamot_sdhc_tb_if bench_if, int depth);
      vif = bench_if;
      lane_fifo_depth = depth;
    endfunction

    // RUN STATE
    tb_random rng;
    string    test_name = "workload";
    realtime  watchdog_ns = 500000.0;
    longint   core_cycle = 0;

    // CONFIGURATION PORT MONITOR
    int          rsp_ready_percent = 85;
    int          req_gap_percent = 15;
    bit          rsp_hold = 0;
    bit          cfg_busy = 0;
    logic [5:0]  next_tag = 0;
    logic [32:0] rsp_flits [$];
    logic        sampled_req_valid = 0;
    logic        sampled_req_ready = 0;
    logic        sampled_req_last = 0;
    logic        sampled_rsp_valid = 0;
    logic        sampled_rsp_last = 0;
    logic [31:0] sampled_rsp_data = 0;
    logic [1:0]  sampled_irq = 0;
    int          irq_rises [2];
    bit          in_request = 0;
    int          requests_done = 0;
    int          responses_done = 0;
    longint      last_accept_cycle = 0;

    function void check_gated(string when);
      if (vif.cfg_req_ready !== 1'b0 || vif.cfg_rsp_valid !== 1'b0 || vif.m_axi_awvalid !== 1'b0 || vif.m_axi_wvalid !== 1'b0 ||
          vif.m_axi_arvalid !== 1'b0 || vif.m_axi_rready !== 1'b0 || vif.m_axi_bready !== 1'b0)
        tb_error($sformatf("port handshake open %s: req_ready %b rsp_valid %b aw %b w %b ar %b rready %b bready %b",
                           when, vif.cfg_req_ready, vif.cfg_rsp_valid, vif.m_axi_awvalid, vif.m_axi_wvalid, vif.m_axi_arvalid,
                           vif.m_axi_rready, vif.m_axi_bready));
    endfunction

    task collector();
      forever begin
        @(negedge vif.core_clk);
        core_cycle++;
        if (vif.core_rst_n !== 1'b1) begin
          vif.cfg_rsp_ready = 0;
          rsp_flits = {};
          in_request = 0;
          requests_done = 0;
          responses_done = 0;
          sampled_req_valid = 0;
          sampled_rsp_valid = 0;
          #0.05;
          if (vif.core_rst_n !== 1'b1)
            check_gated("while core_rst_n is low");
        end else begin
          // Handshakes of the edge just past
          if (sampled_req_valid === 1'b1 && sampled_req_ready === 1'b1) begin
            if (!in_request && requests_done != responses_done)
              tb_error("cfg: request header accepted before the previous response was taken");
            in_request = !sampled_req_last;
            if (sampled_req_last)
              requests_done++;
          end
          if (sampled_rsp_valid === 1'b1 && vif.cfg_rsp_ready) begin
            rsp_flits.push_back({sampled_rsp_last, sampled_rsp_data});
            if (sampled_rsp_last)
              responses_done++;
            if (responses_done > requests_done)
              tb_error("cfg: response with no request");
          end
          vif.cfg_rsp_ready = !rsp_hold && rng.chance(rsp_ready_percent);

          #0.05;
          sampled_req_valid = vif.cfg_req_valid;
          sampled_req_ready = vif.cfg_req_ready;
          sampled_req_last = vif.cfg_req_last;
          sampled_rsp_valid = vif.cfg_rsp_valid;
          sampled_rsp_last = vif.cfg_rsp_last;
          sampled_rsp_data = vif.cfg_rsp_data;
          for (int slot = 0; slot < 2; slot++)
            if (vif.cfg_irq[slot] === 1'b1 && sampled_irq[slot] !== 1'b1)
              irq_rises[slot]++;
          sampled_irq = vif.cfg_irq;
          if (vif.core_rst_n !== 1'b1)
            check_gated("while core_rst_n is low");
        end
      end
    endtask

    // CONFIGURATION PORT DRIVER
    task wait_cycles(int count);
      repeat (count) @(negedge vif.core_clk);
    endtask

    task wait_ns(realtime duration);
      realtime stop = $realtime + duration;
      while ($realtime < stop)
        @(negedge vif.core_clk);
    endtask

    task wait_until_cycle(longint cycle);
      while (core_cycle < cycle)
        @(negedge vif.core_clk);
    endtask

    task send_flit(logic [31:0] data, bit last);
      bit accepted = 0;
      int waited = 0;
      while (rng.chance(req_gap_percent))
        @(negedge vif.core_clk);
      vif.cfg_req_valid = 1;
      vif.cfg_req_data = data;
      vif.cfg_req_last = last;
      while (!accepted) begin
        #0.05;
        accepted = vif.cfg_req_ready === 1'b1 && vif.core_rst_n === 1'b1;
        @(negedge vif.core_clk);
        if (accepted)
          last_accept_cycle = core_cycle;
        waited++;
        if (waited > 200000) begin
          tb_error("cfg: request flit never accepted");
          break;
        end
      end
      vif.cfg_req_valid = 0;
      vif.cfg_req_data = rng.next();
      vif.cfg_req_last = rng.chance(50);
    endtask

    task get_flit(output logic [31:0] data, output bit last);
      int waited = 0;
      while (rsp_flits.size() == 0) begin
        @(negedge vif.core_clk);
        waited++;
        if (waited > 200000) begin
          tb_error("cfg: no response flit");
          data = 0;
          last = 1;
          return;
        end
      end
      {last, data} = rsp_flits.pop_front();
    endtask

    task lock_cfg();
      while (cfg_busy)
        @(negedge vif.core_clk);
      cfg_busy = 1;
    endtask

    task unlock_cfg();
      cfg_busy = 0;
    endtask

    task check_response_header(logic [31:0] header, logic [1:0] opcode, logic [5:0] tag);
      if (header[31:30] !== opcode || header[29:24] !== tag || header[23:2] !== 22'd0)
        tb_error($sformatf("cfg: response header %h for opcode %b tag %0d", header, opcode, tag));
    endtask

    task access_unlocked(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data,
                                   output logic [1:0] status);
      logic [31:0] header;
      logic [31:0] flit;
      logic [5:0]  tag = next_tag;
      bit          last;

      next_tag++;
      header = {write ? 2'b10 : 2'b01, tag, 12'h000, address[11:2], 2'(rng.next())};
      send_flit(header, !write);
      if (write)
        send_flit(value, 1);
      get_flit(flit, last);
      check_response_header(flit, header[31:30], tag);
      status = flit[1:0];
      data = 0;
      if (write) begin
        if (!last)
          tb_error($sformatf("cfg: write response to %h has more than one flit", address));
      end else if (last) begin
        tb_error($sformatf("cfg: read response to %h has no data flit", address));
      end else begin
        get_flit(data, last);
        if (!last)
          tb_error($sformatf("cfg: read response to %h is longer than two flits", address));
        if (status != RSP_OKAY && data !== 32'd0)
          tb_error($sformatf("cfg: failed read of %h returns %h", address, data));
      end
    endtask

    // Every routine access goes through one process, so the flit handling exists once in the model.
    typedef struct {
      int          kind;      // 0 read, 1 write, 2 START once STATUS.LINK_READY reads 1
      logic [11:0] address;
      logic [31:0] value;
    } cfg_job_t;

    cfg_job_t    cfg_jobs [$];
    int          cfg_issued = 0;
    int          cfg_done = 0;
    logic [31:0] cfg_result_data [int];
    logic [1:0]  cfg_result_status [int];
    int          cfg_result_polls [int];
    longint      cfg_result_accept [int];

    task access_job(cfg_job_t job, output logic [31:0] data, output logic [1:0] status);
      int ticket = cfg_issued;
      cfg_issued++;
      cfg_jobs.push_back(job);
      while (cfg_done <= ticket)
        @(negedge vif.core_clk);
      data = cfg_result_data[ticket];
      status = cfg_result_status[ticket];
      cfg_result_data.delete(ticket);
      cfg_result_status.delete(ticket);
    endtask

    task access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data,
                          output logic [1:0] status);
      cfg_job_t job;
      job.kind = write ? 1 : 0;
      job.address = address;
      job.value = value;
      access_job(job, data, status);
    endtask

    task cfg_engine();
      cfg_job_t job;
      logic [31:0] data;
      logic [1:0] status;
      int polls;
      forever begin
        while (cfg_jobs.size() == 0 || cfg_busy)
          @(negedge vif.core_clk);
        cfg_busy = 1;
        job = cfg_jobs.pop_front();
        polls = 0;
        if (job.kind == 2) begin
          data = 0;
          while (!data[ST_LINK_READY] && polls < 4000) begin
            access_unlocked(0, job.address - REG_START + REG_STATUS, 0, data, status);
            polls++;
          end
        end
        access_unlocked(job.kind != 0, job.address, job.value, data, status);
        cfg_result_data[cfg_done] = data;
        cfg_result_status[cfg_done] = status;
        cfg_result_polls[cfg_done] = polls;
        cfg_result_accept[cfg_done] = last_accept_cycle;
        cfg_done++;
        cfg_busy = 0;
      end
    endtask

    function string status_name(logic [1:0] status);
      case (status)
        RSP_OKAY:   return "OKAY";
        RSP_SLVERR: return "SLVERR";
        RSP_DECERR: return "DECERR";
        default:    return "EXOKAY";
      endcase
    endfunction

    task reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] expected = RSP_OKAY);
      logic [1:0] status;
      access(0, address, 0, data, status);
      if (status !== expected)
        tb_error($sformatf("cfg: read of %h answered %s, expected %s", address, status_name(status),
                           status_name(expected)));
    endtask

    task reg_write(logic [11:0] address, logic [31:0] value, input logic [1:0] expected = RSP_OKAY);
      logic [31:0] data;
      logic [1:0] status;
      access(1, address, value, data, status);
      if (status !== expected)
        tb_error($sformatf("cfg: write of %h to %h answered %s, expected %s", value, address, status_name(status),
                           status_name(expected)));
    endtask

    // Returns the cycle in which the request's last flit was taken
    task reg_write_timed(logic [11:0] address, logic [31:0] value, output longint accepted);
      cfg_job_t job;
      logic [31:0] data;
      logic [1:0] status;
      int ticket = cfg_issued;
      job.kind = 1;
      job.address = address;
      job.value = value;
      access_job(job, data, status);
      accepted = cfg_result_accept[ticket];
      if (status !== RSP_OKAY)
        tb_error($sformatf("cfg: write of %h to %h answered %s, expected OKAY", value, address, status_name(status)));
    endtask

    task reg_expect(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string what);
      logic [31:0] data;
      reg_read(address, data);
      if ((data & mask) !== (expected & mask))
        tb_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
    endtask

    // SLOT CONTROL
    logic [31:0] ctrl_value [2];

    function logic [31:0] ctrl_word(bit enable, bit rate_full, bit full_duplex);
      return {29'd0, full_duplex, rate_full, enable};
    endfunction

    task poll_status(int slot, int index, bit value, realtime timeout, string what, output bit ok);
      logic [31:0] data;
      realtime stop = $realtime + timeout;
      ok = 0;
      while ($realtime < stop) begin
        reg_read(slot_reg(slot, REG_STATUS), data);
        if (data[index] == value) begin
          ok = 1;
          return;
        end
        wait_cycles(4);
      end
      tb_error($sformatf("slot %0d: STATUS bit %0d never became %0d (%s)", slot, index, value, what));
    endtask

    task poll_int(int slot, int index, realtime timeout, string what);
      logic [31:0] data;
      realtime stop = $realtime + timeout;
      while ($realtime < stop) begin
        reg_read(slot_reg(slot, REG_INT_STATUS), data);
        if (data[index])
          return;
        wait_cycles(4);
      end
      tb_error($sformatf("slot %0d: INT_STATUS bit %0d never set (%s)", slot, index, what));
    endtask

    task wait_fcreq(int slot, int seen, string what);
      int waited = 0;
      while (cards[slot].fcreq_count == seen && waited < 4000) begin
        wait_cycles(16);
        waited++;
      end
      if (cards[slot].fcreq_count == seen)
        tb_error($sformatf("%s: no FCREQ for the staged window", what));
    endtask

    task wait_pins(int slot, logic [1:0] direction, bit rate_full, realtime timeout);
      realtime stop = $realtime + timeout;
      while ($realtime < stop) begin
        if (slot == 0 && vif.phy0_lane_dir === direction && vif.phy0_rate_full === rate_full)
          return;
        if (slot == 1 && vif.phy1_lane_dir === direction && vif.phy1_rate_full === rate_full)
          return;
        @(negedge vif.core_clk);
      end
      tb_error($sformatf("slot %0d: lane_dir %b rate_full %b, expected %b and %b", slot,
                         slot ? vif.phy1_lane_dir : vif.phy0_lane_dir, slot ? vif.phy1_rate_full : vif.phy0_rate_full,
                         direction, rate_full));
    endtask

    // A disabled slot's link clock is gated, so its registered PHY outputs hold still
    task check_held_pins(int slot, string what);
      logic [22:0] first = slot ? {vif.phy1_tx_sym0, vif.phy1_tx_sym1, vif.phy1_lane_dir, vif.phy1_rate_full} :
                                  {vif.phy0_tx_sym0, vif.phy0_tx_sym1, vif.phy0_lane_dir, vif.phy0_rate_full};
      repeat (400) begin
        logic [22:0] now;
        @(negedge vif.core_clk);
        now = slot ? {vif.phy1_tx_sym0, vif.phy1_tx_sym1, vif.phy1_lane_dir, vif.phy1_rate_full} :
                     {vif.phy0_tx_sym0, vif.phy0_tx_sym1, vif.phy0_lane_dir, vif.phy0_rate_full};
        if (now !== first) begin
          tb_error($sformatf("slot %0d %s: PHY outputs change while the slot is disabled (%h, then %h)", slot, what,
                             first, now));
          return;
        end
      end
    endtask

    // Only while the slot is idle
    task configure_slot(int slot, bit full_duplex, bit rate_full);
      bit ok;
      cards[slot].check_dir = 0;
      cards[slot].host_enabled = 0;
      ctrl_value[slot] = ctrl_word(1, rate_full, full_duplex);
      reg_write(slot_reg(slot, REG_CTRL), ctrl_value[slot]);
      wait_pins(slot, full_duplex ? 2'b01 : 2'b11, rate_full, 2000.0);
      cards[slot].set_duplex(full_duplex);
      cards[slot].host_enabled = 1;
      wait_cycles(40);
      cards[slot].check_dir = 1;
      poll_status(slot, ST_RATE_FULL, rate_full, 2000.0, "rate switch", ok);
      if (!full_duplex)
        poll_status(slot, ST_HOST_OWNS, 1, 2000.0, "lane ownership", ok);
    endtask

    task enable_interrupts(int slot);
      reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h0D);
    endtask

    task start_reset();
      vif.core_rst_n = 0;
      vif.phy0_rst_n = 0;
      vif.phy1_rst_n = 0;
      #40.37;
      vif.phy0_rst_n = 1;
      #3.11;
      vif.phy1_rst_n = 1;
      #5.03;
      vif.core_rst_n = 1;
    endtask

    task wait_ready_after_reset();
      bit ok;
      int waited = 0;
      while (vif.cfg_req_ready !== 1'b1) begin
        @(negedge vif.core_clk);
        waited++;
        if (waited > 20000) begin
          tb_error("cfg_req_ready stays low after reset");
          return;
        end
      end
      poll_status(0, ST_LINK_READY, 1, 5000.0, "link 0 out of reset", ok);
      poll_status(1, ST_LINK_READY, 1, 5000.0, "link 1 out of reset", ok);
    endtask

    // MEMORY LAYOUT
    // Buffers sit above 4 GB so that both address words are exercised.
    logic [63:0] next_address [3][2];

    function logic [63:0] area_base(int kind, int slot);
      case (kind)
        0: return 64'h0000_0004_1000_0000 + 64'(slot) * 64'h0100_0000;
        1: return 64'h0000_0005_2000_0000 + 64'(slot) * 64'h0100_0000;
        default: return 64'h0000_0006_3000_0000 + 64'(slot) * 64'h0100_0000;
      endcase
    endfunction

    function void init_layout();
      for (int kind = 0; kind < 3; kind++)
        for (int slot = 0; slot < 2; slot++)
          next_address[kind][slot] = area_base(kind, slot);
      memory.add_region(0, 0, area_base(0, 0), area_base(0, 0) + 64'h0010_0000);
      memory.add_region(1, 0, area_base(0, 1), area_base(0, 1) + 64'h0010_0000);
    endfunction

    function logic [63:0] allocate(int kind, int slot, int length, bit page_aligned);
      logic [63:0] address = next_address[kind][slot];
      if (kind == 0) begin
        address = (address + 64'hF) & ~64'hF;
        if (address + 64'(length) > area_base(0, slot) + 64'h000F_F000)
          address = area_base(0, slot);
        next_address[kind][slot] = address + 64'(length);
        return address;
      end
      address += 64'(16 * rng.range(2, 40));
      if (page_aligned)
        address = (address + 64'hFFF) & ~64'hFFF;
      next_address[kind][slot] = address + 64'(length);
      memory.add_region(slot, kind, address, address + 64'(length));
      return address;
    endfunction

    // TRANSFER BUILDING
    localparam int SEGMENTS_RANDOM = 0;
    localparam int SEGMENTS_PAGES = 1;
    localparam int SEGMENTS_ONE = 2;

    function transfer make_transfer(int slot, bit write, int blocks, int segments = SEGMENTS_RANDOM);
      transfer item = new();
      int remaining = blocks * BLOCK_BYTES;
      int offset = 0;

      item.slot = slot;
      item.write = write;
      item.blocks = blocks;
      item.index = blocks == 0 ? 6'd13 : (write ? 6'd25 : 6'd18);
      item.argument = rng.next();
      item.response = 1;
      for (int i = 0; i < blocks * BLOCK_BYTES; i++)
        item.data.push_back(byte'(rng.next()));
      while (remaining > 0) begin
        int length;
        logic [63:0] address;
        case (segments)
          SEGMENTS_PAGES: length = 4096;
          SEGMENTS_ONE: length = remaining;
          default: length = 16 * rng.range(1, 320);
        endcase
        if (length > remaining || item.lengths.size() == 10)
          length = remaining;
        address = allocate(write ? 1 : 2, slot, length, segments == SEGMENTS_PAGES);
        item.addresses.push_back(address);
        item.lengths.push_back(length);
        if (write)
          for (int i = 0; i < length; i++)
            memory.write_byte(address + 64'(i), item.data[offset + i]);
        offset += length;
        remaining -= length;
      end
      return item;
    endfunction

    function transfer make_command(int slot, logic [5:0] index);
      transfer item = new();
      item.slot = slot;
      item.write = 0;
      item.blocks = 0;
      item.index = index;
      item.argument = rng.next();
      item.response = 1;
      return item;
    endfunction

    // Defects for the descriptor error cases
    localparam int DEFECT_NONE = 0;
    localparam int DEFECT_CHAIN_INVALID = 1;
    localparam int DEFECT_CHAIN_ACT = 2;
    localparam int DEFECT_NO_COMMAND = 3;
    localparam int DEFECT_ZERO_BLOCKS = 4;
    localparam int DEFECT_TRAN_ADDRESS = 5;
    localparam int DEFECT_TRAN_LENGTH = 6;
    localparam int DEFECT_TRAN_SUM = 7;
    localparam int DEFECT_SET_ADDRESS = 8;
    localparam int DEFECT_TRAN_INVALID = 9;

    function logic [63:0] write_set(transfer item, int defect);
      int count = 1 + item.addresses.size();
      logic [63:0] address = allocate(0, item.slot, 16 * count, 0);
      logic [63:0] place = address;
      logic [63:0] word0;
      logic [63:0] word1;
      int blocks = item.blocks;

      if (defect == DEFECT_ZERO_BLOCKS)
        blocks = 0;
      if (defect != DEFECT_NO_COMMAND) begin
        word0 = 64'h1 | (64'(ACT_CMD) << 3) | (64'(item.index) << 8) | (64'(item.response) << 14) |
                (64'(item.write) << 15) | (64'(blocks) << 16);
        if (item.addresses.size() == 0)
          word0 |= 64'h2;
        memory.write_word64(place, word0);
        memory.write_word64(place + 8, {32'd0, item.argument});
        place += 16;
      end
      foreach (item.addresses[i]) begin
        logic [63:0] tran_address = item.addresses[i];
        int length = item.lengths[i];
        if (defect == DEFECT_TRAN_ADDRESS && i == 0)
          tran_address += 8;
        if (defect == DEFECT_TRAN_LENGTH && i == 0)
          length += 8;
        if (defect == DEFECT_TRAN_SUM && i == item.addresses.size() - 1)
          length -= 16;
        word0 = 64'h1 | (64'(ACT_TRAN) << 3) | (64'(length) << 32);
        if (i == item.addresses.size() - 1)
          word0 |= 64'h2;
        if (defect == DEFECT_TRAN_INVALID && i == 0)
          word0 &= ~64'h1;
        memory.write_word64(place, word0);
        memory.write_word64(place + 8, tran_address);
        place += 16;
      end
      return address;
    endfunction

    function logic [63:0] write_chain(int slot, transfer sets [$], int defect = DEFECT_NONE);
      logic [63:0] chain;
      foreach (sets[i])
        sets[i].set_address = write_set(sets[i], defect);
      chain = allocate(0, slot, 16 * sets.size(), 0);
      foreach (sets[i]) begin
        logic [63:0] word0 = 64'h1 | (64'(ACT_INTEGRATED) << 3);
        logic [63:0] word1 = sets[i].set_address;
        if (i == sets.size() - 1)
          word0 |= 64'h2;
        if (defect == DEFECT_CHAIN_INVALID && i == 0)
          word0 &= ~64'h1;
        if (defect == DEFECT_CHAIN_ACT && i == 0)
          word0 = (word0 & ~64'h38) | (64'h5 << 3);
        if (defect == DEFECT_SET_ADDRESS && i == 0)
          word1 += 8;
        memory.write_word64(chain + 64'(16 * i), word0);
        memory.write_word64(chain + 64'(16 * i) + 8, word1);
      end
      return chain;
    endfunction

    function void arm_card(transfer item);
      if (item.blocks == 0)
        return;
      if (item.write) begin
        cards[item.slot].expect_write(item.data);
      end else begin
        cards[item.slot].provide_read(item.data);
      end
    endfunction

    task start_chain(int slot, logic [63:0] chain, logic [1:0] expected = RSP_OKAY);
      reg_write(slot_reg(slot, REG_DESC_LO), chain[31:0]);
      reg_write(slot_reg(slot, REG_DESC_HI), chain[63:32]);
      reg_write(slot_reg(slot, REG_START), 32'h1, expected);
    endtask

    task wait_irq(int slot, realtime timeout, output bit ok);
      realtime stop = $realtime + timeout;
      ok = 0;
      while ($realtime < stop) begin
        @(negedge vif.core_clk);
        if (sampled_irq[slot] === 1'b1) begin
          ok = 1;
          return;
        end
      end
    endtask

    // CHECKS
    function void check_read_data(transfer item);
      int offset = 0;
      int bad = 0;
      foreach (item.addresses[i]) begin
        for (int j = 0; j < item.lengths[i]; j++) begin
          byte unsigned value = memory.read_byte(item.addresses[i] + 64'(j));
          if (value != item.data[offset + j]) begin
            if (bad < 3)
              tb_error($sformatf("slot %0d: memory %h holds %02x, card sent %02x (segment %0d byte %0d)", item.slot,
                                 item.addresses[i] + 64'(j), value, item.data[offset + j], i, j));
            bad++;
          end
        end
        for (int j = 1; j <= 16; j++) begin
          if (memory.read_byte(item.addresses[i] - 64'(j)) != background_byte(item.addresses[i] - 64'(j)))
            bad++;
          if (memory.read_byte(item.addresses[i] + 64'(item.lengths[i] + j - 1)) !=
              background_byte(item.addresses[i] + 64'(item.lengths[i] + j - 1)))
            bad++;
        end
        offset += item.lengths[i];
      end
      if (bad != 0)
        tb_error($sformatf("slot %0d: %0d bytes of read data or guard bytes wrong", item.slot, bad));
    endfunction

    // After an aborted read, each 16-byte word is either untouched or already holds the card's data.
    function void check_partial_read(transfer item);
      int offset = 0;
      int bad = 0;
      int written = 0;
      foreach (item.addresses[i]) begin
        for (int j = 0; j < item.lengths[i]; j += 16) begin
          bit old_word = 1;
          bit new_word = 1;
          for (int b = 0; b < 16; b++) begin
            logic [63:0] address = item.addresses[i] + 64'(j + b);
            byte unsigned value = memory.read_byte(address);
            if (value != background_byte(address))
              old_word = 0;
            if (value != item.data[offset + j + b])
              new_word = 0;
          end
          if (!old_word && !new_word)
            bad++;
          if (new_word)
            written++;
        end
        offset += item.lengths[i];
      end
      tb_note($sformatf("slot %0d: %0d words written before the abort", item.slot, written));
      if (bad != 0)
        tb_error($sformatf("slot %0d: %0d words hold neither old nor card data after the abort", item.slot, bad));
    endfunction

    task wait_card_quiet(int slot, realtime timeout);
      realtime stop = $realtime + timeout;
      while ($realtime < stop) begin
        if (slot == 0 ? (!cards[0].write_active && cards[0].idle()) : (!cards[1].write_active && cards[1].idle()))
          return;
        wait_cycles(16);
      end
      tb_error($sformatf("card%0d still busy (write open %0d)", slot, slot ? cards[1].write_active : cards[0].write_active));
    endtask

    task check_commands(int slot, int first, transfer sets [$]);
      int count = slot ? cards[1].commands.size() : cards[0].commands.size();
      if (count - first != sets.size()) begin
        tb_error($sformatf("slot %0d: card received %0d commands, chain has %0d sets", slot, count - first,
                           sets.size()));
        return;
      end
      foreach (sets[i]) begin
        logic [5:0]  index = slot ? cards[1].commands[first + i].index : cards[0].commands[first + i].index;
        logic [31:0] argument = slot ? cards[1].commands[first + i].argument : cards[0].commands[first + i].argument;
        logic [7:0]  flags = slot ? cards[1].commands[first + i].flags : cards[0].commands[first + i].flags;
        int          blocks = slot ? cards[1].commands[first + i].blocks : cards[0].commands[first + i].blocks;
        if (index != sets[i].index || argument != sets[i].argument || flags != sets[i].flags() ||
            blocks != sets[i].blocks)
          tb_error($sformatf("slot %0d: command %0d is CMD%0d arg %h flags %h blocks %0d, expected CMD%0d arg %h flags %h blocks %0d",
                             slot, i, index, argument, flags, blocks, sets[i].index, sets[i].argument,
                             sets[i].flags(), sets[i].blocks));
      end
    endtask

    task clear_interrupts(int slot);
      logic [31:0] data;
      reg_read(slot_reg(slot, REG_INT_STATUS), data);
      reg_write(slot_reg(slot, REG_INT_STATUS), data);
      reg_read(slot_reg(slot, REG_ERR_STATUS), data);
      reg_write(slot_reg(slot, REG_ERR_STATUS), data);
    endtask

    task finish_chain(int slot, transfer sets [$], int first_command, logic [31:0] int_status);
      logic [31:0] data;
      transfer last_set = sets[sets.size() - 1];

      if (!int_status[INT_XFER_DONE] || int_status[INT_ERROR] || int_status[INT_ABORTED])
        tb_error($sformatf("slot %0d: INT_STATUS %h after the chain", slot, int_status));
      if (!int_status[INT_CMD_DONE])
        tb_error($sformatf("slot %0d: CMD_DONE not set after the chain's responses", slot));
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("slot %0d after the chain", slot));
      reg_read(slot_reg(slot, REG_STATUS), data);
      if (data[ST_BUSY] || data[ST_ABORTING] || !data[ST_LINK_READY])
        tb_error($sformatf("slot %0d: STATUS %h after XFER_DONE", slot, data));
      reg_expect(slot_reg(slot, REG_RESP_INDEX), {26'd0, last_set.index}, 32'h3F, "last response index");
      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(last_set.index, last_set.argument), '1,
                 "last response status");
      if (last_set.blocks != 0)
        reg_expect(slot_reg(slot, REG_XFER_BLOCKS), last_set.blocks, 32'hFFFF, "XFER_BLOCKS");
      foreach (sets[i])
        if (sets[i].blocks != 0 && !sets[i].write)
          check_read_data(sets[i]);
      wait_card_quiet(slot, 60000.0);
      check_commands(slot, first_command, sets);
      reg_write(slot_reg(slot, REG_INT_STATUS), int_status);
      wait_cycles(8);
      if (sampled_irq[slot] !== 1'b0)
        tb_error($sformatf("slot %0d: cfg_irq stays high after clearing INT_STATUS", slot));
    endtask

    task run_chain(int slot, transfer sets [$], realtime timeout = 300000.0);
      logic [63:0] chain;
      logic [31:0] int_status;
      int first_command = slot ? cards[1].commands.size() : cards[0].commands.size();
      bit ok;

      foreach (sets[i])
        arm_card(sets[i]);
      chain = write_chain(slot, sets);
      start_chain(slot, chain);
      wait_irq(slot, timeout, ok);
      reg_read(slot_reg(slot, REG_INT_STATUS), int_status);
      if (!ok)
        tb_error($sformatf("slot %0d: no interrupt within %0.0f ns (INT_STATUS %h)", slot, timeout, int_status));
      finish_chain(slot, sets, first_command, int_status);
    endtask

    task run_one(int slot, bit write, int blocks, int segments = SEGMENTS_RANDOM);
      transfer sets [$];
      sets.push_back(make_transfer(slot, write, blocks, segments));
      run_chain(slot, sets);
    endtask

    // A chain that must stop on an error: the error bit, ERROR and an idle slot are checked.
    task expect_failure(int slot, int error_bit, string what, realtime timeout = 100000.0);
      logic [31:0] int_status;
      logic [31:0] errors;
      bit ok;
      wait_irq(slot, timeout, ok);
      reg_read(slot_reg(slot, REG_INT_STATUS), int_status);
      reg_read(slot_reg(slot, REG_ERR_STATUS), errors);
      if (!ok || !int_status[INT_ERROR] || int_status[INT_XFER_DONE])
        tb_error($sformatf("slot %0d %s: INT_STATUS %h, expected ERROR", slot, what, int_status));
      if (!errors[error_bit])
        tb_error($sformatf("slot %0d %s: ERR_STATUS %h, expected bit %0d", slot, what, errors, error_bit));
      if ((errors & ~(32'h1 << error_bit)) != 0)
        tb_note($sformatf("slot %0d %s: ERR_STATUS %h also has other bits", slot, what, errors));
      poll_status(slot, ST_BUSY, 0, 20000.0, what, ok);
      poll_status(slot, ST_ABORTING, 0, 20000.0, what, ok);
      tb_note($sformatf("slot %0d %s: INT_STATUS %h ERR_STATUS %h", slot, what, int_status, errors));
    endtask

    task recover(int slot);
      realtime stop;
      wait_ns(3000.0);
      stop = $realtime + 60000.0;
      while ((cards[slot].transmit_queue.size() != 0 || cards[slot].in_packet) && $realtime < stop)
        wait_cycles(16);
      if (cards[slot].transmit_queue.size() != 0 || cards[slot].in_packet)
        tb_error($sformatf("card%0d still sending after the abort", slot));
      cards[slot].clear_transfer();
      cards[slot].clear_streams();
      clear_interrupts(slot);
      reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, "INT_STATUS after W1C");
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after W1C");
      cards[slot].abort_expected = 0;
    endtask

    task direct_command(int slot, logic [5:0] index, logic [31:0] argument, bit response);
      logic [31:0] data;
      bit ok;
      int first = slot ? cards[1].commands.size() : cards[0].commands.size();
      reg_write(slot_reg(slot, REG_CMD_ARG), argument);
      reg_write(slot_reg(slot, REG_CMD), {25'd0, response, index});
      poll_status(slot, ST_BUSY, 0, 20000.0, "direct command", ok);
      if (response) begin
        reg_read(slot_reg(slot, REG_INT_STATUS), data);
        if (!data[INT_CMD_DONE])
          tb_error($sformatf("slot %0d: CMD_DONE not set after CMD%0d", slot, index));
        reg_expect(slot_reg(slot, REG_RESP_INDEX), {26'd0, index}, 32'h3F, "direct response index");
        reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(index, argument), '1, "direct response status");
        reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
      end
      wait_ns(1000.0);
      if ((slot ? cards[1].commands.size() : cards[0].commands.size()) != first + 1) begin
        tb_error($sformatf("slot %0d: direct CMD%0d did not reach the card", slot, index));
      end else if ((slot ? cards[1].commands[first].index : cards[0].commands[first].index) != index ||
                   (slot ? cards[1].commands[first].argument : cards[0].commands[first].argument) != argument) begin
        tb_error($sformatf("slot %0d: direct command arrived with other fields", slot));
      end
    endtask

    // The command goes out ahead of the window that waits for its grant, and the data phase goes on.
    task data_phase_command(int slot, logic [5:0] index, logic [31:0] argument);
      int first = cards[slot].commands.size();
      int packets = cards[slot].data_packets;
      reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h22, 32'h32, "STATUS while the window waits");
      reg_write(slot_reg(slot, REG_CMD_ARG), argument);
      reg_write(slot_reg(slot, REG_CMD), {25'd0, 1'b1, index});
      poll_int(slot, INT_CMD_DONE, 20000.0, $sformatf("CMD%0d in the data phase", index));
      if (cards[slot].commands.size() != first + 1)
        tb_error($sformatf("slot %0d: %0d commands reached the card for one CMD write in the data phase", slot,
                           cards[slot].commands.size() - first));
      else if (cards[slot].commands[first].index != index || cards[slot].commands[first].argument != argument ||
               cards[slot].commands[first].flags != 0 || cards[slot].commands[first].blocks != 0)
        tb_error($sformatf("slot %0d: command in the data phase arrived as CMD%0d arg %h flags %h blocks %0d", slot,
                           cards[slot].commands[first].index, cards[slot].commands[first].argument,
                           cards[slot].commands[first].flags, cards[slot].commands[first].blocks));
      reg_expect(slot_reg(slot, REG_RESP_INDEX), {26'd0, index}, 32'h3F, "response index in the data phase");
      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(index, argument), '1, "response status in the data phase");
      reg_expect(slot_reg(slot, REG_STATUS), 32'h22, 32'h32, "STATUS after the command in the data phase");
      if (cards[slot].data_packets != packets)
        tb_error($sformatf("slot %0d: data went out without a grant around the command", slot));
    endtask

    task setup_run(realtime limit);
      watchdog_ns = limit;
      start_reset();
      wait_ready_after_reset();
      enable_interrupts(0);
      enable_interrupts(1);
    endtask

    function void card_timing(int slot, int grant_policy, bit fast);
      cards[slot].grant_policy = grant_policy;
      if (fast) begin
        cards[slot].grant_delay_min = 0;
        cards[slot].grant_delay_max = 2;
        cards[slot].response_delay_min = 0;
        cards[slot].response_delay_max = 3;
        cards[slot].read_delay_min = 0;
        cards[slot].read_delay_max = 2;
        cards[slot].turnaround_extra_max = 0;
        cards[slot].return_hold_max = 0;
      end
    endfunction

    // TESTS
    task test_workload();
      transfer sets [$];
      real lowest = 1.0e9;
      real payload = 1.0e9;

      setup_run(300000.0);
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);
      card_timing(0, 0, 1);
      memory.ar_ready_percent = 100;
      memory.r_valid_percent = 100;

      sets.push_back(make_transfer(0, 1, 32, SEGMENTS_PAGES));
      run_chain(0, sets);

      foreach (cards[0].windows[i]) begin
        tb_note($sformatf("window %0d: %0d blocks, %0d clocks, %0d symbols, %0.1f ns, %0.2f MB/s line, %0.2f MB/s payload",
                          i, cards[0].windows[i].blocks, cards[0].windows[i].clocks, cards[0].windows[i].symbols,
                          cards[0].windows[i].nanoseconds, cards[0].windows[i].line_mbps, cards[0].windows[i].payload_mbps));
        if (cards[0].windows[i].line_mbps < lowest)
          lowest = cards[0].windows[i].line_mbps;
        if (cards[0].windows[i].payload_mbps < payload)
          payload = cards[0].windows[i].payload_mbps;
      end
      if (cards[0].windows.size() < 2)
        tb_error($sformatf("workload: %0d windows seen, expected 2", cards[0].windows.size()));
      $display("FIGURE slot_mbps %0.2f", lowest);
      $display("payload rate %0.2f MB/s", payload);
      $display("AXI read bursts %0d, longest %0d beats, %0d of 256 beats", memory.read_bursts, memory.longest_read,
               memory.bursts_of_256);
      if (lowest < 312.0)
        tb_error($sformatf("workload: slot line rate %0.2f MB/s is below 312", lowest));
    endtask

    task test_latency();
      int highest = 0;
      int samples = 0;
      int windows [2];
      int grants [2];
      int measured [2];

      setup_run(300000.0);
      configure_slot(0, 1, 1);
      configure_slot(1, 1, 1);
      card_timing(0, 0, 0);
      card_timing(1, 0, 0);
      cards[0].grant_delay_min = 4;
      cards[0].grant_delay_max = 40;
      cards[1].grant_delay_min = 4;
      cards[1].grant_delay_max = 40;

      fork
        run_one(0, 1, 17);
        run_one(1, 1, 17);
      join

      // The second window's grant arrives while the first is on the wire
      tb_note("grant again at the first SOP of each window");
      for (int slot = 0; slot < 2; slot++) begin
        cards[slot].grant_policy = 3;
        windows[slot] = cards[slot].windows.size();
        grants[slot] = cards[slot].grants_sent;
        measured[slot] = cards[slot].latencies.size();
      end
      fork
        run_one(0, 1, 17);
        run_one(1, 1, 17);
      join
      for (int slot = 0; slot < 2; slot++) begin
        if (cards[slot].windows.size() - windows[slot] != 2 || cards[slot].grants_sent - grants[slot] != 2)
          tb_error($sformatf("latency: slot %0d sent %0d windows on %0d grants, expected 2 and 2", slot,
                             cards[slot].windows.size() - windows[slot], cards[slot].grants_sent - grants[slot]));
        if (cards[slot].latencies.size() - measured[slot] != 2)
          tb_error($sformatf("latency: slot %0d measured %0d of its 2 windows", slot,
                             cards[slot].latencies.size() - measured[slot]));
      end

      for (int slot = 0; slot < 2; slot++) begin
        foreach (cards[slot].latencies[i]) begin
          tb_note($sformatf("slot %0d window %0d: grant to first SOP %0d word clocks", slot, i, cards[slot].latencies[i]));
          highest = cards[slot].latencies[i] > highest ? cards[slot].latencies[i] : highest;
          samples++;
        end
      end
      if (samples < 8)
        tb_error($sformatf("latency: %0d grants measured, expected 8", samples));
      $display("FIGURE grant_latency_clocks %0d", highest);
      if (highest > 8)
        tb_error($sformatf("latency: %0d word clocks from grant to data, limit 8", highest));
    endtask

    task test_halfrate();
      setup_run(400000.0);
      configure_slot(0, 0, 0);
      configure_slot(1, 1, 0);
      card_timing(0, 1, 0);
      card_timing(1, 0, 0);
      fork
        begin
          run_one(0, 1, 3);
          run_one(0, 0, 3);
        end
        begin
          transfer sets [$];
          sets.push_back(make_transfer(1, 0, 2));
          sets.push_back(make_transfer(1, 1, 2));
          run_chain(1, sets);
        end
      join
    endtask

    task test_rates();
      setup_run(500000.0);
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);
      card_timing(0, 0, 0);
      card_timing(1, 1, 0);
      run_one(0, 1, 2);

      tb_note("slot 0 to half rate");
      configure_slot(0, 0, 0);
      begin
        transfer sets [$];
        sets.push_back(make_transfer(0, 1, 2));
        sets.push_back(make_transfer(0, 0, 2));
        run_chain(0, sets);
      end

      tb_note("slot 0 back to full rate, slot 1 to half rate");
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 0);
      fork
        begin
          transfer sets [$];
          sets.push_back(make_transfer(0, 1, 3));
          sets.push_back(make_transfer(0, 0, 2));
          run_chain(0, sets);
        end
        begin
          transfer sets [$];
          sets.push_back(make_transfer(1, 0, 3));
          sets.push_back(make_transfer(1, 1, 2));
          run_chain(1, sets);
        end
      join

      tb_note("slot 1 back to full rate");
      configure_slot(1, 1, 1);
      run_one(1, 1, 1);
    endtask

    // The request held at the pins through the pulse goes in on the first cycle that cfg_req_ready allows.
    task core_reset_pulse(logic [5:0] tag, output int waited);
      logic [31:0] flit;
      logic [31:0] data;
      bit last;

      lock_cfg();
      #0.123;
      vif.core_rst_n = 0;
      cards[0].host_enabled = 0;
      cards[1].host_enabled = 0;
      vif.cfg_req_valid = 1;
      vif.cfg_req_data = {2'b01, tag, 12'h000, REG_ID[11:2], 2'b00};
      vif.cfg_req_last = 1;
      wait_ns(60.0);
      #0.311;
      vif.core_rst_n = 1;

      waited = 0;
      forever begin
        #0.05;
        last = vif.cfg_req_ready === 1'b1;
        @(negedge vif.core_clk);
        if (last)
          break;
        waited++;
        if (waited > 20000) begin
          tb_error("core reset: cfg_req_ready never returned");
          break;
        end
      end
      vif.cfg_req_valid = 0;
      tb_note($sformatf("core reset: request taken %0d cycles after release", waited));
      get_flit(flit, last);
      check_response_header(flit, 2'b01, tag);
      if (flit[1:0] != RSP_OKAY || last)
        tb_error($sformatf("core reset: first response header %h last %0d", flit, last));
      get_flit(data, last);
      if (data != ID_VALUE)
        tb_error($sformatf("core reset: ID reads %h after reset", data));
      next_tag = tag + 1;
      unlock_cfg();
    endtask

    // Slot 1 unused through a core reset, its link held in reset or its word clocks stopped
    task unused_slot_core_reset(bit clocks_stopped, int ready_cycles);
      string what = clocks_stopped ? "PHY 1 clocks stopped" : "phy1_rst_n held low";
      transfer item;
      logic [63:0] chain;
      logic [31:0] data;
      int waited;
      int commands;
      int bursts;
      bit ok;

      tb_note($sformatf("core reset with %s", what));
      if (clocks_stopped)
        vif.phy1_clocks_stopped = 1;
      else
        vif.phy1_rst_n = 0;
      wait_ns(100.0);
      core_reset_pulse(clocks_stopped ? 6'd50 : 6'd45, waited);
      if (waited != ready_cycles)
        tb_error($sformatf("%s: cfg_req_ready rose %0d cycles after the core reset, %0d with both links running", what,
                           waited, ready_cycles));
      cards[0].clear_streams();
      cards[1].clear_streams();
      cards[1].clear_transfer();
      enable_interrupts(0);
      enable_interrupts(1);
      configure_slot(0, 0, 1);
      commands = cards[1].commands.size();
      bursts = memory.slot_read_bursts[1];

      fork
        begin
          transfer sets [$];
          sets.push_back(make_transfer(0, 1, 3));
          sets.push_back(make_transfer(0, 0, 2));
          run_chain(0, sets);
        end

        // Enabled, so that only the link refuses START and CMD
        begin
          item = make_transfer(1, 0, 1);
          chain = write_chain(1, {item});
          reg_write(slot_reg(1, REG_CTRL), ctrl_word(1, 1, 1));
          reg_write(slot_reg(1, REG_DESC_LO), chain[31:0]);
          reg_write(slot_reg(1, REG_DESC_HI), chain[63:32]);
          reg_write(slot_reg(1, REG_CMD_ARG), 32'h0000_1D13);
          repeat (3) begin
            reg_expect(slot_reg(1, REG_STATUS), 32'h00, 32'h33, $sformatf("%s: slot 1 STATUS", what));
            reg_write(slot_reg(1, REG_CMD), {25'd0, 1'b1, 6'd13}, RSP_SLVERR);
            reg_write(slot_reg(1, REG_START), 32'h1, RSP_SLVERR);
            wait_ns(1500.0);
          end
          reg_expect(slot_reg(1, REG_STATUS), 32'h00, 32'h33, $sformatf("%s: slot 1 STATUS after START and CMD", what));
          reg_expect(slot_reg(1, REG_INT_STATUS), 0, 32'h1F, $sformatf("%s: slot 1 INT_STATUS", what));
          reg_expect(slot_reg(1, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s: slot 1 ERR_STATUS", what));
          reg_expect(slot_reg(1, REG_RESP_INDEX), 0, 32'h3F, $sformatf("%s: slot 1 RESP_INDEX", what));
          reg_expect(slot_reg(1, REG_XFER_BLOCKS), 0, 32'hFFFF, $sformatf("%s: slot 1 XFER_BLOCKS", what));
        end
      join
      if (memory.slot_read_bursts[1] != bursts)
        tb_error($sformatf("%s: slot 1 read memory after refused STARTs", what));

      // PHY 1 back, with no LINK_RESET at the first link-up after a core reset
      tb_note($sformatf("%s: PHY 1 restored", what));
      if (clocks_stopped)
        vif.phy1_clocks_stopped = 0;
      else
        vif.phy1_rst_n = 1;
      poll_status(1, ST_LINK_READY, 1, 5000.0, $sformatf("%s, restored", what), ok);
      wait_ns(1500.0);
      reg_expect(slot_reg(1, REG_STATUS), 32'h21, 32'h33, $sformatf("%s: slot 1 STATUS once restored", what));
      reg_expect(slot_reg(1, REG_INT_STATUS), 0, 32'h1F, $sformatf("%s: slot 1 INT_STATUS once restored", what));
      if (cards[1].commands.size() != commands || memory.slot_read_bursts[1] != bursts)
        tb_error($sformatf("%s: a refused CMD or START took effect once the link was ready", what));
      clear_interrupts(1);
      configure_slot(1, 1, 1);
      direct_command(1, 6'd13, 32'h0000_2D13, 1);
      begin
        transfer sets [$];
        sets.push_back(make_transfer(1, 0, 2));
        sets.push_back(make_transfer(1, 1, 2));
        run_chain(1, sets);
      end
    endtask

    task test_core_reset();
      transfer write_set;
      transfer read_set;
      transfer sets [$];
      logic [63:0] chain;
      int waited = 0;
      int ready_cycles;
      bit ok;

      setup_run(400000.0);
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);
      card_timing(0, 1, 0);
      card_timing(1, 0, 0);

      // Traffic on both slots
      write_set = make_transfer(0, 1, 6);
      arm_card(write_set);
      sets = {write_set};
      chain = write_chain(0, sets);
      start_chain(0, chain);
      read_set = make_transfer(1, 0, 6);
      arm_card(read_set);
      sets = {read_set};
      chain = write_chain(1, sets);
      start_chain(1, chain);
      while (cards[0].data_packets < 2 || cards[1].read_windows_sent < 1) begin
        wait_cycles(16);
        waited++;
        if (waited > 20000) begin
          tb_error("core reset: traffic never started");
          break;
        end
      end
      wait_ns(300.0);

      // Assert reset with a request on the same edge
      core_reset_pulse(6'd41, ready_cycles);

      // Every register back to its reset value
      for (int slot = 0; slot < 2; slot++) begin
        reg_expect(slot_reg(slot, REG_CTRL), 32'h2, 32'hF, "CTRL after core reset");
        reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, "INT_STATUS after core reset");
        reg_expect(slot_reg(slot, REG_INT_ENABLE), 0, 32'h1F, "INT_ENABLE after core reset");
        reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after core reset");
        reg_expect(slot_reg(slot, REG_DESC_LO), 0, '1, "DESC_ADDR_LO after core reset");
        reg_expect(slot_reg(slot, REG_DESC_HI), 0, '1, "DESC_ADDR_HI after core reset");
        reg_expect(slot_reg(slot, REG_CMD_ARG), 0, '1, "CMD_ARG after core reset");
        reg_expect(slot_reg(slot, REG_RESP_STATUS), 0, '1, "RESP_STATUS after core reset");
        reg_expect(slot_reg(slot, REG_RESP_INDEX), 0, 32'h3F, "RESP_INDEX after core reset");
        reg_expect(slot_reg(slot, REG_XFER_BLOCKS), 0, 32'hFFFF, "XFER_BLOCKS after core reset");
        poll_status(slot, ST_LINK_READY, 1, 5000.0, "link after core reset", ok);
        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'h3F, "STATUS after core reset");
      end
      if (vif.cfg_irq !== 2'b00)
        tb_error("core reset: cfg_irq high after reset");

      // Both slots work again
      cards[0].clear_streams();
      cards[1].clear_streams();
      cards[0].set_duplex(0);
      cards[1].set_duplex(0);
      enable_interrupts(0);
      enable_interrupts(1);
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);
      fork
        begin
          transfer more [$];
          more.push_back(make_transfer(0, 1, 2));
          more.push_back(make_transfer(0, 0, 2));
          run_chain(0, more);
        end
        begin
          transfer more [$];
          more.push_back(make_transfer(1, 0, 2));
          more.push_back(make_transfer(1, 1, 1));
          run_chain(1, more);
        end
      join

      unused_slot_core_reset(0, ready_cycles);
      unused_slot_core_reset(1, ready_cycles);
    endtask

    task test_link_reset(int slot);
      int other = 1 - slot;
      transfer victim;
      transfer again;
      transfer sets [$];
      logic [63:0] chain;
      logic [63:0] next_chain;
      logic [31:0] data;
      logic [1:0] status;
      int waited = 0;
      int first_command;
      bit ok;

      setup_run(500000.0);
      configure_slot(slot, slot == 1, 1);
      configure_slot(other, slot == 0, 1);
      card_timing(0, 1, 0);
      card_timing(1, 1, 0);
      reg_write(slot_reg(slot, REG_CMD_ARG), 32'hC0FFEE00 + slot);

      // Slot 0 loses a write, slot 1 a read; the other slot keeps going meanwhile
      victim = make_transfer(slot, slot == 0, 6);
      arm_card(victim);
      sets = {victim};
      chain = write_chain(slot, sets);
      start_chain(slot, chain);

      fork
        begin
          transfer others [$];
          others.push_back(make_transfer(other, slot == 0 ? 0 : 1, 5));
          others.push_back(make_transfer(other, slot == 0 ? 1 : 0, 3));
          run_chain(other, others, 400000.0);
        end
        begin
          while (slot == 0 ? cards[0].data_packets < 2 : (cards[1].read_windows_sent < 1 || memory.write_beats < 40)) begin
            wait_cycles(8);
            waited++;
            if (waited > 40000) begin
              tb_error("link reset: traffic never started");
              break;
            end
          end
          #0.217;
          if (slot == 0)
            vif.phy0_rst_n = 0;
          else
            vif.phy1_rst_n = 0;
          tb_note($sformatf("phy%0d_rst_n asserted", slot));

          // While the link is down
          poll_status(slot, ST_LINK_READY, 0, 2000.0, "link reset", ok);
          reg_write(slot_reg(slot, REG_START), 32'h1, RSP_SLVERR);
          reg_write(slot_reg(slot, REG_CMD), 32'h4D, RSP_SLVERR);
          wait_ns(400.0);
          reg_read(slot_reg(slot, REG_INT_STATUS), data);
          if (!data[INT_ABORTED])
            tb_error($sformatf("link reset: slot %0d INT_STATUS %h without ABORTED", slot, data));
          reg_read(slot_reg(slot, REG_STATUS), data);
          if (data[ST_BUSY] || data[ST_LINK_READY])
            tb_error($sformatf("link reset: slot %0d STATUS %h while the link is down", slot, data));
          reg_expect(slot_reg(slot, REG_CTRL), ctrl_value[slot], 32'h7, "CTRL kept over a link reset");
          reg_expect(slot_reg(slot, REG_INT_ENABLE), 32'h0D, 32'h1F, "INT_ENABLE kept over a link reset");
          reg_expect(slot_reg(slot, REG_CMD_ARG), 32'hC0FFEE00 + slot, '1, "CMD_ARG kept over a link reset");
          reg_expect(slot_reg(slot, REG_DESC_LO), chain[31:0], '1, "DESC_ADDR_LO kept over a link reset");
          if (slot == 1)
            check_partial_read(victim);
          reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1F);

          // Next chain is ready before the link returns
          cards[slot].clear_streams();
          again = make_transfer(slot, slot == 1, 3);
          arm_card(again);
          sets = {again};
          next_chain = write_chain(slot, sets);
          reg_write(slot_reg(slot, REG_DESC_LO), next_chain[31:0]);
          reg_write(slot_reg(slot, REG_DESC_HI), next_chain[63:32]);
          wait_ns(200.0);
          #0.093;
          if (slot == 0)
            vif.phy0_rst_n = 1;
          else
            vif.phy1_rst_n = 1;

          // START on the first cycle after LINK_READY is seen
          first_command = slot ? cards[1].commands.size() : cards[0].commands.size();
          begin
            cfg_job_t job;
            job.kind = 2;
            job.address = slot_reg(slot, REG_START);
            job.value = 32'h1;
            waited = cfg_issued;
            access_job(job, data, status);
            waited = cfg_result_polls[waited];
          end
          if (status != RSP_OKAY)
            tb_error($sformatf("link reset: START right after LINK_READY answered %s", status_name(status)));
          tb_note($sformatf("link %0d ready after %0d status reads", slot, waited));
          begin
            logic [31:0] int_status;
            wait_irq(slot, 200000.0, ok);
            reg_read(slot_reg(slot, REG_INT_STATUS), int_status);
            if (!int_status[INT_LINK_RESET])
              tb_error($sformatf("link reset: INT_STATUS %h without LINK_RESET", int_status));
            finish_chain(slot, sets, first_command, int_status);
          end
        end
      join
    endtask

    task test_errors();
      setup_run(800000.0);
      configure_slot(0, 1, 1);
      configure_slot(1, 0, 1);
      card_timing(0, 1, 0);
      card_timing(1, 1, 0);

      fork
        // Link errors on slot 0
        begin
          transfer sets [$];
          logic [63:0] chain;
          logic [31:0] data;

          // The first chain after reset stops before its command, so the abort finds no packet to close
          tb_note("descriptor error before the first command");
          sets = {make_transfer(0, 0, 1)};
          arm_card(sets[0]);
          start_chain(0, write_chain(0, sets, DEFECT_CHAIN_INVALID));
          expect_failure(0, ERR_DESC, "descriptor error first");
          if (cards[0].commands.size() != 0)
            tb_error("descriptor error first: a command reached the card");
          recover(0);

          tb_note("CRC-16 error in read data");
          cards[0].abort_expected = 1;
          cards[0].inject_data_crc16_block = 1;
          sets = {make_transfer(0, 0, 2)};
          arm_card(sets[0]);
          start_chain(0, write_chain(0, sets));
          expect_failure(0, ERR_CRC16, "data CRC-16");
          recover(0);

          tb_note("CRC7 error in a response");
          cards[0].abort_expected = 1;
          cards[0].inject_res_crc7 = 1;
          sets = {make_transfer(0, 1, 1)};
          arm_card(sets[0]);
          start_chain(0, write_chain(0, sets));
          expect_failure(0, ERR_CRC7, "response CRC7");
          recover(0);

          tb_note("CRC-16 error in a response");
          cards[0].abort_expected = 1;
          cards[0].inject_res_crc16 = 1;
          sets = {make_transfer(0, 0, 1)};
          arm_card(sets[0]);
          start_chain(0, write_chain(0, sets));
          expect_failure(0, ERR_CRC16, "response CRC-16");
          recover(0);

          tb_note("bad symbol in read data");
          cards[0].abort_expected = 1;
          cards[0].inject_data_bad_symbol_block = 0;
          sets = {make_transfer(0, 0, 1)};
          arm_card(sets[0]);
          start_chain(0, write_chain(0, sets));
          expect_failure(0, ERR_BAD_SYMBOL, "bad symbol");
          recover(0);

          tb_note("unexpected data packet during a write");
          cards[0].abort_expected = 1;
          cards[0].grant_policy = 2;
          sets = {make_transfer(0, 1, 2)};
          arm_card(sets[0]);
          start_chain(0, write_chain(0, sets));
          wait_ns(3000.0);
          cards[0].send_unexpected_data();
          expect_failure(0, ERR_UNEXPECTED, "unexpected data packet");
          cards[0].grant_policy = 1;
          recover(0);

          tb_note("response with no command");
          cards[0].send_unexpected_response();
          wait_ns(2000.0);
          reg_read(slot_reg(0, REG_ERR_STATUS), data);
          if (!data[ERR_UNEXPECTED])
            tb_error($sformatf("unexpected response: ERR_STATUS %h", data));
          recover(0);

          // The window is not staged yet, so the first grant stays pending
          tb_note("second grant before the first window starts");
          cards[0].grant_policy = 1;
          cards[0].inject_double_grant = 1;
          begin
            transfer item = make_transfer(0, 1, 2, SEGMENTS_ONE);
            int packets = cards[0].data_packets;
            memory.stall_read_address = item.addresses[0] + 64'd512;
            memory.stall_read_cycles = 3000;
            sets = {item};
            arm_card(item);
            start_chain(0, write_chain(0, sets));
            expect_failure(0, ERR_UNEXPECTED, "double grant");
            reg_expect(slot_reg(0, REG_INT_STATUS), 32'h8, 32'h9, "double grant");
            wait_ns(3000.0);
            if (cards[0].data_packets != packets)
              tb_error($sformatf("double grant: %0d data packets released", cards[0].data_packets - packets));
          end
          recover(0);

          tb_note("slot 0 after its errors");
          run_one(0, 1, 2);
          run_one(0, 0, 2);
        end

        // Memory and descriptor errors on slot 1
        begin
          transfer sets [$];
          transfer item;
          int defects [$] = '{DEFECT_CHAIN_INVALID, DEFECT_CHAIN_ACT, DEFECT_NO_COMMAND, DEFECT_ZERO_BLOCKS,
                              DEFECT_TRAN_ADDRESS, DEFECT_TRAN_LENGTH, DEFECT_TRAN_SUM, DEFECT_SET_ADDRESS,
                              DEFECT_TRAN_INVALID};

          foreach (defects[i]) begin
            tb_note($sformatf("descriptor defect %0d", defects[i]));
            cards[1].abort_expected = 1;
            item = make_transfer(1, 1, 2);
            sets = {item};
            arm_card(item);
            start_chain(1, write_chain(1, sets, defects[i]));
            expect_failure(1, ERR_DESC, $sformatf("descriptor defect %0d", defects[i]));
            recover(1);
          end

          tb_note("SLVERR on a data read");
          cards[1].abort_expected = 1;
          item = make_transfer(1, 1, 2, SEGMENTS_ONE);
          memory.add_error_range(item.addresses[0] + 64'h200, item.addresses[0] + 64'h210, 0);
          sets = {item};
          arm_card(item);
          start_chain(1, write_chain(1, sets));
          expect_failure(1, ERR_AXI_RESP, "read SLVERR");
          recover(1);

          tb_note("SLVERR on a data write");
          cards[1].abort_expected = 1;
          item = make_transfer(1, 0, 1, SEGMENTS_ONE);
          memory.add_error_range(item.addresses[0] + 64'h100, item.addresses[0] + 64'h110, 1);
          sets = {item};
          arm_card(item);
          start_chain(1, write_chain(1, sets));
          expect_failure(1, ERR_AXI_RESP, "write SLVERR");
          recover(1);

          tb_note("SLVERR on a descriptor fetch");
          cards[1].abort_expected = 1;
          item = make_transfer(1, 1, 1);
          sets = {item};
          arm_card(item);
          begin
            logic [63:0] chain = write_chain(1, sets);
            memory.add_error_range(sets[0].set_address, sets[0].set_address + 64'h10, 0);
            start_chain(1, chain);
          end
          expect_failure(1, ERR_AXI_RESP, "descriptor SLVERR");
          memory.error_ranges = {};
          recover(1);

          tb_note("slot 1 after its errors");
          run_one(1, 0, 2);
          run_one(1, 1, 2);
        end
      join

      fork
        begin
          silent_card_timeout(0);
          stop_command_timeout(0);
        end
        begin
          late_response_timeout(1);
          chain_command_timeout(1);
        end
      join
    endtask

    // RESPONSE TIMEOUT
    // The timer starts when the core side takes the command, a few clocks after the CMD write is
    // accepted. The bench counts from the write and allows TIMEOUT_TAKE_CLOCKS for the rest.
    task check_before_timeout(int slot, longint written, logic [31:0] status, string what);
      wait_until_cycle(written + RESPONSE_TIMEOUT_CLOCKS - 256);
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, before the timeout", what));
      reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, $sformatf("%s, before the timeout", what));
      reg_expect(slot_reg(slot, REG_STATUS), status, 32'h33, $sformatf("%s, before the timeout", what));
    endtask

    // ERROR is enabled and nothing else is pending, so the interrupt line times the timeout to the clock
    task await_timeout(int slot, longint written, string what);
      logic [31:0] errors;
      longint late;
      while (sampled_irq[slot] !== 1'b1 && core_cycle < written + RESPONSE_TIMEOUT_CLOCKS + 1500)
        @(negedge vif.core_clk);
      late = core_cycle - written - RESPONSE_TIMEOUT_CLOCKS;
      reg_read(slot_reg(slot, REG_ERR_STATUS), errors);
      if (sampled_irq[slot] !== 1'b1 || !errors[ERR_TIMEOUT])
        tb_error($sformatf("slot %0d %s: no TIMEOUT within %0d clocks of the command (ERR_STATUS %h)", slot, what,
                           RESPONSE_TIMEOUT_CLOCKS + 1500, errors));
      else if (late < 0 || late > TIMEOUT_TAKE_CLOCKS)
        tb_error($sformatf("slot %0d %s: interrupt %0d clocks after the command, expected %0d to %0d", slot, what,
                           core_cycle - written, RESPONSE_TIMEOUT_CLOCKS, RESPONSE_TIMEOUT_CLOCKS + TIMEOUT_TAKE_CLOCKS));
      else
        tb_note($sformatf("slot %0d %s: interrupt %0d clocks after the command", slot, what, core_cycle - written));
    endtask

    task silent_card_timeout(int slot);
      string what = "direct command to a silent card";
      longint written;
      int commands;
      int responses;
      bit ok;

      tb_note(what);
      direct_command(slot, 6'd13, 32'h0000_7713, 1);
      cards[slot].respond[6'd8] = 0;
      commands = cards[slot].commands.size();
      responses = cards[slot].responses_sent;
      reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0000_01AA);
      reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd8}, written);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h03, 32'h33, $sformatf("%s, waiting", what));
      check_before_timeout(slot, written, 32'h03, what);
      await_timeout(slot, written, what);
      poll_status(slot, ST_BUSY, 0, 2000.0, what, ok);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h21, 32'h33, $sformatf("%s, after the timeout", what));
      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h04, 32'h1F, $sformatf("%s, after the timeout", what));
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the timeout", what));
      reg_expect(slot_reg(slot, REG_RESP_INDEX), 32'd13, 32'h3F, $sformatf("%s, RESP_INDEX kept", what));
      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(6'd13, 32'h0000_7713), '1,
                 $sformatf("%s, RESP_STATUS kept", what));
      if (sampled_irq[slot] !== 1'b1)
        tb_error($sformatf("slot %0d %s: cfg_irq low with ERROR enabled", slot, what));
      if (cards[slot].commands.size() != commands + 1 || cards[slot].commands[commands].index != 6'd8)
        tb_error($sformatf("slot %0d %s: %0d commands reached the card, expected CMD8", slot, what,
                           cards[slot].commands.size() - commands));
      if (cards[slot].responses_sent != responses)
        tb_error($sformatf("slot %0d %s: the card answered", slot, what));

      reg_write(slot_reg(slot, REG_ERR_STATUS), 32'h1 << ERR_TIMEOUT);
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, TIMEOUT after W1C", what));
      reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_ERROR);
      cards[slot].respond[6'd8] = 1;
      direct_command(slot, 6'd8, 32'h0000_02AA, 1);
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, then an answered command", what));
    endtask

    // The abort waits for the stop command's response until the timeout ends the wait
    task stop_command_timeout(int slot);
      string what = "abort with the stop command unanswered";
      transfer item;
      longint written;
      int first;
      int packets;
      int requests;
      bit ok;

      tb_note(what);
      cards[slot].grant_policy = 2;
      cards[slot].respond[6'd12] = 0;
      item = make_transfer(slot, 1, 2);
      arm_card(item);
      first = cards[slot].commands.size();
      packets = cards[slot].data_packets;
      requests = cards[slot].fcreq_count;
      start_chain(slot, write_chain(slot, {item}));
      wait_fcreq(slot, requests, what);
      reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
      cards[slot].abort_expected = 1;
      reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0000_4C12);
      reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd12}, written);
      while (cards[slot].commands.size() < first + 2 && core_cycle < written + 20000)
        wait_cycles(8);
      reg_write(slot_reg(slot, REG_CTRL), ctrl_value[slot] | 32'h8);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h13, 32'h33, $sformatf("%s, waiting", what));
      check_before_timeout(slot, written, 32'h13, what);
      reg_expect(slot_reg(slot, REG_CTRL), ctrl_value[slot] | 32'h8, 32'hF, $sformatf("%s, ABORT before the timeout", what));
      await_timeout(slot, written, what);
      poll_int(slot, INT_ABORTED, 5000.0, what);
      poll_status(slot, ST_BUSY, 0, 5000.0, what, ok);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h21, 32'h33, $sformatf("%s, after the abort", what));
      reg_expect(slot_reg(slot, REG_CTRL), ctrl_value[slot], 32'hF, $sformatf("%s, CTRL after the abort", what));
      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h0C, 32'h0F, $sformatf("%s, after the abort", what));
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the abort", what));
      reg_expect(slot_reg(slot, REG_RESP_INDEX), {26'd0, item.index}, 32'h3F, $sformatf("%s, RESP_INDEX kept", what));
      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(item.index, item.argument), '1,
                 $sformatf("%s, RESP_STATUS kept", what));
      if (cards[slot].commands.size() != first + 2 || cards[slot].commands[first + 1].index != 6'd12)
        tb_error($sformatf("slot %0d %s: %0d commands reached the card, expected CMD25 and CMD12", slot, what,
                           cards[slot].commands.size() - first));
      if (cards[slot].data_packets != packets)
        tb_error($sformatf("slot %0d %s: data went out without a grant", slot, what));

      recover(slot);
      cards[slot].respond[6'd12] = 1;
      cards[slot].grant_policy = 1;
      direct_command(slot, 6'd12, 32'h0000_5C12, 1);
      run_one(slot, 1, 2);
    endtask

    // A chain command's timeout is an error, and the slot aborts
    task chain_command_timeout(int slot);
      string what = "read command never answered";
      transfer item;
      logic [31:0] resp_index;
      logic [31:0] resp_status;
      logic [31:0] errors;
      logic [63:0] chain;
      longint started;
      int first;
      int grants;
      bit ok;

      tb_note(what);
      reg_read(slot_reg(slot, REG_RESP_INDEX), resp_index);
      reg_read(slot_reg(slot, REG_RESP_STATUS), resp_status);
      cards[slot].mute = 1;
      cards[slot].abort_expected = 1;
      item = make_transfer(slot, 0, 2);
      arm_card(item);
      first = cards[slot].commands.size();
      grants = cards[slot].host_grant_count;
      chain = write_chain(slot, {item});
      reg_write(slot_reg(slot, REG_DESC_LO), chain[31:0]);
      reg_write(slot_reg(slot, REG_DESC_HI), chain[63:32]);
      reg_write_timed(slot_reg(slot, REG_START), 32'h1, started);
      while (cards[slot].commands.size() == first && core_cycle < started + 20000)
        wait_cycles(8);
      check_before_timeout(slot, started, 32'h03, what);
      wait_irq(slot, 70000.0, ok);
      reg_read(slot_reg(slot, REG_ERR_STATUS), errors);
      if (!ok || core_cycle < started + RESPONSE_TIMEOUT_CLOCKS || !errors[ERR_TIMEOUT])
        tb_error($sformatf("slot %0d %s: interrupt %0d clocks after START, ERR_STATUS %h", slot, what,
                           core_cycle - started, errors));
      poll_int(slot, INT_ABORTED, 5000.0, what);
      poll_status(slot, ST_BUSY, 0, 5000.0, what, ok);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h21, 32'h33, $sformatf("%s, after the abort", what));
      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h0C, 32'h0F, $sformatf("%s, after the abort", what));
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the abort", what));
      reg_expect(slot_reg(slot, REG_RESP_INDEX), resp_index, 32'h3F, $sformatf("%s, RESP_INDEX kept", what));
      reg_expect(slot_reg(slot, REG_RESP_STATUS), resp_status, '1, $sformatf("%s, RESP_STATUS kept", what));
      if (cards[slot].commands.size() != first + 1 || cards[slot].host_grant_count != grants)
        tb_error($sformatf("slot %0d %s: %0d commands and %0d FCRDY reached the card, expected CMD18 alone", slot,
                           what, cards[slot].commands.size() - first, cards[slot].host_grant_count - grants));

      cards[slot].mute = 0;
      recover(slot);
      direct_command(slot, 6'd12, 32'h0000_8C12, 1);
      run_one(slot, 1, 2);
    endtask

    // The data phase goes on after the timeout, and the response that comes after it is UNEXPECTED
    task late_response_timeout(int slot);
      string what = "command in the data phase answered late";
      transfer item;
      longint written;
      int responses;
      int requests;
      int first;
      bit ok;

      tb_note(what);
      cards[slot].grant_policy = 2;
      item = make_transfer(slot, 1, 2);
      arm_card(item);
      first = cards[slot].commands.size();
      requests = cards[slot].fcreq_count;
      start_chain(slot, write_chain(slot, {item}));
      wait_fcreq(slot, requests, what);
      reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h23, 32'h33, $sformatf("%s, window waiting", what));

      // The card ends its write with the command, and answers 12,000 word clocks (77 us) later
      cards[slot].abort_expected = 1;
      cards[slot].response_delay_min = 12000;
      cards[slot].response_delay_max = 12000;
      responses = cards[slot].responses_out;
      reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0000_6D13);
      reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd13}, written);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h03, 32'h33, $sformatf("%s, waiting", what));
      check_before_timeout(slot, written, 32'h03, what);
      await_timeout(slot, written, what);
      reg_expect(slot_reg(slot, REG_STATUS), 32'h23, 32'h33, $sformatf("%s, data phase after the timeout", what));
      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h04, 32'h1F, $sformatf("%s, after the timeout", what));
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the timeout", what));
      reg_expect(slot_reg(slot, REG_RESP_INDEX), {26'd0, item.index}, 32'h3F, $sformatf("%s, RESP_INDEX kept", what));
      if (cards[slot].responses_out != responses)
        tb_error($sformatf("slot %0d %s: the response came before the timeout", slot, what));

      // The late response is UNEXPECTED, and the busy slot aborts
      while (cards[slot].responses_out == responses && core_cycle < written + RESPONSE_TIMEOUT_CLOCKS + 30000)
        wait_cycles(16);
      if (cards[slot].responses_out == responses)
        tb_error($sformatf("slot %0d %s: the card never answered", slot, what));
      poll_int(slot, INT_ABORTED, 10000.0, what);
      poll_status(slot, ST_BUSY, 0, 10000.0, what, ok);
      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h0C, 32'h0F, $sformatf("%s, after the late response", what));
      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h88, 32'hFF, $sformatf("%s, after the late response", what));
      reg_expect(slot_reg(slot, REG_RESP_INDEX), {26'd0, item.index}, 32'h3F,
                 $sformatf("%s, RESP_INDEX after the late response", what));
      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(item.index, item.argument), '1,
                 $sformatf("%s, RESP_STATUS after the late response", what));

      cards[slot].response_delay_min = 2;
      cards[slot].response_delay_max = 12;
      recover(slot);
      cards[slot].grant_policy = 1;
      direct_command(slot, 6'd12, 32'h0000_7C12, 1);
      run_one(slot, 1, 2);
    endtask

    // W1C against a hardware set: a clear that lands with or after the set must leave an edge on vif.cfg_irq.
    task w1c_sweep(int slot);
      logic [11:0] int_status_address = slot_reg(slot, REG_INT_STATUS);
      longint accepted_cycle;
      longint rise_cycle;
      longint command_cycle;
      logic [31:0] data;
      logic [31:0] flit;
      logic [1:0] status;
      bit last;
      int latency;
      int cleared = 0;
      int kept = 0;

      reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h1 << INT_CMD_DONE);
      card_timing(slot, 0, 1);
      cards[slot].response_delay_min = 3;
      cards[slot].response_delay_max = 3;

      // Latency from the command write to the interrupt
      lock_cfg();
      access_unlocked(1, slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd13}, data, status);
      command_cycle = core_cycle;
      while (sampled_irq[slot] !== 1'b1 && core_cycle < command_cycle + 20000)
        @(negedge vif.core_clk);
      latency = int'(core_cycle - command_cycle);
      access_unlocked(1, slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE, data, status);
      unlock_cfg();
      tb_note($sformatf("W1C sweep: interrupt %0d cycles after the command", latency));
      wait_cycles(20);

      for (int trial = 0; trial < 24; trial++) begin
        int offset = latency - 12 + trial;
        bit seen_high = 0;
        logic [5:0] tag;
        int commands_before = cards[slot].commands.size();
        int rises_before = irq_rises[slot];
        lock_cfg();
        access_unlocked(1, slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd13}, data, status);
        command_cycle = core_cycle;
        if (status != RSP_OKAY)
          tb_error($sformatf("W1C sweep trial %0d: command write answered %s", trial, status_name(status)));

        // Header early, data flit timed
        tag = next_tag;
        next_tag++;
        req_gap_percent = 0;
        send_flit({2'b10, tag, 12'h000, int_status_address[11:2], 2'b00}, 0);
        while (core_cycle < command_cycle + offset - 1) begin
          @(negedge vif.core_clk);
          if (sampled_irq[slot] === 1'b1)
            seen_high = 1;
        end
        vif.cfg_req_valid = 1;
        vif.cfg_req_data = 32'h1 << INT_CMD_DONE;
        vif.cfg_req_last = 1;
        forever begin
          #0.05;
          last = vif.cfg_req_ready === 1'b1;
          @(negedge vif.core_clk);
          if (sampled_irq[slot] === 1'b1)
            seen_high = 1;
          if (last)
            break;
        end
        vif.cfg_req_valid = 0;
        accepted_cycle = core_cycle;
        req_gap_percent = 15;
        get_flit(flit, last);
        check_response_header(flit, 2'b10, tag);
        repeat (400) begin
          @(negedge vif.core_clk);
          if (sampled_irq[slot] === 1'b1)
            seen_high = 1;
        end
        access_unlocked(0, slot_reg(slot, REG_INT_STATUS), 0, data, status);
        unlock_cfg();
        if (cards[slot].commands.size() != commands_before + 1 || cards[slot].responses_sent == 0)
          tb_error($sformatf("W1C sweep trial %0d: the command did not reach the card", trial));
        if (irq_rises[slot] != rises_before)
          seen_high = 1;
        if (!data[INT_CMD_DONE] && !seen_high)
          tb_error($sformatf("W1C sweep trial %0d: CMD_DONE lost (clear %0d cycles after the command)", trial,
                             accepted_cycle - command_cycle));
        if (data[INT_CMD_DONE])
          kept++;
        else
          cleared++;
        reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
        wait_cycles(rng.range(1, 7));
      end
      tb_note($sformatf("W1C sweep: %0d trials kept CMD_DONE, %0d cleared it after the set", kept, cleared));
      reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h0D);
    endtask

    task test_collide();
      setup_run(600000.0);
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);

      tb_note("W1C against the hardware set");
      w1c_sweep(0);

      // Both engines fetch at once; slot 0 also gets grants in the middle of direction switches
      tb_note("both engines together");
      card_timing(0, 1, 1);
      card_timing(1, 1, 0);
      begin
        transfer sets0 [$];
        transfer sets1 [$];
        logic [63:0] chain0;
        logic [63:0] chain1;
        int first0 = cards[0].commands.size();
        int first1 = cards[1].commands.size();
        sets0.push_back(make_transfer(0, 1, 2));
        sets0.push_back(make_transfer(0, 0, 1));
        sets0.push_back(make_command(0, 6'd13));
        sets0.push_back(make_transfer(0, 1, 3));
        sets1.push_back(make_transfer(1, 0, 2));
        sets1.push_back(make_transfer(1, 1, 3));
        sets1.push_back(make_command(1, 6'd7));
        sets1.push_back(make_transfer(1, 1, 1));
        foreach (sets0[i])
          arm_card(sets0[i]);
        foreach (sets1[i])
          arm_card(sets1[i]);
        chain0 = write_chain(0, sets0);
        chain1 = write_chain(1, sets1);
        reg_write(slot_reg(0, REG_DESC_LO), chain0[31:0]);
        reg_write(slot_reg(0, REG_DESC_HI), chain0[63:32]);
        reg_write(slot_reg(1, REG_DESC_LO), chain1[31:0]);
        reg_write(slot_reg(1, REG_DESC_HI), chain1[63:32]);
        req_gap_percent = 0;
        fork
          reg_write(slot_reg(0, REG_START), 32'h1);
          reg_write(slot_reg(1, REG_START), 32'h1);
        join
        req_gap_percent = 15;
        fork
          begin
            logic [31:0] int_status;
            bit ok;
            wait_irq(0, 300000.0, ok);
            reg_read(slot_reg(0, REG_INT_STATUS), int_status);
            finish_chain(0, sets0, first0, int_status);
          end
          begin
            logic [31:0] int_status;
            bit ok;
            wait_irq(1, 300000.0, ok);
            reg_read(slot_reg(1, REG_INT_STATUS), int_status);
            finish_chain(1, sets1, first1, int_status);
          end
        join
      end

      tb_note("grant as the first symbol after DIRSW");
      card_timing(0, 0, 1);
      run_one(0, 1, 2);

      // The host asks again in every turn until the card grants
      tb_note("lanes handed back without a grant on the card's first turns");
      begin
        int requests = cards[0].fcreq_count;
        int turns = cards[0].host_dirsw_count;
        cards[0].withhold_fcreqs = 2;
        run_one(0, 1, 2);
        if (cards[0].withhold_fcreqs != 0 || cards[0].fcreq_count - requests != 3)
          tb_error($sformatf("collide: %0d FCREQ for one window, expected 3", cards[0].fcreq_count - requests));
        tb_note($sformatf("collide: %0d FCREQ in %0d host turns", cards[0].fcreq_count - requests,
                          cards[0].host_dirsw_count - turns));
      end
    endtask

    task test_reads();
      setup_run(1000000.0);
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);
      card_timing(0, 1, 0);
      card_timing(1, 1, 0);
      fork
        run_one(0, 0, 17);
        begin
          run_one(1, 0, 3);
          run_one(1, 1, 2);
          run_one(1, 0, 2);
        end
      join
      tb_note("same buffer words again with other data");
      run_one(0, 0, 2);
      run_one(0, 1, 1);
      run_one(0, 0, 1);

      // Block numbers and XFER_BLOCKS past 255
      tb_note("257 blocks each way");
      configure_slot(1, 0, 1);
      fork
        begin
          transfer sets [$];
          sets.push_back(make_transfer(0, 1, 257));
          run_chain(0, sets, 600000.0);
        end
        begin
          transfer sets [$];
          sets.push_back(make_transfer(1, 0, 257));
          run_chain(1, sets, 600000.0);
        end
      join
    endtask

    task test_abort();
      setup_run(600000.0);
      configure_slot(0, 1, 1);
      configure_slot(1, 0, 1);
      card_timing(0, 0, 0);
      card_timing(1, 1, 0);

      fork
        begin
          transfer sets [$];
          transfer item;
          logic [31:0] data;
          bit ok;
          int packets;
          int first;
          int responses_before;
          int bursts;

          tb_note("stop command while the window waits for a grant that never comes");
          cards[0].grant_policy = 2;
          sets = {make_transfer(0, 1, 2)};
          arm_card(sets[0]);
          start_chain(0, write_chain(0, sets));
          wait_fcreq(0, 0, "abort");
          packets = cards[0].data_packets;
          data_phase_command(0, 6'd12, 32'h0000_0C12);
          reg_write(slot_reg(0, REG_CTRL), ctrl_value[0] | 32'h8);
          reg_read(slot_reg(0, REG_CTRL), data);
          tb_note($sformatf("abort: CTRL reads %h right after the request", data));
          wait_irq(0, 50000.0, ok);
          reg_read(slot_reg(0, REG_INT_STATUS), data);
          if (!ok || !data[INT_ABORTED] || data[INT_XFER_DONE])
            tb_error($sformatf("abort: INT_STATUS %h", data));
          poll_status(0, ST_ABORTING, 0, 20000.0, "abort", ok);
          poll_status(0, ST_BUSY, 0, 20000.0, "abort", ok);
          reg_expect(slot_reg(0, REG_CTRL), ctrl_value[0], 32'hF, "CTRL after the abort");
          reg_expect(slot_reg(0, REG_STATUS), 32'h21, 32'h33, "STATUS after the abort");

          // A late grant releases nothing, and the next write's command drops it
          cards[0].send_grant_now();
          wait_ns(4000.0);
          if (cards[0].data_packets != packets)
            tb_error("abort: data went out after the abort");
          clear_interrupts(0);
          cards[0].grant_policy = 0;
          run_one(0, 1, 2);

          tb_note("abort with the data command's response outstanding");
          card_timing(0, 1, 0);
          cards[0].response_delay_min = 400;
          cards[0].response_delay_max = 400;
          item = make_transfer(0, 1, 2);
          arm_card(item);
          first = cards[0].commands.size();
          packets = cards[0].data_packets;
          responses_before = cards[0].responses_out;
          start_chain(0, write_chain(0, {item}));
          while (cards[0].commands.size() == first)
            wait_cycles(4);
          reg_write(slot_reg(0, REG_CTRL), ctrl_value[0] | 32'h8);
          reg_expect(slot_reg(0, REG_STATUS), 32'h10, 32'h30, "STATUS while the abort waits for the response");
          reg_write(slot_reg(0, REG_CMD), 32'h4C, RSP_SLVERR);
          reg_write(slot_reg(0, REG_START), 32'h1, RSP_SLVERR);
          if (cards[0].responses_out != responses_before)
            tb_error("abort: the response came back before the checks while aborting");
          wait_irq(0, 50000.0, ok);
          if (cards[0].responses_out == responses_before)
            tb_error("abort: ABORTED before the outstanding response was sent");
          reg_read(slot_reg(0, REG_INT_STATUS), data);
          if (!ok || !data[INT_ABORTED] || data[INT_XFER_DONE])
            tb_error($sformatf("abort with a response outstanding: INT_STATUS %h", data));
          poll_status(0, ST_ABORTING, 0, 20000.0, "abort with a response outstanding", ok);

          // The card granted after its response; it grants once more after the abort
          cards[0].send_grant_now();
          wait_ns(2000.0);
          clear_interrupts(0);
          cards[0].response_delay_min = 2;
          cards[0].response_delay_max = 12;
          direct_command(0, 6'd12, 32'h0000_1C12, 1);
          reg_expect(slot_reg(0, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after the stop command");
          if (cards[0].data_packets != packets)
            tb_error("abort: data went out on a grant from before the stop command");

          // The next write's first window waits for a fresh grant
          cards[0].grant_policy = 2;
          item = make_transfer(0, 1, 2);
          arm_card(item);
          first = cards[0].commands.size();
          start_chain(0, write_chain(0, {item}));
          wait_fcreq(0, cards[0].fcreq_count, "write after the abort");
          wait_ns(3000.0);
          if (cards[0].data_packets != packets)
            tb_error("abort: the next write's window went out before its grant");
          cards[0].send_grant_now();
          wait_irq(0, 100000.0, ok);
          reg_read(slot_reg(0, REG_INT_STATUS), data);
          finish_chain(0, {item}, first, data);

          tb_note("abort inside a read window");
          card_timing(0, 0, 0);
          item = make_transfer(0, 0, 16, SEGMENTS_ONE);
          arm_card(item);
          packets = cards[0].read_packets_out;
          start_chain(0, write_chain(0, {item}));
          while (cards[0].read_packets_out < packets + 3)
            wait_cycles(8);
          reg_write(slot_reg(0, REG_CTRL), ctrl_value[0] | 32'h8);
          wait_irq(0, 50000.0, ok);
          reg_read(slot_reg(0, REG_INT_STATUS), data);
          if (!ok || !data[INT_ABORTED] || data[INT_XFER_DONE])
            tb_error($sformatf("abort in a read window: INT_STATUS %h", data));
          poll_status(0, ST_ABORTING, 0, 20000.0, "abort in a read window", ok);
          bursts = memory.slot_write_bursts[0];
          wait_ns(2000.0);
          if (!cards[0].sending_read && cards[0].transmit_queue.size() == 0)
            tb_error("abort: the read window ended before the stop command");
          clear_interrupts(0);
          direct_command(0, 6'd12, 32'h0000_2C12, 1);
          if (cards[0].read_windows_cut != 1)
            tb_error("abort: the stop command did not cut the read window");
          reg_expect(slot_reg(0, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after the cut read window");
          if (memory.slot_write_bursts[0] != bursts)
            tb_error("abort: data of the cut window reached memory");
          check_partial_read(item);
          run_one(0, 0, 2);
        end

        // Long memory stalls while slot 1 builds its windows
        begin
          transfer item;
          transfer sets [$];
          logic [31:0] data;
          int grants;
          bit ok;

          item = make_transfer(1, 1, 3, SEGMENTS_ONE);
          memory.stall_read_address = item.addresses[0] + 64'd512;
          memory.stall_read_cycles = 10000;
          sets = {item};
          run_chain(1, sets);
          item = make_transfer(1, 1, 18, SEGMENTS_ONE);
          memory.stall_read_address = item.addresses[0] + 64'd17 * 512;
          memory.stall_read_cycles = 10000;
          sets = {item};
          run_chain(1, sets);

          // The card keeps the lanes after its response, so the FCRDY waits in the host
          tb_note("abort with an FCRDY not yet sent");
          cards[1].return_hold_extra = 800;
          item = make_transfer(1, 0, 2);
          arm_card(item);
          grants = cards[1].host_grant_count;
          reg_write(slot_reg(1, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
          start_chain(1, write_chain(1, {item}));
          poll_int(1, INT_CMD_DONE, 20000.0, "read command");
          wait_ns(200.0);
          reg_write(slot_reg(1, REG_CTRL), ctrl_value[1] | 32'h8);
          wait_irq(1, 50000.0, ok);
          reg_read(slot_reg(1, REG_INT_STATUS), data);
          if (!ok || !data[INT_ABORTED] || data[INT_XFER_DONE])
            tb_error($sformatf("abort with an FCRDY waiting: INT_STATUS %h", data));
          if (cards[1].owner != card_model::OWN_CARD)
            tb_error("abort: the card gave the lanes back before the abort had ended");
          cards[1].return_hold_extra = 0;
          poll_status(1, ST_ABORTING, 0, 20000.0, "abort with an FCRDY waiting", ok);
          clear_interrupts(1);
          direct_command(1, 6'd12, 32'h0000_3C12, 1);
          wait_ns(3000.0);
          if (cards[1].host_grant_count != grants)
            tb_error($sformatf("abort: %0d FCRDY sent after the abort", cards[1].host_grant_count - grants));
          reg_expect(slot_reg(1, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after the dropped FCRDY");
          run_one(1, 0, 2);
        end
      join
    endtask

    task test_registers();
      logic [11:0] arg0 = slot_reg(0, REG_CMD_ARG);
      logic [31:0] data;
      logic [31:0] flit;
      logic [1:0] status;
      bit last;
      bit ok;

      setup_run(300000.0);

      // Reset values
      reg_expect(REG_ID, ID_VALUE, '1, "ID");
      reg_expect(REG_CAPS, {20'd0, 4'd2, 8'(lane_fifo_depth)}, 32'hFFF, "CAPS");
      reg_expect(REG_IRQ, 0, 32'h3, "IRQ");
      for (int slot = 0; slot < 2; slot++) begin
        reg_expect(slot_reg(slot, REG_CTRL), 32'h2, 32'hF, "CTRL reset");
        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'hF3F, "STATUS reset");
        reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, "INT_STATUS reset");
        reg_expect(slot_reg(slot, REG_INT_ENABLE), 32'h0D, 32'h1F, "INT_ENABLE as set");
        reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS reset");
        reg_expect(slot_reg(slot, REG_DESC_LO), 0, '1, "DESC_ADDR_LO reset");
        reg_expect(slot_reg(slot, REG_DESC_HI), 0, '1, "DESC_ADDR_HI reset");
        reg_expect(slot_reg(slot, REG_START), 0, '1, "START reads 0");
        reg_expect(slot_reg(slot, REG_CMD_ARG), 0, '1, "CMD_ARG reset");
        reg_expect(slot_reg(slot, REG_CMD), 0, '1, "CMD reads 0");
        reg_expect(slot_reg(slot, REG_RESP_STATUS), 0, '1, "RESP_STATUS reset");
        reg_expect(slot_reg(slot, REG_RESP_INDEX), 0, 32'h3F, "RESP_INDEX reset");
        reg_expect(slot_reg(slot, REG_XFER_BLOCKS), 0, 32'hFFFF, "XFER_BLOCKS reset");
      end

      // Addresses without a register
      begin
        logic [11:0] unmapped [10] = '{12'h00C, 12'h010, 12'h0FC, 12'h134, 12'h1FC, 12'h234, 12'h300, 12'h3FC,
                                        12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
          reg_read(unmapped[i], data, RSP_DECERR);
          reg_write(unmapped[i], 32'hFFFF_FFFF, RSP_DECERR);
        end
      end

      // Malformed requests
      lock_cfg();
      send_flit({2'b00, 6'd5, 12'h000, REG_ID[11:2], 2'b00}, 1);
      get_flit(flit, last);
      check_response_header(flit, 2'b00, 6'd5);
      if (flit[1:0] != RSP_SLVERR)
        tb_error($sformatf("opcode 00 answered %h", flit));
      if (!last) begin
        get_flit(data, last);
        if (data != 0 || !last)
          tb_error("opcode 00: second response flit wrong");
      end
      send_flit({2'b11, 6'd6, 12'h000, arg0[11:2], 2'b00}, 1);
      get_flit(flit, last);
      check_response_header(flit, 2'b11, 6'd6);
      if (flit[1:0] != RSP_SLVERR)
        tb_error($sformatf("opcode 11 answered %h", flit));
      if (!last) begin
        get_flit(data, last);
        if (data != 0 || !last)
          tb_error("opcode 11: second response flit wrong");
      end
      next_tag = 7;
      unlock_cfg();

      lock_cfg();
      send_flit({2'b01, 6'd8, 12'h001, REG_ID[11:2], 2'b00}, 1);
      get_flit(flit, last);
      check_response_header(flit, 2'b01, 6'd8);
      get_flit(data, last);
      if (flit[1:0] != RSP_SLVERR || data != 0)
        tb_error($sformatf("read with address bits 23:12 set answered %h %h", flit, data));
      send_flit({2'b10, 6'd9, 12'h100, arg0[11:2], 2'b00}, 0);
      send_flit(32'h1234_5678, 1);
      get_flit(flit, last);
      check_response_header(flit, 2'b10, 6'd9);
      if (flit[1:0] != RSP_SLVERR || !last)
        tb_error($sformatf("write with address bits 23:12 set answered %h", flit));

      // Write header without its data flit
      send_flit({2'b10, 6'd10, 12'h000, arg0[11:2], 2'b00}, 1);
      get_flit(flit, last);
      check_response_header(flit, 2'b10, 6'd10);
      if (flit[1:0] != RSP_SLVERR || !last)
        tb_error($sformatf("write without data answered %h", flit));

      // Read header followed by extra flits
      send_flit({2'b01, 6'd11, 12'h000, REG_ID[11:2], 2'b00}, 0);
      send_flit({2'b10, 6'd12, 12'h000, arg0[11:2], 2'b00}, 0);
      send_flit(32'hDEAD_BEEF, 1);
      get_flit(flit, last);
      check_response_header(flit, 2'b01, 6'd11);
      get_flit(data, last);
      if (flit[1:0] != RSP_SLVERR || data != 0 || !last)
        tb_error($sformatf("read with trailing flits answered %h %h", flit, data));
      next_tag = 13;
      unlock_cfg();
      reg_expect(slot_reg(0, REG_CMD_ARG), 0, '1, "CMD_ARG after malformed writes");

      // Responses in order, next header held back while a response waits
      lock_cfg();
      rsp_hold = 1;
      send_flit({2'b01, 6'd20, 12'h000, REG_ID[11:2], 2'b00}, 1);
      fork
        send_flit({2'b01, 6'd21, 12'h000, REG_CAPS[11:2], 2'b00}, 1);
        begin
          wait_cycles(60);
          rsp_hold = 0;
        end
      join
      get_flit(flit, last);
      check_response_header(flit, 2'b01, 6'd20);
      get_flit(data, last);
      if (data != ID_VALUE)
        tb_error("held response: ID data wrong");
      get_flit(flit, last);
      check_response_header(flit, 2'b01, 6'd21);
      get_flit(data, last);
      next_tag = 22;
      unlock_cfg();

      // Read and write registers
      for (int slot = 0; slot < 2; slot++) begin
        reg_write(slot_reg(slot, REG_DESC_LO), 32'hFFFF_FFFF);
        reg_expect(slot_reg(slot, REG_DESC_LO), 32'hFFFF_FFF0, '1, "DESC_ADDR_LO low bits");
        reg_write(slot_reg(slot, REG_DESC_HI), 32'hA5A5_5A5A + slot);
        reg_expect(slot_reg(slot, REG_DESC_HI), 32'hA5A5_5A5A + slot, '1, "DESC_ADDR_HI");
        reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0F1E_2D3C ^ slot);
        reg_expect(slot_reg(slot, REG_CMD_ARG), 32'h0F1E_2D3C ^ slot, '1, "CMD_ARG");
        reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h1F);
        reg_expect(slot_reg(slot, REG_INT_ENABLE), 32'h1F, 32'h1F, "INT_ENABLE");
        reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h0D);

        // Read-only registers keep their value whatever the answer
        access(1, slot_reg(slot, REG_RESP_STATUS), 32'hFFFF_FFFF, data, status);
        reg_expect(slot_reg(slot, REG_RESP_STATUS), 0, '1, "RESP_STATUS after a write");
        access(1, slot_reg(slot, REG_XFER_BLOCKS), 32'hFFFF_FFFF, data, status);
        reg_expect(slot_reg(slot, REG_XFER_BLOCKS), 0, 32'hFFFF, "XFER_BLOCKS after a write");
        access(1, slot_reg(slot, REG_ERR_STATUS), 32'hFFFF_FFFF, data, status);
        reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after W1C of zeros");
      end
      access(1, REG_ID, 32'h0, data, status);
      reg_expect(REG_ID, ID_VALUE, '1, "ID after a write");

      // Disabled slot refuses commands
      fork
        check_held_pins(0, "after reset");
        check_held_pins(1, "after reset");
      join
      reg_expect(slot_reg(0, REG_STATUS), 32'h01, 32'h33, "STATUS of a disabled slot");
      reg_write(slot_reg(0, REG_CMD), 32'h4D, RSP_SLVERR);
      reg_write(slot_reg(0, REG_START), 32'h1, RSP_SLVERR);
      wait_ns(500.0);
      if (cards[0].commands.size() != 0)
        tb_error("a command went out from a disabled slot");
      reg_write(slot_reg(0, REG_CTRL), ctrl_word(0, 1, 0) | 32'h8);
      reg_expect(slot_reg(0, REG_CTRL), 32'h2, 32'hF, "ABORT while idle");
      reg_expect(slot_reg(0, REG_INT_STATUS), 0, 32'h1F, "no ABORTED while idle");

      // Direct commands on both slots
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);
      card_timing(0, 0, 0);
      card_timing(1, 0, 0);
      reg_expect(slot_reg(0, REG_STATUS), 32'h2D, 32'h3F, "STATUS half duplex idle");
      direct_command(0, 6'd13, 32'h1234_0000, 1);
      direct_command(1, 6'd13, 32'h0000_BEEF, 1);
      direct_command(0, 6'd0, 32'h0, 0);
      direct_command(1, 6'd0, 32'h0, 0);
      direct_command(0, 6'd55, 32'hFFFF_FFFF, 1);

      // W1C and interrupt lines
      reg_write(slot_reg(1, REG_INT_ENABLE), 32'h1F);
      cards[1].respond[6'd8] = 1;
      reg_write(slot_reg(1, REG_CMD_ARG), 32'h0000_01AA);
      reg_write(slot_reg(1, REG_CMD), {25'd0, 1'b1, 6'd8});
      wait_irq(1, 20000.0, ok);
      if (!ok)
        tb_error("cfg_irq[1] did not rise on CMD_DONE");
      reg_expect(REG_IRQ, 32'h2, 32'h3, "IRQ register");
      reg_write(slot_reg(1, REG_INT_STATUS), 32'h0);
      reg_expect(slot_reg(1, REG_INT_STATUS), 32'h2, 32'h1F, "W1C of zero");
      reg_write(slot_reg(1, REG_INT_STATUS), 32'h2);
      reg_expect(slot_reg(1, REG_INT_STATUS), 32'h0, 32'h1F, "W1C of one");
      wait_cycles(8);
      if (vif.cfg_irq !== 2'b00)
        tb_error("cfg_irq stays high after W1C");
      reg_expect(REG_IRQ, 0, 32'h3, "IRQ register after W1C");
      reg_write(slot_reg(1, REG_INT_ENABLE), 32'h0D);

      // Busy slot refuses rate, duplex and START, and takes CMD only in the data phase with nothing outstanding
      begin
        transfer sets [$];
        logic [31:0] ctrl_before;
        int commands_before = cards[0].commands.size();
        int responses_before = cards[0].responses_out;
        int fcreq_before = cards[0].fcreq_count;
        int waited = 0;

        card_timing(0, 2, 0);
        cards[0].response_delay_min = 400;
        cards[0].response_delay_max = 400;
        sets.push_back(make_transfer(0, 1, 1));
        arm_card(sets[0]);
        start_chain(0, write_chain(0, sets));
        while (cards[0].commands.size() == commands_before && waited < 4000) begin
          wait_cycles(4);
          waited++;
        end
        reg_write(slot_reg(0, REG_CMD), 32'h4D, RSP_SLVERR);
        reg_expect(slot_reg(0, REG_STATUS), 32'h02, 32'h22, "STATUS with the data command's response outstanding");
        if (cards[0].responses_out != responses_before)
          tb_error("regs: the response came back before the CMD write was checked");

        wait_fcreq(0, fcreq_before, "regs");
        reg_expect(slot_reg(0, REG_STATUS), 32'h22, 32'h32, "BUSY and CMD_OPEN while the window waits");
        reg_read(slot_reg(0, REG_CTRL), ctrl_before);
        reg_write(slot_reg(0, REG_CTRL), ctrl_before ^ 32'h2, RSP_SLVERR);
        reg_write(slot_reg(0, REG_CTRL), ctrl_before ^ 32'h4, RSP_SLVERR);
        reg_write(slot_reg(0, REG_CTRL), ctrl_before & ~32'h1, RSP_SLVERR);
        reg_expect(slot_reg(0, REG_CTRL), ctrl_before, 32'hF, "CTRL after refused changes");
        reg_write(slot_reg(0, REG_START), 32'h1, RSP_SLVERR);

        // The card ends its write with the command, while the host keeps asking for the window
        cards[0].abort_expected = 1;
        reg_write(slot_reg(0, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
        reg_write(slot_reg(0, REG_CMD_ARG), 32'h5A5A_0013);
        responses_before = cards[0].responses_out;
        reg_write(slot_reg(0, REG_CMD), {25'd0, 1'b1, 6'd13});
        reg_write(slot_reg(0, REG_CMD), {25'd0, 1'b1, 6'd13}, RSP_SLVERR);
        reg_expect(slot_reg(0, REG_STATUS), 32'h02, 32'h22, "STATUS with the direct response outstanding");
        if (cards[0].responses_out != responses_before)
          tb_error("regs: the direct response came back before the second CMD write was checked");
        poll_int(0, INT_CMD_DONE, 20000.0, "CMD13 in the data phase");
        reg_expect(slot_reg(0, REG_RESP_INDEX), 32'd13, 32'h3F, "RESP_INDEX in the data phase");
        reg_expect(slot_reg(0, REG_RESP_STATUS), card_status(6'd13, 32'h5A5A_0013), '1, "RESP_STATUS in the data phase");
        if (cards[0].commands.size() != commands_before + 2 || cards[0].commands[commands_before + 1].index != 6'd13)
          tb_error($sformatf("regs: %0d commands reached the card, expected CMD25 and one CMD13",
                             cards[0].commands.size() - commands_before));
        reg_expect(slot_reg(0, REG_STATUS), 32'h22, 32'h32, "STATUS after the direct response");

        // Without RESP_EXPECTED the command ends once taken, and the next is written until it is accepted
        reg_write(slot_reg(0, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
        reg_write(slot_reg(0, REG_CMD_ARG), 32'h5A5A_1013);
        reg_write(slot_reg(0, REG_CMD), {25'd0, 1'b0, 6'd0});
        req_gap_percent = 0;
        waited = 0;
        status = RSP_SLVERR;
        while (status != RSP_OKAY && waited < 400) begin
          access(1, slot_reg(0, REG_CMD), {25'd0, 1'b1, 6'd13}, data, status);
          waited++;
        end
        req_gap_percent = 15;
        tb_note($sformatf("regs: CMD13 accepted on write %0d after CMD0", waited));
        poll_int(0, INT_CMD_DONE, 20000.0, "CMD13 right after CMD0");
        reg_expect(slot_reg(0, REG_RESP_INDEX), 32'd13, 32'h3F, "RESP_INDEX after CMD0 and CMD13");
        reg_expect(slot_reg(0, REG_RESP_STATUS), card_status(6'd13, 32'h5A5A_1013), '1, "RESP_STATUS after CMD0 and CMD13");
        reg_expect(slot_reg(0, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after CMD0 and CMD13");
        if (cards[0].commands.size() != commands_before + 4 || cards[0].commands[commands_before + 2].index != 6'd0 ||
            cards[0].commands[commands_before + 3].index != 6'd13)
          tb_error($sformatf("regs: %0d commands reached the card, expected CMD25, CMD13, CMD0 and CMD13",
                             cards[0].commands.size() - commands_before));
        poll_status(0, ST_CMD_OPEN, 1, 20000.0, "CMD13 in the data phase", ok);
        if (cards[0].data_packets != 0)
          tb_error("regs: data went out without a grant");

        reg_write(slot_reg(0, REG_CTRL), ctrl_before | 32'h8);
        wait_irq(0, 50000.0, ok);
        reg_expect(slot_reg(0, REG_INT_STATUS), 32'h8, 32'h9, "ABORTED");
        reg_write(slot_reg(0, REG_START), 32'h0);
        recover(0);
        cards[0].grant_policy = 0;
        cards[0].response_delay_min = 2;
        cards[0].response_delay_max = 12;
      end

      // Window count mirrored in STATUS
      reg_read(slot_reg(0, REG_STATUS), data);
      run_one(0, 1, 2);
      reg_expect(slot_reg(0, REG_STATUS), {20'd0, data[11:8] + 4'd1, 8'd0}, 32'hF00, "TX_WINDOWS");
    endtask

    // Traffic for the four-state run, whose check sits in the testbench module
    task test_unknowns();
      setup_run(60000.0);
      configure_slot(0, 0, 1);
      configure_slot(1, 1, 1);
      card_timing(0, 0, 1);
      card_timing(1, 0, 1);
      direct_command(0, 6'd13, 32'h55, 1);
      fork
        run_one(0, 1, 1);
        run_one(1, 0, 1);
      join
    endtask

    // FINISH
    task finish_bench();
      $display("checks: %0d errors; AXI reads %0d writes %0d descriptor fetches %0d RREADY gaps %0d",
               error_count, memory.read_bursts, memory.write_bursts, memory.descriptor_bursts, memory.rready_gaps);
      if (memory.rready_gaps != 0)
        tb_error($sformatf("RREADY was low under %0d read beats", memory.rready_gaps));
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

    task main();
      int seed = 1;
      void'($value$plusargs("seed=%d", seed));
      void'($value$plusargs("test=%s", test_name));
      rng = new(seed);
      while (cards[0] == null || cards[1] == null || memory == null)
        #0.01;
      fork
        collector();
        cfg_engine();
        watchdog();
      join_none
      self_test();
      init_layout();
      $display("test %s seed %0d lane FIFO depth %0d", test_name, seed, lane_fifo_depth);
      case (test_name)
        "workload": test_workload();
        "latency":  test_latency();
        "halfrate": test_halfrate();
        "rates":    test_rates();
        "corerst":  test_core_reset();
        "phy0rst":  test_link_reset(0);
        "phy1rst":  test_link_reset(1);
        "errors":   test_errors();
        "collide":  test_collide();
        "reads":    test_reads();
        "abort":    test_abort();
        "regs":     test_registers();
        "unknowns": test_unknowns();
        default:    tb_error($sformatf("no test named %s", test_name));
      endcase
      finish_bench();
    endtask

    // WATCHDOG
    task watchdog();
      #1000;
      while ($realtime < watchdog_ns && error_count < error_limit)
        #1000;
      if (error_count < error_limit)
        tb_error($sformatf("watchdog: test still running at %0.0f ns", watchdog_ns));
      else
        tb_error("too many errors, stopping");
      finish_bench();
    endtask
  endclass

endpackage
