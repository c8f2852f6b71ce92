`timescale 1ns/1fs

module switch_test_tb;

  // DUT PORTS
  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         cfg_req_valid = 0;
  wire          cfg_req_ready;
  logic [31:0]  cfg_req_data = 0;
  logic         cfg_req_last = 0;
  wire          cfg_rsp_valid;
  logic         cfg_rsp_ready = 1;
  wire  [31:0]  cfg_rsp_data;
  wire          cfg_rsp_last;
  wire  [1:0]   cfg_irq;
  wire  [3:0]   m_axi_awid;
  wire  [63:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire  [2:0]   m_axi_awsize;
  wire  [1:0]   m_axi_awburst;
  wire  [3:0]   m_axi_awcache;
  wire  [2:0]   m_axi_awprot;
  wire          m_axi_awvalid;
  logic         m_axi_awready = 0;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  logic         m_axi_wready = 0;
  logic [3:0]   m_axi_bid = 0;
  logic [1:0]   m_axi_bresp = 0;
  logic         m_axi_bvalid = 0;
  wire          m_axi_bready;
  wire  [3:0]   m_axi_arid;
  wire  [63:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire  [2:0]   m_axi_arsize;
  wire  [1:0]   m_axi_arburst;
  wire  [3:0]   m_axi_arcache;
  wire  [2:0]   m_axi_arprot;
  wire          m_axi_arvalid;
  logic         m_axi_arready = 0;
  logic [3:0]   m_axi_rid = 0;
  logic [127:0] m_axi_rdata = 0;
  logic [1:0]   m_axi_rresp = 0;
  logic         m_axi_rlast = 0;
  logic         m_axi_rvalid = 0;
  wire          m_axi_rready;
  logic         phy0_clk_full = 0;
  logic         phy0_clk_half = 0;
  logic         phy0_rst_n = 0;
  logic [9:0]   phy0_rx_sym0 = 10'h17C;
  logic [9:0]   phy0_rx_sym1 = 10'h17C;
  wire  [9:0]   phy0_tx_sym0;
  wire  [9:0]   phy0_tx_sym1;
  wire  [1:0]   phy0_lane_dir;
  wire          phy0_rate_full;
  logic         phy1_clk_full = 0;
  logic         phy1_clk_half = 0;
  logic         phy1_rst_n = 0;
  logic [9:0]   phy1_rx_sym0 = 10'h17C;
  logic [9:0]   phy1_rx_sym1 = 10'h17C;
  wire  [9:0]   phy1_tx_sym0;
  wire  [9:0]   phy1_tx_sym1;
  wire  [1:0]   phy1_lane_dir;
  wire          phy1_rate_full;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  wire  [7:0]   scan_out;

  bergamot_sdhc dut (.*);

  // SETTINGS
  localparam real MIN_PULSE = 3.2;
  localparam real FULL_PERIOD = 6.41;
  localparam int  SWITCHES = 8;
  localparam real CORE_PERIOD = 0.938;

  real    half_period [2];
  integer seed = 1;
  bit     use_register = 1;
  string  select_mode;
  string  sdf_file;
  string  sdf_mtm = "MAXIMUM";

  initial begin
    // Each half-rate source runs slightly off twice the full-rate period, so
    // the two sources of a slot drift through their phase relations.
    half_period[0] = 12.846;
    half_period[1] = 12.794;
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("select=%s", select_mode)) begin
      use_register = select_mode != "force";
    end
    void'($value$plusargs("sdf_mtm=%s", sdf_mtm));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $display("annotating %s, %s delays", sdf_file, sdf_mtm);
      $sdf_annotate(sdf_file, dut, , , sdf_mtm);
    end
    $display("select through %s", use_register ? "the CTRL register" : "a force at the rate register");
  end

  // CLOCKS
  initial begin
    #0.2;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  initial begin
    #1.1;
    forever #(FULL_PERIOD / 2) phy0_clk_full = !phy0_clk_full;
  end

  initial begin
    #4.7;
    forever #(half_period[0] / 2) phy0_clk_half = !phy0_clk_half;
  end

  initial begin
    #2.9;
    forever #(FULL_PERIOD / 2) phy1_clk_full = !phy1_clk_full;
  end

  initial begin
    #0.3;
    forever #(half_period[1] / 2) phy1_clk_half = !phy1_clk_half;
  end

  // NETLIST PINS
  wire [3:0] probe;
  wire [1:0] full_enable;
  wire [1:0] half_enable;
  wire [1:0] full_request;
  wire [1:0] half_request;

  assign probe[0] = dut.\u_slot0.u_clk_mux.u_nand_out .Y;
  assign probe[1] = dut.\u_slot0.u_test_mux.u_nand_out .Y;
  assign probe[2] = dut.\u_slot1.u_clk_mux.u_nand_out .Y;
  assign probe[3] = dut.\u_slot1.u_test_mux.u_nand_out .Y;
  assign full_enable[0] = dut.\u_slot0.u_clk_mux.u_full_sync2 .QN;
  assign half_enable[0] = dut.\u_slot0.u_clk_mux.u_half_sync2 .QN;
  assign full_enable[1] = dut.\u_slot1.u_clk_mux.u_full_sync2 .QN;
  assign half_enable[1] = dut.\u_slot1.u_clk_mux.u_half_sync2 .QN;
  assign full_request[0] = dut.\u_slot0.u_clk_mux.u_full_sync1 .D;
  assign half_request[0] = dut.\u_slot0.u_clk_mux.u_half_sync1 .D;
  assign full_request[1] = dut.\u_slot1.u_clk_mux.u_full_sync1 .D;
  assign half_request[1] = dut.\u_slot1.u_clk_mux.u_half_sync1 .D;

  function automatic string probe_name(int index);
    case (index)
      0: return "u_slot0.u_clk_mux.u_nand_out/Y";
      1: return "u_slot0.u_test_mux.u_nand_out/Y";
      2: return "u_slot1.u_clk_mux.u_nand_out/Y";
      3: return "u_slot1.u_test_mux.u_nand_out/Y";
      default: return "?";
    endcase
  endfunction

  // SWITCH STATE
  real    switch_deadline [2];
  bit     switch_pending [2] = '{0, 0};
  real    longest_switch [2] = '{0.0, 0.0};
  integer switches_done [2] = '{0, 0};

  // SOURCE PHASES
  // A new select has reached the mux when the request of the leg in use drops.
  real full_rise [2] = '{-1.0, -1.0};
  real half_rise [2] = '{-1.0, -1.0};
  bit  select_seen [2] = '{0, 0};
  real select_after_full [2];
  real select_after_half [2];

  always @(posedge phy0_clk_full) full_rise[0] = $realtime;
  always @(posedge phy0_clk_half) half_rise[0] = $realtime;
  always @(posedge phy1_clk_full) full_rise[1] = $realtime;
  always @(posedge phy1_clk_half) half_rise[1] = $realtime;

  for (genvar s = 0; s < 2; s++) begin : g_select
    always @(negedge full_request[s] or negedge half_request[s]) begin
      if (switch_pending[s] && !select_seen[s]) begin
        select_seen[s] = 1;
        select_after_full[s] = $realtime - full_rise[s];
        select_after_half[s] = $realtime - half_rise[s];
      end
    end
  end

  // PULSE CHECK
  bit     armed = 0;
  integer errors = 0;
  real    last_edge [4];
  real    last_rise [4];
  real    last_period [4];
  real    shortest_high [4];
  real    shortest_low [4];
  integer pulses [4];
  integer short_pulses [4];
  integer unknowns [4];

  task automatic report_error(string message);
    errors++;
    $display("FAIL switch_test: %s at %0.3f ns", message, $realtime);
  endtask

  // The first few findings of every pin are shown, whatever came before.
  task automatic report_pin(int count, string message);
    errors++;
    if (count <= 5) begin
      $display("FAIL switch_test: %s at %0.3f ns", message, $realtime);
    end
  endtask

  for (genvar p = 0; p < 4; p++) begin : g_probe
    initial begin
      last_edge[p] = -1.0;
      last_rise[p] = -1.0;
      last_period[p] = 0.0;
      shortest_high[p] = 1.0e9;
      shortest_low[p] = 1.0e9;
      pulses[p] = 0;
      short_pulses[p] = 0;
      unknowns[p] = 0;
    end

    always @(probe[p]) begin
      if (armed) begin
        if (probe[p] !== 1'b0 && probe[p] !== 1'b1) begin
          unknowns[p]++;
          report_pin(unknowns[p], $sformatf("%s is %b", probe_name(p), probe[p]));
        end else begin
          if (last_edge[p] >= 0.0) begin
            real width;
            width = $realtime - last_edge[p];
            pulses[p]++;
            if (probe[p] === 1'b0 && width < shortest_high[p]) shortest_high[p] = width;
            if (probe[p] === 1'b1 && width < shortest_low[p]) shortest_low[p] = width;
            if (width < MIN_PULSE) begin
              short_pulses[p]++;
              report_pin(short_pulses[p], $sformatf("%s %s pulse of %0.4f ns is under %0.1f ns", probe_name(p),
                                     probe[p] === 1'b0 ? "high" : "low", width, MIN_PULSE));
            end
          end
          if (probe[p] === 1'b1) begin
            if (last_rise[p] >= 0.0) last_period[p] = $realtime - last_rise[p];
            last_rise[p] = $realtime;
          end
          last_edge[p] = $realtime;
        end
      end
    end
  end

  // CONFIGURATION PORT
  // Requests are driven on the falling core clock edge and the design's
  // outputs are sampled on the rising one.
  bit         port_busy = 0;
  logic [5:0] next_tag = 0;

  task automatic send_flit(logic [31:0] data, bit last);
    @(negedge core_clk);
    cfg_req_valid = 1;
    cfg_req_data = data;
    cfg_req_last = last;
    do @(posedge core_clk); while (cfg_req_ready !== 1'b1);
    @(negedge core_clk);
    cfg_req_valid = 0;
    cfg_req_last = 0;
  endtask

  task automatic take_response(logic [1:0] opcode, logic [5:0] tag, bit with_data, output logic [31:0] data);
    logic [31:0] header;
    do @(posedge core_clk); while (cfg_rsp_valid !== 1'b1);
    header = cfg_rsp_data;
    if (header[31:30] !== opcode || header[29:24] !== tag || header[1:0] !== 2'b00) begin
      report_error($sformatf("configuration response %h to tag %0d", header, tag));
    end
    data = 0;
    if (with_data) begin
      do @(posedge core_clk); while (cfg_rsp_valid !== 1'b1);
      data = cfg_rsp_data;
    end
  endtask

  task automatic access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    logic [5:0] tag;
    while (port_busy) @(port_busy);
    port_busy = 1;
    tag = next_tag;
    next_tag++;
    send_flit({write ? 2'b10 : 2'b01, tag, 12'd0, address[11:2], 2'b00}, !write);
    if (write) send_flit(value, 1);
    take_response(write ? 2'b10 : 2'b01, tag, !write, data);
    port_busy = 0;
  endtask

  // SELECT
  // A CTRL write keeps the slot enabled in half duplex. Without a clock tree
  // the core cannot run at speed, and the select is then forced at the rate
  // register's output instead. That flop holds the complement of RATE_FULL.
  logic [1:0] forced_rate = 2'b11;

  initial begin
    #0.01;
    if (!use_register) begin
      force dut.\u_regs.rate_full_q[0]$_DFFE_PP_ .QN = !forced_rate[0];
      force dut.\u_regs.rate_full_q[1]$_DFFE_PP_ .QN = !forced_rate[1];
    end
  end

  task automatic set_rate(int slot, bit full);
    logic [31:0] unused;
    if (use_register) begin
      access(1, slot == 0 ? 12'h100 : 12'h200, {29'd0, 1'b0, full, 1'b1}, unused);
    end else begin
      forced_rate[slot] = full;
    end
  endtask

  // SWITCHES
  task automatic switch_slot(int slot, bit full);
    real start;
    real expected;
    logic [31:0] status;
    int matched;

    expected = full ? FULL_PERIOD : half_period[slot];
    start = $realtime;
    switch_deadline[slot] = start + 400.0;
    select_seen[slot] = 0;
    switch_pending[slot] = 1;
    set_rate(slot, full);

    // Done when the new leg alone is on and three whole periods of its source
    // have followed.
    wait (full_enable[slot] === full && half_enable[slot] === !full);
    matched = 0;
    while (matched < 3) begin
      @(posedge probe[2 * slot]);
      if (last_period[2 * slot] > 0.99 * expected && last_period[2 * slot] < 1.01 * expected) begin
        matched++;
      end else begin
        matched = 0;
      end
    end
    switch_pending[slot] = 0;
    if ($realtime - start > longest_switch[slot]) longest_switch[slot] = $realtime - start;

    if (use_register) begin
      access(0, slot == 0 ? 12'h104 : 12'h204, 0, status);
      if (status[2] !== full) begin
        report_error($sformatf("slot %0d STATUS reads %h after the switch to %s rate", slot, status,
                               full ? "full" : "half"));
      end
    end
    switches_done[slot]++;
    $display("slot %0d switch %0d to %s rate: select %0.3f ns after a full-rate and %0.3f ns after a half-rate edge, done in %0.1f ns",
             slot, switches_done[slot], full ? "full" : "half", select_after_full[slot], select_after_half[slot],
             $realtime - start);
  endtask

  task automatic run_slot(int slot);
    integer slot_seed;
    slot_seed = seed * 7 + slot;
    for (int n = 0; n < SWITCHES; n++) begin
      #(40.0 + ($unsigned($random(slot_seed)) % 20000) / 100.0);
      switch_slot(slot, n % 2 == 1);
    end
  endtask

  // WATCHDOG
  real run_limit = 20000.0;
  real ready_deadline = 0.0;
  bit  waiting_ready = 0;

  always #10 begin
    if (waiting_ready && $realtime > ready_deadline) begin
      report_error("configuration port not ready after the core reset");
      finish_test();
    end
    if ($realtime > run_limit) begin
      report_error("run timed out");
      finish_test();
    end
    for (int s = 0; s < 2; s++) begin
      if (switch_pending[s] && $realtime > switch_deadline[s]) begin
        report_error($sformatf("slot %0d switch never completed", s));
        finish_test();
      end
    end
  end

  // RESULTS
  function automatic string pulse_text(real width);
    return width < 1.0e8 ? $sformatf("%0.4f ns", width) : "none";
  endfunction

  task automatic finish_test();
    for (int p = 0; p < 4; p++) begin
      $display("%s: shortest high %s, shortest low %s, %0d pulses, %0d short, %0d unknown", probe_name(p),
               pulse_text(shortest_high[p]), pulse_text(shortest_low[p]), pulses[p], short_pulses[p], unknowns[p]);
    end
    for (int s = 0; s < 2; s++) begin
      if (switches_done[s] != SWITCHES) begin
        report_error($sformatf("slot %0d completed %0d of %0d switches", s, switches_done[s], SWITCHES));
      end else begin
        $display("slot %0d: %0d switches, longest %0.1f ns", s, switches_done[s], longest_switch[s]);
      end
    end
    if (errors == 0) begin
      $display("SWITCH TEST PASS");
    end else begin
      $display("SWITCH TEST FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;

    // Hold the resets for 100 core clocks (94 ns). The mux leg flops have no reset and settle
    // within two cycles of each word clock (39 ns) once the select is defined. A link reset
    // released while the mux output is still X clocks X into the link and on into the slot.
    repeat (100) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    phy0_rst_n = 1;
    phy1_rst_n = 1;

    if (use_register) begin
      ready_deadline = $realtime + 2000.0;
      waiting_ready = 1;
      wait (cfg_req_ready === 1'b1);
      waiting_ready = 0;
      access(0, 12'h000, 0, id);
      if (id !== 32'h5D4C0001) report_error($sformatf("ID reads %h", id));
      set_rate(0, 1);
      set_rate(1, 1);
    end

    // Both legs settle within two cycles of each source once the select is
    // defined. Pulses and unknowns count from then on.
    #100;
    armed = 1;

    fork
      run_slot(0);
      run_slot(1);
    join
    #50;
    finish_test();
  end

endmodule
