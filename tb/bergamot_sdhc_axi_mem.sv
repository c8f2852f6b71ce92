`timescale 1ns/1ps

module bergamot_sdhc_axi_mem (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   m_axi_awid,
  input  logic [63:0]  m_axi_awaddr,
  input  logic [7:0]   m_axi_awlen,
  input  logic [2:0]   m_axi_awsize,
  input  logic [1:0]   m_axi_awburst,
  input  logic [3:0]   m_axi_awcache,
  input  logic [2:0]   m_axi_awprot,
  input  logic         m_axi_awvalid,
  output logic         m_axi_awready,
  input  logic [127:0] m_axi_wdata,
  input  logic [15:0]  m_axi_wstrb,
  input  logic         m_axi_wlast,
  input  logic         m_axi_wvalid,
  output logic         m_axi_wready,
  output logic [3:0]   m_axi_bid,
  output logic [1:0]   m_axi_bresp,
  output logic         m_axi_bvalid,
  input  logic         m_axi_bready,
  input  logic [3:0]   m_axi_arid,
  input  logic [63:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic [3:0]   m_axi_arcache,
  input  logic [2:0]   m_axi_arprot,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [3:0]   m_axi_rid,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready
);
  import bergamot_sdhc_tb_pkg::*;
  import bergamot_sdhc_tb_models::*;

  // TYPES
  typedef struct {
    logic [3:0]  id;
    logic [63:0] address;
    int          beats;
    logic [1:0]  response;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    logic [3:0] id;
    logic [1:0] response;
    longint     due;
  } write_response_t;

  // STATE
  burst_t  reads [$];
  int      read_beat = 0;
  burst_t  writes [$];
  int      write_beat = 0;
  beat_t   write_data [$];
  write_response_t write_responses [$];

  logic [3:0]   sampled_arid;
  logic [63:0]  sampled_araddr;
  logic [7:0]   sampled_arlen;
  logic [2:0]   sampled_arsize;
  logic [1:0]   sampled_arburst;
  logic [3:0]   sampled_arcache;
  logic [2:0]   sampled_arprot;
  logic         sampled_arvalid = 0;
  logic         sampled_rready = 0;
  logic [3:0]   sampled_awid;
  logic [63:0]  sampled_awaddr;
  logic [7:0]   sampled_awlen;
  logic [2:0]   sampled_awsize;
  logic [1:0]   sampled_awburst;
  logic [3:0]   sampled_awcache;
  logic [2:0]   sampled_awprot;
  logic         sampled_awvalid = 0;
  logic [127:0] sampled_wdata;
  logic [15:0]  sampled_wstrb;
  logic         sampled_wlast;
  logic         sampled_wvalid = 0;
  logic         sampled_bready = 0;

  bit           ar_waiting = 0;
  logic [81:0]  ar_held;
  bit           aw_waiting = 0;
  logic [81:0]  aw_held;
  bit           w_waiting = 0;
  logic [144:0] w_held;

  axi_memory mem;

  initial begin
    mem = new();
    memory = mem;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bvalid = 0;
    m_axi_bid = 0;
    m_axi_bresp = 0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rid = 0;
    m_axi_rdata = 0;
    m_axi_rresp = 0;
    m_axi_rlast = 0;
  end

  // RESET
  function automatic void clear_channels();
    reads = {};
    writes = {};
    write_data = {};
    write_responses = {};
    read_beat = 0;
    write_beat = 0;
    ar_waiting = 0;
    aw_waiting = 0;
    w_waiting = 0;
    m_axi_awready = 0;
    m_axi_wready = 0;
    m_axi_bvalid = 0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rlast = 0;
  endfunction

  // HANDSHAKES AT THE LAST EDGE
  function automatic void take_handshakes();
    burst_t burst;
    beat_t beat;

    if (m_axi_arready && sampled_arvalid) begin
      mem.check_burst("AR", sampled_arid, sampled_araddr, sampled_arlen, sampled_arsize, sampled_arburst,
                  sampled_arcache, sampled_arprot);
      burst.id = sampled_arid;
      burst.address = sampled_araddr;
      burst.beats = int'(sampled_arlen) + 1;
      burst.response = mem.response_for(sampled_araddr, burst.beats, 0);
      reads.push_back(burst);
      mem.slot_read_bursts[sampled_arid[0]]++;
      if (sampled_arid[1])
        mem.descriptor_bursts++;
      else
        mem.read_bursts++;
      if (burst.beats > mem.longest_read)
        mem.longest_read = burst.beats;
      if (burst.beats == 256)
        mem.bursts_of_256++;
    end

    if (m_axi_rvalid && sampled_rready) begin
      mem.read_beats++;
      read_beat++;
      if (read_beat == reads[0].beats) begin
        void'(reads.pop_front());
        read_beat = 0;
      end
    end

    if (m_axi_awready && sampled_awvalid) begin
      mem.check_burst("AW", sampled_awid, sampled_awaddr, sampled_awlen, sampled_awsize, sampled_awburst,
                  sampled_awcache, sampled_awprot);
      burst.id = sampled_awid;
      burst.address = sampled_awaddr;
      burst.beats = int'(sampled_awlen) + 1;
      burst.response = mem.response_for(sampled_awaddr, burst.beats, 1);
      writes.push_back(burst);
      mem.write_bursts++;
      mem.slot_write_bursts[sampled_awid[0]]++;
      if (burst.beats > mem.longest_write)
        mem.longest_write = burst.beats;
    end

    if (m_axi_wready && sampled_wvalid) begin
      beat.data = sampled_wdata;
      beat.strobe = sampled_wstrb;
      beat.last = sampled_wlast;
      write_data.push_back(beat);
      mem.write_beats++;
    end

    if (m_axi_bvalid && sampled_bready)
      void'(write_responses.pop_front());

    // Write beats in address order
    while (writes.size() != 0 && write_data.size() != 0) begin
      logic [63:0] address = writes[0].address + 64'(write_beat * 16);
      bit last = (write_beat == writes[0].beats - 1);
      beat = write_data.pop_front();
      if (beat.last != last)
        tb_error($sformatf("axi: WLAST %0d on beat %0d of %0d", beat.last, write_beat, writes[0].beats));
      if (beat.strobe != 16'hFFFF && beat.strobe != 16'h0000)
        tb_error($sformatf("axi: write strobe %h", beat.strobe));
      if (beat.strobe == 0)
        mem.zero_strobe_beats++;
      if (writes[0].response == RSP_OKAY)
        for (int i = 0; i < 16; i++)
          if (beat.strobe[i])
            mem.write_byte(address + 64'(i), beat.data[i * 8 +: 8]);
      write_beat++;
      if (last) begin
        write_response_t response;
        response.id = writes[0].id;
        response.response = writes[0].response;
        response.due = mem.cycle + mem.rng.range(0, mem.b_delay_max);
        write_responses.push_back(response);
        if (response.response != RSP_OKAY)
          mem.write_errors_sent++;
        void'(writes.pop_front());
        write_beat = 0;
      end
    end
  endfunction

  // OUTPUTS FOR THE NEXT EDGE
  function automatic void drive();
    // AR
    m_axi_arready = (mem.cycle >= mem.hold_ar_until) && reads.size() < 4 && mem.rng.chance(mem.ar_ready_percent);

    // R
    if (!m_axi_rvalid || sampled_rready) begin
      m_axi_rvalid = 0;
      m_axi_rlast = 0;
      if (reads.size() != 0 && mem.cycle >= mem.hold_r_until) begin
        logic [63:0] address = reads[0].address + 64'(read_beat * 16);
        if (address == mem.stall_read_address) begin
          mem.hold_r_until = mem.cycle + mem.stall_read_cycles;
          mem.hold_ar_until = mem.cycle + mem.stall_read_cycles;
          mem.stall_read_address = '1;
        end else if (mem.rng.chance(mem.r_valid_percent)) begin
          m_axi_rvalid = 1;
          m_axi_rid = reads[0].id;
          m_axi_rdata = mem.read_word(address);
          m_axi_rresp = reads[0].response;
          m_axi_rlast = (read_beat == reads[0].beats - 1);
          if (reads[0].response != RSP_OKAY && read_beat == 0)
            mem.read_errors_sent++;
        end
      end
    end

    // AW and W
    m_axi_awready = (mem.cycle >= mem.hold_aw_until) && writes.size() < 4 && mem.rng.chance(mem.aw_ready_percent);
    m_axi_wready = (mem.cycle >= mem.hold_w_until) && write_data.size() < 8 && mem.rng.chance(mem.w_ready_percent);

    // B
    if (!m_axi_bvalid || sampled_bready) begin
      m_axi_bvalid = 0;
      if (write_responses.size() != 0 && mem.cycle >= write_responses[0].due && mem.cycle >= mem.hold_b_until) begin
        m_axi_bvalid = 1;
        m_axi_bid = write_responses[0].id;
        m_axi_bresp = write_responses[0].response;
      end
    end
  endfunction

  // SAMPLING BEFORE THE NEXT EDGE
  function automatic void sample();
    logic [81:0] ar_now = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    logic [81:0] aw_now = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    logic [144:0] w_now = {m_axi_wdata, m_axi_wstrb, m_axi_wlast};

    sampled_arid = m_axi_arid;
    sampled_araddr = m_axi_araddr;
    sampled_arlen = m_axi_arlen;
    sampled_arsize = m_axi_arsize;
    sampled_arburst = m_axi_arburst;
    sampled_arcache = m_axi_arcache;
    sampled_arprot = m_axi_arprot;
    sampled_arvalid = m_axi_arvalid;
    sampled_rready = m_axi_rready;
    sampled_awid = m_axi_awid;
    sampled_awaddr = m_axi_awaddr;
    sampled_awlen = m_axi_awlen;
    sampled_awsize = m_axi_awsize;
    sampled_awburst = m_axi_awburst;
    sampled_awcache = m_axi_awcache;
    sampled_awprot = m_axi_awprot;
    sampled_awvalid = m_axi_awvalid;
    sampled_wdata = m_axi_wdata;
    sampled_wstrb = m_axi_wstrb;
    sampled_wlast = m_axi_wlast;
    sampled_wvalid = m_axi_wvalid;
    sampled_bready = m_axi_bready;

    // Valid must hold with a stable payload until accepted
    if (ar_waiting && (sampled_arvalid !== 1'b1 || ar_now !== ar_held))
      tb_error("axi: AR valid or payload changed before ARREADY");
    if (aw_waiting && (sampled_awvalid !== 1'b1 || aw_now !== aw_held))
      tb_error("axi: AW valid or payload changed before AWREADY");
    if (w_waiting && (sampled_wvalid !== 1'b1 || w_now !== w_held))
      tb_error("axi: W valid or payload changed before WREADY");
    ar_waiting = sampled_arvalid === 1'b1 && !m_axi_arready;
    aw_waiting = sampled_awvalid === 1'b1 && !m_axi_awready;
    w_waiting = sampled_wvalid === 1'b1 && !m_axi_wready;
    ar_held = ar_now;
    aw_held = aw_now;
    w_held = w_now;

    if (m_axi_rvalid && sampled_rready !== 1'b1)
      mem.rready_gaps++;
  endfunction

  always @(negedge core_clk) begin
    mem.cycle++;
    if (core_rst_n !== 1'b1) begin
      clear_channels();
      sampled_arvalid = 0;
      sampled_awvalid = 0;
      sampled_wvalid = 0;
      sampled_rready = 0;
      sampled_bready = 0;
    end else begin
      take_handshakes();
      drive();
      #0.05;
      if (core_rst_n === 1'b1)
        sample();
    end
  end

endmodule
