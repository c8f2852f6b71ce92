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
  localparam real FULL_PERIOD = 6.41;
  localparam real HALF_PERIOD = 2 * FULL_PERIOD;
  localparam int  ARRIVALS = 8;                 // planned select arrivals per direction
  localparam int  BINS = 4;                     // arrival bins per leg cycle
  localparam int  SWITCHES = 2 + 2 * ARRIVALS;  // per slot, two calibration switches first
  localparam int  SWITCH_WINDOW = 64;           // core clocks of refusal after a RATE_FULL change

  real    core_period = 0.938;                  // ns, the grade's core clock period
  real    min_pulse = 3.2;
  integer phase_step = 0;
  integer phase_steps = 8;
  integer arrival_points = 4;                   // planned points per full-rate cycle
  real    phase;
  real    full_start [2] = '{1.1, 2.9};
  bit     use_register = 1;
  bit     reversal_probe = 0;
  bit     reversal_sweep = 0;
  bit     stopped_source = 0;
  bit     configured = 0;
  string  select_mode;
  string  sdf_file;
  string  sdf_mtm = "MAXIMUM";
  string  switch_label [2] = '{"", ""};

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("min_pulse=%f", min_pulse));
    void'($value$plusargs("phase_step=%d", phase_step));
    void'($value$plusargs("phase_steps=%d", phase_steps));
    void'($value$plusargs("arrival_points=%d", arrival_points));
    if (!(core_period > 0.0)) begin
      $display("FAIL switch_test: a core clock period of %g ns cannot be run", core_period);
      $display("SWITCH TEST FAIL (1 errors)");
      $finish;
    end
    if (phase_steps < 1 || phase_step < 0 || phase_step >= phase_steps || arrival_points < 1) begin
      $display("FAIL switch_test: phase step %0d of %0d with %0d arrival points cannot be run", phase_step,
               phase_steps, arrival_points);
      $display("SWITCH TEST FAIL (1 errors)");
      $finish;
    end
    $display("core clock period %g ns, so the %0d-clock refusal window is %0.3f ns", core_period, SWITCH_WINDOW,
             SWITCH_WINDOW * core_period);
    phase = phase_step * FULL_PERIOD / phase_steps;
    if ($value$plusargs("select=%s", select_mode)) begin
      use_register = select_mode != "force";
    end
    void'($value$plusargs("sdf_mtm=%s", sdf_mtm));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $display("annotating %s, %s delays", sdf_file, sdf_mtm);
      $sdf_annotate(sdf_file, dut, , , sdf_mtm);
    end
    $display("select through %s", use_register ? "the CTRL register" : "a force at the rate register");
    $display("phase step %0d of %0d: half-rate rising edges %0.5f ns after full-rate ones", phase_step,
             phase_steps, phase);
    configured = 1;
  end

  // CLOCKS
  // The half-rate sources run at exactly twice the full-rate period, so the
  // phase between the two sources of a slot holds for the whole run. A held
  // half-rate source skips its falling edges and stays high, and when it is
  // let go it falls on its own schedule again, so no phase is cut short.
  bit half_held [2] = '{0, 0};

  // The core clock starts 0.2 ns in, after the settings have read its period.
  initial begin
    #0.2;
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    wait (configured);
    #(full_start[0]);
    forever begin
      phy0_clk_full = 1;
      #(FULL_PERIOD / 2);
      phy0_clk_full = 0;
      #(FULL_PERIOD / 2);
    end
  end

  initial begin
    wait (configured);
    #(full_start[0] + phase);
    forever begin
      phy0_clk_half = 1;
      #(HALF_PERIOD / 2);
      if (!half_held[0]) phy0_clk_half = 0;
      #(HALF_PERIOD / 2);
    end
  end

  initial begin
    wait (configured);
    #(full_start[1]);
    forever begin
      phy1_clk_full = 1;
      #(FULL_PERIOD / 2);
      phy1_clk_full = 0;
      #(FULL_PERIOD / 2);
    end
  end

  initial begin
    wait (configured);
    #(full_start[1] + phase);
    forever begin
      phy1_clk_half = 1;
      #(HALF_PERIOD / 2);
      if (!half_held[1]) phy1_clk_half = 0;
      #(HALF_PERIOD / 2);
    end
  end

  // NETLIST PINS
  // The last two probes are clock pins of link registers, behind the clock
  // tree and the link clock gate. Their pulses are reported but not judged.
  localparam int MUX_PROBES = 4;
  localparam int PROBES = 6;

  wire [PROBES-1:0] probe;
  wire [1:0]        full_enable;
  wire [1:0]        half_enable;
  wire [1:0]        full_request;
  wire [1:0]        half_request;

  assign probe[0] = dut.\u_slot0.u_clk_mux.u_nand_out .Y;
  assign probe[1] = dut.\u_slot0.u_test_mux.u_nand_out .Y;
  assign probe[2] = dut.\u_slot1.u_clk_mux.u_nand_out .Y;
  assign probe[3] = dut.\u_slot1.u_test_mux.u_nand_out .Y;
  assign probe[4] = dut.\u_slot0.u_link_phy.abort_ack$_SDFF_PP0_ .CLK;
  assign probe[5] = dut.\u_slot1.u_link_phy.abort_ack$_SDFF_PP0_ .CLK;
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
      4: return "u_slot0.u_link_phy.abort_ack$_SDFF_PP0_/CLK";
      5: return "u_slot1.u_link_phy.abort_ack$_SDFF_PP0_/CLK";
      default: return "?";
    endcase
  endfunction

  function automatic int probe_slot(int index);
    return index < MUX_PROBES ? index / 2 : index - MUX_PROBES;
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
  real select_time [2];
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
        select_time[s] = $realtime;
        select_after_full[s] = $realtime - full_rise[s];
        select_after_half[s] = $realtime - half_rise[s];
      end
    end
  end

  // PULSE CHECK
  // A pulse is labelled with the switch of its slot that was under way or last done.
  bit     armed = 0;
  integer errors = 0;
  real    last_edge [PROBES];
  real    last_rise [PROBES];
  real    last_period [PROBES];
  real    shortest_high [PROBES];
  real    shortest_low [PROBES];
  string  shortest_high_at [PROBES];
  string  shortest_low_at [PROBES];
  real    shortest_switching [PROBES];  // while a switch of the slot is under way
  string  shortest_switching_at [PROBES];
  bit     shortest_switching_high [PROBES];
  integer pulses [PROBES];
  integer short_pulses [PROBES];
  integer unknowns [PROBES];

  function automatic string pulse_label(int slot);
    if (switch_label[slot] == "") return $sformatf("phase step %0d, before the first switch", phase_step);
    return $sformatf("phase step %0d, %s%s", phase_step, switch_pending[slot] ? "" : "after ", switch_label[slot]);
  endfunction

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

  for (genvar p = 0; p < PROBES; p++) begin : g_probe
    initial begin
      last_edge[p] = -1.0;
      last_rise[p] = -1.0;
      last_period[p] = 0.0;
      shortest_high[p] = 1.0e9;
      shortest_low[p] = 1.0e9;
      shortest_switching[p] = 1.0e9;
      pulses[p] = 0;
      short_pulses[p] = 0;
      unknowns[p] = 0;
    end

    always @(probe[p]) begin
      if (armed) begin
        if (probe[p] !== 1'b0 && probe[p] !== 1'b1) begin
          unknowns[p]++;
          if (p < MUX_PROBES) report_pin(unknowns[p], $sformatf("%s is %b", probe_name(p), probe[p]));
        end else begin
          if (last_edge[p] >= 0.0) begin
            real width;
            width = $realtime - last_edge[p];
            pulses[p]++;
            if (probe[p] === 1'b0 && width < shortest_high[p]) begin
              shortest_high[p] = width;
              shortest_high_at[p] = pulse_label(probe_slot(p));
            end
            if (probe[p] === 1'b1 && width < shortest_low[p]) begin
              shortest_low[p] = width;
              shortest_low_at[p] = pulse_label(probe_slot(p));
            end
            if (switch_pending[probe_slot(p)] && width < shortest_switching[p]) begin
              shortest_switching[p] = width;
              shortest_switching_at[p] = pulse_label(probe_slot(p));
              shortest_switching_high[p] = probe[p] === 1'b0;
            end
            if (width < min_pulse) begin
              short_pulses[p]++;
              if (p < MUX_PROBES) begin
                report_pin(short_pulses[p], $sformatf("%s %s pulse of %0.4f ns is under %g ns", probe_name(p),
                                       probe[p] === 1'b0 ? "high" : "low", width, min_pulse));
              end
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
  real        flit_taken;                       // rising edge that took the last flit

  task automatic send_flit(logic [31:0] data, bit last);
    @(negedge core_clk);
    cfg_req_valid = 1;
    cfg_req_data = data;
    cfg_req_last = last;
    do @(posedge core_clk); while (cfg_req_ready !== 1'b1);
    flit_taken = $realtime;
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

  // ARRIVAL PLAN
  // The full-rate cycle is split into arrival_points equal parts, and arrival a
  // aims at the middle of part a % arrival_points. It is placed in an even or
  // odd full-rate cycle by a / arrival_points, which moves it by half a
  // half-rate cycle against the other source. The leg bins split each source's
  // cycle from its rising edge at the port.
  real    latency [2][2];
  int     full_landings [2][2][BINS];
  int     half_landings [2][2][BINS];
  real    largest_miss [2][2];

  function automatic real planned_time(int slot, int arrival, real earliest);
    real    offset;
    integer cycle;
    offset = (arrival % arrival_points + 0.5) * FULL_PERIOD / arrival_points;
    cycle = $rtoi($ceil((earliest - full_start[slot] - offset) / FULL_PERIOD));
    if (cycle < 0) cycle = 0;
    if (cycle % 2 != (arrival / arrival_points) % 2) cycle++;
    return full_start[slot] + cycle * FULL_PERIOD + offset;
  endfunction

  function automatic int leg_bin(real after_edge, real period);
    int bin;
    bin = $rtoi($floor(after_edge / (period / BINS)));
    return bin < 0 ? 0 : bin >= BINS ? BINS - 1 : bin;
  endfunction

  // SWITCHES
  // A negative arrival is a calibration switch, launched at once to measure
  // the latency from launch to the request pins.
  // LAUNCH TIME
  // A CTRL write starts on a falling core clock edge, so the launch is the
  // falling edge nearest the plan and lands within half a core period of it.
  // Without a planned arrival the target stays at -1.
  task automatic wait_launch(int slot, bit full, int arrival, output real target, output real launch);
    target = -1.0;
    launch = $realtime + 2 * core_period;
    if (arrival >= 0) begin
      target = planned_time(slot, arrival, launch + latency[slot][full]);
      launch = target - latency[slot][full];
    end
    if (use_register) begin
      @(posedge core_clk);
      while ($realtime + core_period < launch) @(posedge core_clk);
      launch = $realtime + core_period / 2;
    end else begin
      if (launch > $realtime) #(launch - $realtime);
      launch = $realtime;
    end
  endtask

  task automatic switch_slot(int slot, bit full, int arrival);
    real         start;
    real         target;
    real         launch;
    real         expected;
    real         miss;
    string       direction;
    string       landing;
    logic [31:0] status;
    int          matched;
    int          full_bin;
    int          half_bin;

    direction = full ? "half to full" : "full to half";
    expected = full ? FULL_PERIOD : HALF_PERIOD;

    // Release 1.1 refuses a change while RATE_SWITCHING reads 1, and release 1.0 reads it as 0
    if (use_register) begin
      do read_status(slot, status); while (status[6] !== 1'b0);
    end

    wait_launch(slot, full, arrival, target, launch);

    start = $realtime;
    switch_label[slot] = arrival >= 0 ? $sformatf("%s, arrival %0d", direction, arrival)
                                      : $sformatf("%s, calibration", direction);
    switch_deadline[slot] = start + 400.0;
    select_seen[slot] = 0;
    switch_pending[slot] = 1;
    set_rate(slot, full);
    wait (select_seen[slot]);
    latency[slot][full] = select_time[slot] - launch;

    // Landing
    full_bin = leg_bin(select_after_full[slot], FULL_PERIOD);
    half_bin = leg_bin(select_after_half[slot], HALF_PERIOD);
    if (arrival >= 0) begin
      miss = select_time[slot] - target;
      if (miss < 0.0) miss = -miss;
      if (miss > largest_miss[slot][full]) largest_miss[slot][full] = miss;
      full_landings[slot][full][full_bin]++;
      half_landings[slot][full][half_bin]++;
      landing = $sformatf("arrival %0d", arrival);
    end else begin
      landing = $sformatf("calibration, latency %0.3f ns", latency[slot][full]);
    end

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
    $display("slot %0d %s, %s: select %0.3f ns after a full-rate edge (bin %0d) and %0.3f ns after a half-rate edge (bin %0d)%s, done in %0.1f ns",
             slot, direction, landing, select_after_full[slot], full_bin, select_after_half[slot], half_bin,
             arrival >= 0 ? $sformatf(", %0.3f ns off the plan", select_time[slot] - target) : "",
             $realtime - start);
  endtask

  task automatic run_slot(int slot);
    switch_slot(slot, 0, -1);
    switch_slot(slot, 1, -1);
    for (int arrival = 0; arrival < ARRIVALS; arrival++) begin
      switch_slot(slot, 0, arrival);
      switch_slot(slot, 1, arrival);
    end
  endtask

  // WATCHDOG
  real run_limit = 1000.0 + 2 * SWITCHES * 400.0;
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
  // SHORTEST, SWITCHING and COVERAGE lines are read by the sweep summary.
  function automatic string pulse_text(real width);
    return width < 1.0e8 ? $sformatf("%0.4f ns", width) : "none";
  endfunction

  function automatic string width_field(real width);
    return width < 1.0e8 ? $sformatf("%0.6f", width) : "none";
  endfunction

  task automatic finish_test();
    string counts;

    if (reversal_sweep) begin
      finish_sweep();
      return;
    end
    if (reversal_probe) begin
      finish_probe();
      return;
    end
    if (stopped_source) begin
      finish_stopped();
      return;
    end

    for (int p = 0; p < PROBES; p++) begin
      $display("%s: shortest high %s, shortest low %s, %0d pulses, %0d short, %0d unknown%s", probe_name(p),
               pulse_text(shortest_high[p]), pulse_text(shortest_low[p]), pulses[p], short_pulses[p], unknowns[p],
               p < MUX_PROBES ? "" : " (not judged)");
    end
    for (int p = 0; p < PROBES; p++) begin
      $display("SHORTEST %s %s high %s (%s)", p < MUX_PROBES ? "mux" : "link", width_field(shortest_high[p]),
               probe_name(p), shortest_high_at[p]);
      $display("SHORTEST %s %s low %s (%s)", p < MUX_PROBES ? "mux" : "link", width_field(shortest_low[p]),
               probe_name(p), shortest_low_at[p]);
      $display("SWITCHING %s %s %s %s (%s)", p < MUX_PROBES ? "mux" : "link", width_field(shortest_switching[p]),
               shortest_switching_high[p] ? "high" : "low", probe_name(p), shortest_switching_at[p]);
    end

    // Arrival coverage
    for (int s = 0; s < 2; s++) begin
      for (int full = 0; full < 2; full++) begin
        counts = "";
        for (int b = 0; b < BINS; b++) counts = {counts, $sformatf(" %0d", full_landings[s][full][b])};
        counts = {counts, " half"};
        for (int b = 0; b < BINS; b++) counts = {counts, $sformatf(" %0d", half_landings[s][full][b])};
        $display("COVERAGE slot %0d %s full%s miss %0.3f", s, full ? "half-to-full" : "full-to-half", counts,
                 largest_miss[s][full]);
        for (int b = 0; b < BINS; b++) begin
          if (full_landings[s][full][b] == 0) begin
            report_error($sformatf("slot %0d %s: no select landed %0.3f to %0.3f ns after a full-rate edge", s,
                                   full ? "half to full" : "full to half", b * FULL_PERIOD / BINS,
                                   (b + 1) * FULL_PERIOD / BINS));
          end
          if (half_landings[s][full][b] == 0) begin
            report_error($sformatf("slot %0d %s: no select landed %0.3f to %0.3f ns after a half-rate edge", s,
                                   full ? "half to full" : "full to half", b * HALF_PERIOD / BINS,
                                   (b + 1) * HALF_PERIOD / BINS));
          end
        end
      end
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

  // REVERSAL PROBE
  // With +reversal_probe each slot writes RATE_FULL back after a swept delay
  // from a rate change, then again only as the rule allows. Short pulses of a
  // reversal inside the window are reported as findings, not errors.
  localparam real RULE_GAP = 40.0;              // after RATE_IS_FULL equals RATE_FULL
  localparam int  MAX_DELAYS = 64;              // delay steps of one core period
  localparam int  CLEAN = 0;
  localparam int  WINDOW = 1;
  localparam int  RULE = 2;
  localparam int  BUCKETS = 5;                  // outside, window and rule in each direction

  bit     probe_armed = 0;
  real    window_span = 40.0;
  integer window_landings = 8;

  initial begin
    reversal_probe = $test$plusargs("reversal_probe");
    void'($value$plusargs("window_span=%f", window_span));
    void'($value$plusargs("window_landings=%d", window_landings));
  end

  // Select and status registers
  wire [1:0] full_sync_n;
  wire [1:0] half_sync_n;
  wire [1:0] rate_register;
  wire [1:0] rate_status;

  assign full_sync_n[0] = dut.\u_slot0.u_clk_mux.u_full_sync1 .QN;
  assign half_sync_n[0] = dut.\u_slot0.u_clk_mux.u_half_sync1 .QN;
  assign full_sync_n[1] = dut.\u_slot1.u_clk_mux.u_full_sync1 .QN;
  assign half_sync_n[1] = dut.\u_slot1.u_clk_mux.u_half_sync1 .QN;
  assign rate_register[0] = !dut.\u_regs.rate_full_q[0]$_DFFE_PP_ .QN;
  assign rate_register[1] = !dut.\u_regs.rate_full_q[1]$_DFFE_PP_ .QN;
  assign rate_status[0] = !dut.\u_regs.rate_is_full_q[0]$_DFF_P_ .QN;
  assign rate_status[1] = !dut.\u_regs.rate_is_full_q[1]$_DFF_P_ .QN;

  real select_last [2] = '{-1.0, -1.0};
  real select_before [2] = '{-1.0, -1.0};
  int  select_changes [2] = '{0, 0};
  real status_change [2] = '{0.0, 0.0};

  for (genvar s = 0; s < 2; s++) begin : g_rate
    always @(rate_register[s]) begin
      select_before[s] = select_last[s];
      select_last[s] = $realtime;
      select_changes[s]++;
    end

    always @(rate_status[s]) status_change[s] = $realtime;
  end

  function automatic bit leg_settled(int slot, bit full);
    return full_request[slot] === full && half_request[slot] === !full && full_sync_n[slot] === !full &&
           half_sync_n[slot] === full && full_enable[slot] === full && half_enable[slot] === !full;
  endfunction

  // Findings
  typedef struct {
    real   width;
    bit    high;
    int    pin;
    real   delay;
    string at;
  } finding_t;

  finding_t findings [BUCKETS];
  int       bucket_reversals [BUCKETS];
  int       bucket_short [BUCKETS];
  int       bucket_unknowns [BUCKETS];
  real      short_delay_first [BUCKETS];
  real      short_delay_last [BUCKETS];
  real      delay_shortest [2][MAX_DELAYS];   // window, by first write and delay step

  bit       reversing [2] = '{0, 0};
  string    last_label [2] = '{"before the first switch", "before the first switch"};
  real      reversal_high [MUX_PROBES];
  real      reversal_low [MUX_PROBES];
  int       reversal_unknowns [MUX_PROBES];
  int       outside_short [MUX_PROBES];
  int       outside_unknowns [MUX_PROBES];

  real      register_latency [2] = '{0.0, 0.0};
  int       write_cycles [2] = '{1, 1};
  int       delay_first [2];
  int       delay_last [2];
  int       reversals_planned [2] = '{0, 0};
  int       reversals_done [2] = '{0, 0};

  initial begin
    for (int b = 0; b < BUCKETS; b++) begin
      findings[b].width = 1.0e9;
      findings[b].at = "";
      bucket_reversals[b] = 0;
      bucket_short[b] = 0;
      bucket_unknowns[b] = 0;
      short_delay_first[b] = 1.0e9;
      short_delay_last[b] = -1.0;
    end
    for (int f = 0; f < 2; f++) begin
      for (int k = 0; k < MAX_DELAYS; k++) delay_shortest[f][k] = 1.0e9;
    end
    for (int p = 0; p < MUX_PROBES; p++) begin
      outside_short[p] = 0;
      outside_unknowns[p] = 0;
    end
  end

  function automatic string bucket_name(int bucket);
    case (bucket)
      0: return "outside a reversal";
      1: return "window, full to half and back";
      2: return "window, half to full and back";
      3: return "rule, full to half and back";
      4: return "rule, half to full and back";
      default: return "?";
    endcase
  endfunction

  task automatic keep_finding(int bucket, real width, bit high, int pin, real delay, string at);
    if (width < findings[bucket].width) begin
      findings[bucket].width = width;
      findings[bucket].high = high;
      findings[bucket].pin = pin;
      findings[bucket].delay = delay;
      findings[bucket].at = at;
    end
  endtask

  task automatic note_pulse(int p, real width, bit high);
    int slot;
    slot = probe_slot(p);
    if (reversing[slot]) begin
      if (high && width < reversal_high[p]) reversal_high[p] = width;
      if (!high && width < reversal_low[p]) reversal_low[p] = width;
    end else begin
      keep_finding(0, width, high, p, 0.0, $sformatf("slot %0d, %s", slot, last_label[slot]));
      if (width < min_pulse) begin
        outside_short[p]++;
        bucket_short[0]++;
        report_pin(outside_short[p], $sformatf("%s %s pulse of %0.4f ns outside a reversal is under %g ns",
                                               probe_name(p), high ? "high" : "low", width, min_pulse));
      end
    end
  endtask

  task automatic note_unknown(int p);
    int slot;
    slot = probe_slot(p);
    if (reversing[slot]) begin
      reversal_unknowns[p]++;
    end else begin
      outside_unknowns[p]++;
      bucket_unknowns[0]++;
      report_pin(outside_unknowns[p], $sformatf("%s is %b outside a reversal", probe_name(p), probe[p]));
    end
  endtask

  // The glitch-free and test mux outputs only. An unknown breaks the pulse in
  // progress, so no width is measured across it.
  for (genvar p = 0; p < MUX_PROBES; p++) begin : g_reversal_pulse
    real edge_time = -1.0;

    always @(probe[p]) begin
      if (probe_armed) begin
        if (probe[p] !== 1'b0 && probe[p] !== 1'b1) begin
          edge_time = -1.0;
          note_unknown(p);
        end else begin
          if (edge_time >= 0.0) note_pulse(p, $realtime - edge_time, probe[p] === 1'b0);
          edge_time = $realtime;
        end
      end
    end
  end

  // Reversals
  // The first write changes RATE_FULL to full. A window reversal writes it back
  // delay_cycles core periods later, a rule reversal once RATE_IS_FULL has
  // followed and RULE_GAP has passed, and a clean switch not at all. Every
  // first write keeps the rule against the write before it.
  task automatic reverse_slot(int slot, bit full, int arrival, int kind, int delay_cycles);
    real         ready;
    real         target;
    real         launch;
    real         start;
    real         written;
    real         status_seen;
    real         delay;
    real         margin;
    real         expected;
    real         previous;
    real         period;
    real         shortest;
    int          changes;
    int          matched;
    int          bucket;
    int          unknown_count;
    bit          final_rate;
    string       label;
    string       landing;
    string       measured;
    string       detail;
    logic [31:0] status;

    final_rate = kind == CLEAN ? full : !full;
    expected = final_rate ? FULL_PERIOD : HALF_PERIOD;
    bucket = kind == CLEAN ? 0 : 2 * kind - 1 + full;
    label = {full ? "half to full" : "full to half", kind == CLEAN ? "" : " and back"};

    // Rule ahead of the first write
    if (rate_status[slot] !== rate_register[slot]) begin
      wait (rate_status[slot] === rate_register[slot]);
      ready = $realtime + RULE_GAP;
    end else begin
      ready = status_change[slot] + RULE_GAP;
    end
    if (ready > $realtime) #(ready - $realtime);

    wait_launch(slot, full, arrival, target, launch);
    start = $realtime;

    for (int p = 2 * slot; p < 2 * slot + 2; p++) begin
      reversal_high[p] = 1.0e9;
      reversal_low[p] = 1.0e9;
      reversal_unknowns[p] = 0;
    end
    changes = select_changes[slot];
    reversing[slot] = kind != CLEAN;
    select_seen[slot] = 0;
    switch_deadline[slot] = start + 400.0;
    switch_pending[slot] = 1;

    // Writes
    // A window write starts from the same core clock edge as the first, so
    // both reach the register a whole number of core periods apart.
    fork
      begin
        set_rate(slot, full);
        written = $realtime;
      end
      if (kind == WINDOW) begin
        #(delay_cycles * core_period);
        set_rate(slot, !full);
      end
      if (kind == RULE) begin
        wait (rate_status[slot] === full);
        status_seen = $realtime;
        if (use_register) begin
          do access(0, slot == 0 ? 12'h104 : 12'h204, 0, status); while (status[2] !== full);
        end
        ready = status_seen + RULE_GAP - register_latency[slot];
        if (use_register) begin
          @(posedge core_clk);
          while ($realtime + core_period / 2 < ready) @(posedge core_clk);
        end else if (ready > $realtime) begin
          #(ready - $realtime);
        end
        set_rate(slot, !full);
      end
    join
    wait (select_changes[slot] >= changes + (kind == CLEAN ? 1 : 2));
    wait (select_seen[slot]);
    if (select_changes[slot] != changes + (kind == CLEAN ? 1 : 2)) begin
      report_error($sformatf("slot %0d select register changed %0d times in one reversal", slot,
                             select_changes[slot] - changes));
    end

    delay = kind == CLEAN ? 0.0 : select_last[slot] - select_before[slot];
    margin = kind == RULE ? select_last[slot] - status_seen : 0.0;
    // The two writes move the register output in opposite directions, so
    // its rise and fall delays differ by a few ps. Only a write held back by
    // the port, a whole core period or more, is an error.
    if (kind == WINDOW && (delay - delay_cycles * core_period > core_period / 2 ||
                           delay_cycles * core_period - delay > core_period / 2)) begin
      report_error($sformatf("slot %0d second write came %0.3f ns after the first, not %0.3f ns", slot, delay,
                             delay_cycles * core_period));
    end
    if (kind == RULE && margin < RULE_GAP) begin
      report_error($sformatf("slot %0d second write came %0.3f ns after RATE_IS_FULL followed", slot, margin));
    end
    if (arrival < 0) begin
      latency[slot][full] = select_time[slot] - launch;
      register_latency[slot] = (kind == CLEAN ? select_last[slot] : select_before[slot]) - launch;
      write_cycles[slot] = use_register ? $rtoi((written - start) / core_period + 0.5) : 1;
    end

    // Done when the final leg alone is on, both synchronizer stages agree with
    // it, and three whole periods of its source have followed.
    matched = 0;
    previous = -1.0;
    while (matched < 3) begin
      @(posedge probe[2 * slot]);
      period = previous < 0.0 ? 0.0 : $realtime - previous;
      previous = $realtime;
      if (leg_settled(slot, final_rate) && period > 0.99 * expected && period < 1.01 * expected) begin
        matched++;
      end else begin
        matched = 0;
      end
    end
    reversing[slot] = 0;
    switch_pending[slot] = 0;
    last_label[slot] = {"after ", label};

    landing = $sformatf("select %0.3f ns after a full-rate edge and %0.3f ns after a half-rate edge",
                        select_after_full[slot], select_after_half[slot]);
    if (kind == CLEAN) begin
      $display("SWITCH slot %0d %s%s: %s, %0.3f ns from the write to the select, done in %0.1f ns", slot, label,
               arrival < 0 ? ", calibration" : "", landing, select_time[slot] - launch, $realtime - start);
      return;
    end

    // Results
    shortest = 1.0e9;
    unknown_count = 0;
    measured = "";
    for (int p = 2 * slot; p < 2 * slot + 2; p++) begin
      detail = $sformatf("slot %0d, %s, %s", slot, label, landing);
      if (kind == RULE) detail = {detail, $sformatf(", %0.3f ns after RATE_IS_FULL", margin)};
      keep_finding(bucket, reversal_high[p], 1, p, delay, detail);
      keep_finding(bucket, reversal_low[p], 0, p, delay, detail);
      if (reversal_high[p] < shortest) shortest = reversal_high[p];
      if (reversal_low[p] < shortest) shortest = reversal_low[p];
      unknown_count += reversal_unknowns[p];
      measured = {measured, $sformatf(", %s %s high %s low", p % 2 ? "test mux" : "mux",
                                      pulse_text(reversal_high[p]), pulse_text(reversal_low[p]))};
    end
    bucket_reversals[bucket]++;
    bucket_unknowns[bucket] += unknown_count;
    if (shortest < min_pulse) begin
      bucket_short[bucket]++;
      if (delay < short_delay_first[bucket]) short_delay_first[bucket] = delay;
      if (delay > short_delay_last[bucket]) short_delay_last[bucket] = delay;
    end
    if (kind == WINDOW && shortest < delay_shortest[full][delay_cycles]) delay_shortest[full][delay_cycles] = shortest;
    if (kind == RULE && shortest < min_pulse) begin
      report_error($sformatf("slot %0d %s by the rule: pulse of %0.4f ns is under %g ns", slot, label, shortest,
                             min_pulse));
    end
    if (kind == RULE && unknown_count > 0) begin
      report_error($sformatf("slot %0d %s by the rule: %0d unknowns at the mux outputs", slot, label, unknown_count));
    end
    reversals_done[slot]++;
    $display("%s slot %0d %s, delay %0.3f ns%s: %s%s%s, done in %0.1f ns", kind == WINDOW ? "WINDOW" : "RULE", slot,
             label, delay, kind == RULE ? $sformatf(" (%0.3f ns after RATE_IS_FULL)", margin) : "", landing, measured,
             unknown_count > 0 ? $sformatf(", %0d unknowns", unknown_count) : "", $realtime - start);
  endtask

  // Landings alternate between even and odd full-rate cycles, so four of them
  // reach every quarter of the full-rate cycle and both halves of the
  // half-rate one, and eight reach every quarter in both halves.
  function automatic int window_arrival(int landing);
    return landing % arrival_points + arrival_points * ((landing + landing / arrival_points) % 2);
  endfunction

  // Each slot starts at full rate, is swept from there and then from half
  // rate, and ends at full rate.
  task automatic sweep_reversals(int slot);
    reverse_slot(slot, 0, -1, CLEAN, 0);
    reverse_slot(slot, 1, -1, CLEAN, 0);
    delay_first[slot] = write_cycles[slot];
    delay_last[slot] = $rtoi($ceil(window_span / core_period - 1.0e-6));
    reversals_planned[slot] = 2 * window_landings * (delay_last[slot] - delay_first[slot] + 1) + 2 * ARRIVALS;
    $display("slot %0d: delays of %0d to %0d core periods (%0.3f to %0.3f ns), %0.3f ns from a write to the register",
             slot, delay_first[slot], delay_last[slot], delay_first[slot] * core_period, delay_last[slot] * core_period,
             register_latency[slot]);

    for (int full = 0; full < 2; full++) begin
      for (int landing = 0; landing < window_landings; landing++) begin
        for (int cycles = delay_first[slot]; cycles <= delay_last[slot]; cycles++) begin
          reverse_slot(slot, full, window_arrival(landing), WINDOW, cycles);
        end
      end
      for (int arrival = 0; arrival < ARRIVALS; arrival++) reverse_slot(slot, full, arrival, RULE, 0);
      reverse_slot(slot, full, -1, CLEAN, 0);
    end
  endtask

  task automatic run_probe();
    if (window_landings < 1 || window_span < core_period || window_span > (MAX_DELAYS - 1) * core_period) begin
      report_error($sformatf("%0d landings over %g ns cannot be probed", window_landings, window_span));
      finish_probe();
      return;
    end
    $display("reversal probe: %0d landings, delays up to %g ns, rule gap %g ns", window_landings, window_span,
             RULE_GAP);
    run_limit = $realtime + 1000.0 + 2 * (2 * window_landings * MAX_DELAYS + 2 * ARRIVALS + 4) * 400.0;
    probe_armed = 1;
    sweep_reversals(0);
    sweep_reversals(1);
    #50;
    finish_probe();
  endtask

  // Probe results
  // The PROBE lines are read by the probe summary.
  task automatic finish_probe();
    int  window_bucket;
    int  rule_bucket;
    real first;
    real last;

    for (int k = 0; k < MAX_DELAYS; k++) begin
      if (delay_shortest[0][k] < 1.0e8 || delay_shortest[1][k] < 1.0e8) begin
        $display("WINDOW DELAY %0.3f ns: shortest %s full to half and back, %s half to full and back", k * core_period,
                 pulse_text(delay_shortest[0][k]), pulse_text(delay_shortest[1][k]));
      end
    end
    for (int b = 0; b < BUCKETS; b++) begin
      $display("SHORTEST %s: %s%s at %s, %0d reversals, %0d with a pulse under %g ns, %0d unknowns%s", bucket_name(b),
               pulse_text(findings[b].width), findings[b].width < 1.0e8 ? (findings[b].high ? " high" : " low") : "",
               findings[b].width < 1.0e8 ? probe_name(findings[b].pin) : "-", bucket_reversals[b], bucket_short[b],
               min_pulse, bucket_unknowns[b], findings[b].width < 1.0e8 ? {" (", findings[b].at, ")"} : "");
    end

    // Both directions together
    window_bucket = findings[2].width < findings[1].width ? 2 : 1;
    rule_bucket = findings[4].width < findings[3].width ? 4 : 3;
    first = short_delay_first[1] < short_delay_first[2] ? short_delay_first[1] : short_delay_first[2];
    last = short_delay_last[1] > short_delay_last[2] ? short_delay_last[1] : short_delay_last[2];
    $display("PROBE window %s %s %s %0.3f (%s)", width_field(findings[window_bucket].width),
             findings[window_bucket].high ? "high" : "low", probe_name(findings[window_bucket].pin),
             findings[window_bucket].delay, findings[window_bucket].at);
    $display("PROBE window short %0d of %0d reversals, delays %s", bucket_short[1] + bucket_short[2],
             bucket_reversals[1] + bucket_reversals[2],
             last < 0.0 ? "none" : $sformatf("%0.3f to %0.3f ns", first, last));
    $display("PROBE rule %s %s %s %0.3f (%s)", width_field(findings[rule_bucket].width),
             findings[rule_bucket].high ? "high" : "low", probe_name(findings[rule_bucket].pin),
             findings[rule_bucket].delay, findings[rule_bucket].at);
    $display("PROBE rule short %0d of %0d reversals", bucket_short[3] + bucket_short[4],
             bucket_reversals[3] + bucket_reversals[4]);
    $display("PROBE outside %s %s %s (%s)", width_field(findings[0].width), findings[0].high ? "high" : "low",
             probe_name(findings[0].pin), findings[0].at);
    $display("PROBE unknowns window %0d rule %0d outside %0d", bucket_unknowns[1] + bucket_unknowns[2],
             bucket_unknowns[3] + bucket_unknowns[4], bucket_unknowns[0]);

    for (int s = 0; s < 2; s++) begin
      if (reversals_planned[s] == 0 || reversals_done[s] != reversals_planned[s]) begin
        report_error($sformatf("slot %0d completed %0d of %0d reversals", s, reversals_done[s], reversals_planned[s]));
      end
    end
    $display("PROBE reversals %0d of %0d", reversals_done[0] + reversals_done[1],
             reversals_planned[0] + reversals_planned[1]);
    if (errors == 0) begin
      $display("REVERSAL PROBE PASS");
    end else begin
      $display("REVERSAL PROBE FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // REVERSAL SWEEP
  // With +reversal_sweep each trial makes an accepted rate change and writes
  // RATE_FULL back a whole number of core periods after it, from the first
  // period the port allows to a few periods past the refusal window. Every
  // pulse at the mux outputs counts, and so does every answer to a reversal.
  localparam real TRIAL_LIMIT = 1000.0;

  integer sweep_last = SWITCH_WINDOW + 4;       // last offset in core periods
  bit     refusal = 0;                          // RATE_SWITCHING seen after an accepted change
  int     sweep_first [2];
  int     trials_planned [2] = '{0, 0};
  int     trials_done [2] = '{0, 0};

  initial begin
    reversal_sweep = $test$plusargs("reversal_sweep");
    void'($value$plusargs("sweep_last=%d", sweep_last));
  end

  function automatic string status_name(logic [1:0] status);
    case (status)
      2'b00: return "OKAY";
      2'b10: return "SLVERR";
      2'b11: return "DECERR";
      default: return $sformatf("%b", status);
    endcase
  endfunction

  // CTRL write that returns the answer instead of judging it
  task automatic write_rate(int slot, bit full, output logic [1:0] status, output real taken);
    logic [31:0] header;
    logic [11:0] address;
    logic [5:0]  tag;
    address = slot == 0 ? 12'h100 : 12'h200;
    while (port_busy) @(port_busy);
    port_busy = 1;
    tag = next_tag;
    next_tag++;
    send_flit({2'b10, tag, 12'd0, address[11:2], 2'b00}, 0);
    send_flit({29'd0, 1'b0, full, 1'b1}, 1);
    taken = flit_taken;
    do @(posedge core_clk); while (cfg_rsp_valid !== 1'b1);
    header = cfg_rsp_data;
    if (header[31:30] !== 2'b10 || header[29:24] !== tag) begin
      report_error($sformatf("configuration response %h to tag %0d", header, tag));
    end
    status = header[1:0];
    port_busy = 0;
  endtask

  task automatic read_status(int slot, output logic [31:0] status);
    access(0, slot == 0 ? 12'h104 : 12'h204, 0, status);
  endtask

  // Ready for the next change
  // Release 1.0 has no RATE_SWITCHING, so there the bench waits 40 ns after
  // RATE_IS_FULL has followed, as its access rules ask.
  task automatic wait_switch_over(int slot);
    logic [31:0] status;
    real         ready;
    wait (rate_status[slot] === rate_register[slot]);
    if (refusal) begin
      do read_status(slot, status); while (status[6] !== 1'b0);
    end else begin
      ready = status_change[slot] + RULE_GAP;
      if (ready > $realtime) #(ready - $realtime);
    end
  endtask

  // Settled once the leg alone is on and three whole periods have followed
  task automatic wait_settled(int slot, bit full);
    real expected;
    real previous;
    real period;
    int  matched;
    expected = full ? FULL_PERIOD : HALF_PERIOD;
    matched = 0;
    previous = -1.0;
    while (matched < 3) begin
      @(posedge probe[2 * slot]);
      period = previous < 0.0 ? 0.0 : $realtime - previous;
      previous = $realtime;
      if (leg_settled(slot, full) && period > 0.99 * expected && period < 1.01 * expected) begin
        matched++;
      end else begin
        matched = 0;
      end
    end
  endtask

  // Clean switch
  // The first one of slot 0 also tells whether the netlist has RATE_SWITCHING,
  // which must read 1 right after an accepted change.
  task automatic clean_switch(int slot, bit full, bit calibrate);
    real         target;
    real         launch;
    real         start;
    real         taken;
    logic [1:0]  status;
    logic [31:0] value;

    wait_switch_over(slot);
    wait_launch(slot, full, -1, target, launch);
    start = $realtime;
    select_seen[slot] = 0;
    switch_deadline[slot] = start + TRIAL_LIMIT;
    switch_pending[slot] = 1;
    write_rate(slot, full, status, taken);
    if (status !== 2'b00) begin
      report_error($sformatf("slot %0d switch to %s rate answered %s", slot, full ? "full" : "half",
                             status_name(status)));
    end
    if (calibrate) begin
      write_cycles[slot] = $rtoi(($realtime - start) / core_period + 0.5);
      read_status(slot, value);
      if (value[6] !== 1'b0 && value[6] !== 1'b1) begin
        report_error($sformatf("slot %0d STATUS reads %h", slot, value));
      end else if (slot == 0) begin
        refusal = value[6];
      end else if (value[6] != refusal) begin
        report_error($sformatf("slot %0d RATE_SWITCHING reads %b after a change, slot 0 read %b", slot, value[6],
                               refusal));
      end
    end
    wait (select_seen[slot]);
    latency[slot][full] = select_time[slot] - launch;
    wait_settled(slot, full);
    switch_pending[slot] = 0;
    $display("slot %0d clean switch to %s rate, %0.3f ns from the write to the select", slot,
             full ? "full" : "half", latency[slot][full]);
  endtask

  // Trials
  // The first write goes from the starting rate, the reversal back to it. A
  // refused reversal leaves the other rate, which is written back once the
  // switch is over, so every trial starts from the same state.
  task automatic sweep_trial(int slot, bit from_full, int offset, int arrival);
    real        target;
    real        launch;
    real        start;
    real        first_taken;
    real        second_taken;
    real        restore_taken;
    real        apart;
    real        shortest;
    int         shortest_pin;
    bit         shortest_high;
    int         unknown_count;
    bit         in_window;
    bit         final_rate;
    logic [1:0] first_status;
    logic [1:0] second_status;
    logic [1:0] restore_status;
    logic [1:0] expected;
    string      label;

    label = $sformatf("slot %0d %s offset %0d", slot, from_full ? "full-to-half" : "half-to-full", offset);
    in_window = offset <= SWITCH_WINDOW;
    expected = refusal && in_window ? 2'b10 : 2'b00;

    wait_switch_over(slot);
    wait_launch(slot, !from_full, arrival, target, launch);
    start = $realtime;
    for (int p = 2 * slot; p < 2 * slot + 2; p++) begin
      reversal_high[p] = 1.0e9;
      reversal_low[p] = 1.0e9;
      reversal_unknowns[p] = 0;
    end
    reversing[slot] = 1;
    select_seen[slot] = 0;
    switch_deadline[slot] = start + TRIAL_LIMIT;
    switch_pending[slot] = 1;

    // Both writes leave from rising core clock edges offset periods apart
    fork
      write_rate(slot, !from_full, first_status, first_taken);
      begin
        #(offset * core_period);
        write_rate(slot, from_full, second_status, second_taken);
      end
    join

    apart = second_taken - first_taken;
    if (apart < (offset - 0.5) * core_period || apart > (offset + 0.5) * core_period) begin
      report_error($sformatf("%s: the reversal reached the port %0.3f ns after the first write", label, apart));
    end
    if (first_status !== 2'b00) begin
      report_error($sformatf("%s: the first write was answered %s", label, status_name(first_status)));
    end
    if (second_status !== expected) begin
      report_error($sformatf("%s: the reversal was answered %s, not %s%s", label, status_name(second_status),
                             status_name(expected), refusal ? "" : ", and the netlist shows no RATE_SWITCHING"));
    end
    final_rate = second_status === 2'b00 ? from_full : !from_full;
    if (rate_register[slot] !== final_rate) begin
      report_error($sformatf("%s: RATE_FULL is %b after the answers %s and %s", label, rate_register[slot],
                             status_name(first_status), status_name(second_status)));
    end

    // Back to the starting rate
    wait_settled(slot, final_rate);
    if (final_rate != from_full) begin
      wait_switch_over(slot);
      write_rate(slot, from_full, restore_status, restore_taken);
      if (restore_status !== 2'b00) begin
        report_error($sformatf("%s: the write back to the starting rate was answered %s", label,
                               status_name(restore_status)));
      end
      wait_settled(slot, from_full);
    end
    reversing[slot] = 0;
    switch_pending[slot] = 0;

    // Results
    shortest = 1.0e9;
    shortest_pin = 2 * slot;
    shortest_high = 0;
    unknown_count = 0;
    for (int p = 2 * slot; p < 2 * slot + 2; p++) begin
      if (reversal_high[p] < shortest) begin
        shortest = reversal_high[p];
        shortest_pin = p;
        shortest_high = 1;
      end
      if (reversal_low[p] < shortest) begin
        shortest = reversal_low[p];
        shortest_pin = p;
        shortest_high = 0;
      end
      unknown_count += reversal_unknowns[p];
    end
    if (shortest < min_pulse) begin
      report_error($sformatf("%s: %s pulse of %0.4f ns at %s is under %g ns", label, shortest_high ? "high" : "low",
                             shortest, probe_name(shortest_pin), min_pulse));
    end
    if (unknown_count > 0) begin
      report_error($sformatf("%s: %0d unknowns at the mux outputs", label, unknown_count));
    end
    trials_done[slot]++;
    $display("TRIAL %s %s %s mux %s %s test %s %s unknowns %0d", label, status_name(second_status),
             in_window ? "inside" : "after", width_field(reversal_high[2 * slot]), width_field(reversal_low[2 * slot]),
             width_field(reversal_high[2 * slot + 1]), width_field(reversal_low[2 * slot + 1]), unknown_count);
  endtask

  // Each slot is swept from full rate and then from half rate, and ends at
  // full rate. The first write's landing moves through the eight arrival
  // points with the offset.
  task automatic sweep_slot(int slot);
    for (int turn = 0; turn < 2; turn++) begin
      if (turn == 1) clean_switch(slot, 0, 0);
      for (int offset = sweep_first[slot]; offset <= sweep_last; offset++) begin
        sweep_trial(slot, !turn, offset, window_arrival((offset - sweep_first[slot]) % (2 * arrival_points)));
      end
    end
    clean_switch(slot, 1, 0);
  endtask

  task automatic run_sweep();
    if (!use_register || reversal_probe || sweep_last <= SWITCH_WINDOW) begin
      report_error($sformatf("a sweep to offset %0d%s%s cannot be run", sweep_last,
                             use_register ? "" : " with a forced select", reversal_probe ? " beside the probe" : ""));
      finish_sweep();
      return;
    end
    probe_armed = 1;
    run_limit = $realtime + 1000.0 + 8 * TRIAL_LIMIT;
    for (int s = 0; s < 2; s++) begin
      clean_switch(s, 0, 1);
      clean_switch(s, 1, 0);
    end
    $display("SWEEP refusal %s", refusal ? "present" : "absent");
    for (int s = 0; s < 2; s++) begin
      sweep_first[s] = write_cycles[s];
      trials_planned[s] = 2 * (sweep_last - sweep_first[s] + 1);
      $display("SWEEP slot %0d offsets %0d to %0d", s, sweep_first[s], sweep_last);
    end
    run_limit = $realtime + 1000.0 + (trials_planned[0] + trials_planned[1] + 4) * TRIAL_LIMIT;
    sweep_slot(0);
    sweep_slot(1);
    #50;
    finish_sweep();
  endtask

  // Sweep results
  // The SWEEP and TRIAL lines are read by the reversal sweep summary.
  task automatic finish_sweep();
    for (int s = 0; s < 2; s++) begin
      if (trials_planned[s] == 0 || trials_done[s] != trials_planned[s]) begin
        report_error($sformatf("slot %0d completed %0d of %0d trials", s, trials_done[s], trials_planned[s]));
      end
    end
    $display("SWEEP outside %s", width_field(findings[0].width));
    $display("SWEEP trials %0d of %0d", trials_done[0] + trials_done[1], trials_planned[0] + trials_planned[1]);
    if (errors == 0) begin
      $display("REVERSAL SWEEP PASS");
    end else begin
      $display("REVERSAL SWEEP FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // STOPPED HALF-RATE SOURCE
  // With +stopped_source each slot switches to half rate, and its half-rate
  // source is held high right after the half leg's first stage has taken the
  // request, so the second stage never sees it. Past the 64-clock window
  // STATUS is read and RATE_FULL is written back to full rate, then the source
  // runs again. A refused change back is made again once RATE_SWITCHING falls.
  localparam real STOP_LIMIT = 3000.0;
  localparam real POLL_LIMIT = 1000.0;
  localparam real RESTART_DELAY = 100.0;        // from the answer to the change back
  localparam int  WINDOW_MARGIN = 4;            // core clocks past the window before STATUS is read

  bit  stop_armed [2] = '{0, 0};
  real both_on_start [2] = '{-1.0, -1.0};
  real both_on [2] = '{0.0, 0.0};               // longest time with both legs on
  int  stopped_planned = 0;
  int  stopped_done = 0;

  initial stopped_source = $test$plusargs("stopped_source");

  for (genvar s = 0; s < 2; s++) begin : g_stop
    // The first stage's output falls a clock-to-output delay after the rising
    // edge that took the request, well ahead of the falling edge it holds back.
    always @(negedge half_sync_n[s]) begin
      if (stop_armed[s]) begin
        half_held[s] = 1;
        stop_armed[s] = 0;
      end
    end

    always @(full_enable[s] or half_enable[s]) begin
      if (full_enable[s] === 1'b1 && half_enable[s] === 1'b1) begin
        if (both_on_start[s] < 0.0) both_on_start[s] = $realtime;
      end else if (both_on_start[s] >= 0.0) begin
        if ($realtime - both_on_start[s] > both_on[s]) both_on[s] = $realtime - both_on_start[s];
        both_on_start[s] = -1.0;
      end
    end
  end

  function automatic bit request_held(int slot);
    return half_sync_n[slot] === 1'b0 && half_enable[slot] === 1'b0 && full_enable[slot] === 1'b0;
  endfunction

  function automatic string bit_field(logic value);
    return value === 1'b0 ? "0" : value === 1'b1 ? "1" : "x";
  endfunction

  task automatic wait_switching_low(int slot, real limit, output logic [31:0] status);
    do read_status(slot, status); while (status[6] !== 1'b0 && $realtime < limit);
  endtask

  task automatic stopped_case(int slot);
    string       label;
    real         start;
    real         taken;
    real         changed;
    real         ready;
    logic [1:0]  first_status;
    logic [1:0]  back_status;
    logic [1:0]  retry_status;
    logic [31:0] status;
    logic        switching;
    logic        is_full;
    bit          held;
    bit          retried;
    string       fell;
    int          changes;
    int          unknown_count;
    real         shortest;
    int          shortest_pin;
    bit          shortest_high;

    label = $sformatf("slot %0d stopped source", slot);
    retried = 0;
    retry_status = 2'b00;
    fell = "none";

    // Full rate, settled, no switch in progress
    start = $realtime;
    wait_switching_low(slot, start + POLL_LIMIT, status);
    if (status[6] !== 1'b0 || !leg_settled(slot, 1)) begin
      report_error($sformatf("%s: the slot is not settled at full rate before the case, STATUS %h", label, status));
    end
    for (int p = 2 * slot; p < 2 * slot + 2; p++) begin
      reversal_high[p] = 1.0e9;
      reversal_low[p] = 1.0e9;
      reversal_unknowns[p] = 0;
    end
    both_on[slot] = 0.0;
    reversing[slot] = 1;
    switch_deadline[slot] = $realtime + STOP_LIMIT;
    switch_pending[slot] = 1;

    // Switch to half rate, held at the first stage
    changes = select_changes[slot];
    stop_armed[slot] = 1;
    write_rate(slot, 0, first_status, taken);
    if (first_status !== 2'b00) begin
      report_error($sformatf("%s: the switch to half rate was answered %s", label, status_name(first_status)));
    end
    wait (select_changes[slot] > changes);
    changed = select_last[slot];
    while (!half_held[slot] && $realtime < changed + 400.0) #1;
    if (!half_held[slot]) begin
      stop_armed[slot] = 0;
      report_error($sformatf("%s: the half leg's first stage never took the request", label));
    end

    // STATUS and the change back, past the window
    ready = changed + (SWITCH_WINDOW + WINDOW_MARGIN) * core_period;
    if (ready > $realtime) #(ready - $realtime);
    read_status(slot, status);
    switching = status[6];
    is_full = status[2];
    held = half_held[slot] && request_held(slot);
    write_rate(slot, 1, back_status, taken);
    held = held && request_held(slot);
    if (!held) begin
      report_error($sformatf("%s: the half leg's request was not held in its first stage alone at the change back", label));
    end
    if (switching !== 1'b1) begin
      report_error($sformatf("%s: RATE_SWITCHING reads %s past the window with the half leg off", label,
                             bit_field(switching)));
    end
    if (back_status !== 2'b10) begin
      report_error($sformatf("%s: the change back was answered %s, not SLVERR", label, status_name(back_status)));
    end
    if (rate_register[slot] !== (back_status === 2'b00)) begin
      report_error($sformatf("%s: RATE_FULL is %b after the change back was answered %s", label, rate_register[slot],
                             status_name(back_status)));
    end

    // Source runs again
    #(RESTART_DELAY);
    half_held[slot] = 0;
    if (back_status === 2'b10) begin
      wait_switching_low(slot, $realtime + POLL_LIMIT, status);
      fell = "half";
      if (status[6] !== 1'b0) begin
        fell = "never";
        report_error($sformatf("%s: RATE_SWITCHING never fell after the source ran again", label));
      end else if (half_enable[slot] !== 1'b1 || full_enable[slot] !== 1'b0) begin
        fell = "early";
        report_error($sformatf("%s: RATE_SWITCHING fell with the full leg %s and the half leg %s", label,
                               bit_field(full_enable[slot]), bit_field(half_enable[slot])));
      end
      retried = 1;
      write_rate(slot, 1, retry_status, taken);
      if (retry_status !== 2'b00) begin
        report_error($sformatf("%s: the change back after RATE_SWITCHING fell was answered %s", label,
                               status_name(retry_status)));
      end
    end
    if (rate_register[slot] === 1'b1) begin
      wait_settled(slot, 1);
    end else begin
      report_error($sformatf("%s: RATE_FULL is %b at the end", label, rate_register[slot]));
      wait_settled(slot, 0);
    end
    reversing[slot] = 0;
    switch_pending[slot] = 0;
    last_label[slot] = "after the stopped source";

    // Results
    shortest = 1.0e9;
    shortest_pin = 2 * slot;
    shortest_high = 0;
    unknown_count = 0;
    for (int p = 2 * slot; p < 2 * slot + 2; p++) begin
      if (reversal_high[p] < shortest) begin
        shortest = reversal_high[p];
        shortest_pin = p;
        shortest_high = 1;
      end
      if (reversal_low[p] < shortest) begin
        shortest = reversal_low[p];
        shortest_pin = p;
        shortest_high = 0;
      end
      unknown_count += reversal_unknowns[p];
    end
    if (shortest < min_pulse) begin
      report_error($sformatf("%s: %s pulse of %0.4f ns at %s is under %g ns", label, shortest_high ? "high" : "low",
                             shortest, probe_name(shortest_pin), min_pulse));
    end
    if (unknown_count > 0) begin
      report_error($sformatf("%s: %0d unknowns at the mux outputs", label, unknown_count));
    end
    stopped_done++;
    $display("STOPPED slot %0d stop %s switching %s full %s back %s fell %s retry %s mux %s %s test %s %s unknowns %0d both %0.3f",
             slot, held ? "held" : "missed", bit_field(switching), bit_field(is_full), status_name(back_status), fell,
             retried ? status_name(retry_status) : "none", width_field(reversal_high[2 * slot]),
             width_field(reversal_low[2 * slot]), width_field(reversal_high[2 * slot + 1]),
             width_field(reversal_low[2 * slot + 1]), unknown_count, both_on[slot]);
  endtask

  task automatic run_stopped();
    if (!use_register || reversal_probe || reversal_sweep) begin
      report_error("the stopped source case needs the select through the CTRL register and no other mode");
      finish_stopped();
      return;
    end
    stopped_planned = 2;
    run_limit = $realtime + 1000.0 + 2 * (POLL_LIMIT + STOP_LIMIT);
    probe_armed = 1;
    stopped_case(0);
    stopped_case(1);
    #50;
    finish_stopped();
  endtask

  // Stopped source results
  // The STOPPED lines are read by the stopped source summary.
  task automatic finish_stopped();
    if (stopped_done != stopped_planned || stopped_planned == 0) begin
      report_error($sformatf("%0d of %0d stopped source cases completed", stopped_done, stopped_planned));
    end
    $display("STOPPED outside %s", width_field(findings[0].width));
    $display("STOPPED cases %0d of %0d", stopped_done, stopped_planned);
    if (errors == 0) begin
      $display("STOPPED SOURCE PASS");
    end else begin
      $display("STOPPED SOURCE FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] id;

    // Hold the resets for 100 core clocks (94 ns at 0.938 ns). The mux leg flops have no reset
    // and settle within two cycles of each word clock (39 ns) once the select is defined. A link
    // reset released while the mux output is still X clocks X into the link and on into the slot.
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
    if (reversal_sweep) begin
      run_sweep();
    end else if (stopped_source) begin
      run_stopped();
    end else if (reversal_probe) begin
      run_probe();
    end else begin
      armed = 1;

      // The slots switch in turn, so every CTRL write finds the port idle and
      // leaves on the edge that was planned for it.
      run_slot(0);
      run_slot(1);
      #50;
      finish_test();
    end
  end

endmodule
