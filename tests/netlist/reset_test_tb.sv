`timescale 1ns/1fs

module reset_test_tb;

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
  logic         m_axi_awready = 1;
  wire  [127:0] m_axi_wdata;
  wire  [15:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_wvalid;
  logic         m_axi_wready = 1;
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
  logic         m_axi_arready = 1;
  logic [3:0]   m_axi_rid = 0;
  logic [127:0] m_axi_rdata = 0;
  logic [1:0]   m_axi_rresp = 0;
  logic         m_axi_rlast = 0;
  logic         m_axi_rvalid = 0;
  wire          m_axi_rready;
  logic         phy0_clk_full = 0;
  logic         phy0_clk_half = 0;
  logic         phy0_rst_n = 1;
  logic [9:0]   phy0_rx_sym0 = 10'h17C;
  logic [9:0]   phy0_rx_sym1 = 10'h17C;
  wire  [9:0]   phy0_tx_sym0;
  wire  [9:0]   phy0_tx_sym1;
  wire  [1:0]   phy0_lane_dir;
  wire          phy0_rate_full;
  logic         phy1_clk_full = 0;
  logic         phy1_clk_half = 0;
  logic         phy1_rst_n = 1;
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
  localparam real         FULL_PERIOD = 6.41;
  localparam real         HALF_PERIOD = 2 * FULL_PERIOD;
  localparam logic [31:0] ID_VALUE = 32'h5D4C_0001;
  localparam int          CLOSED_EDGES = 5;        // edges after the pin rises with every port shut
  localparam int          OFFER_EDGES = 12;        // edges after the pin rises with a header still offered
  localparam int          QUIET_EDGES = 12;        // edges without a response that end a trial
  localparam real         TRIAL_TIMEOUT = 2000.0;  // ns
  localparam int          PLANS = 5;

  real    core_period = 0.938;
  integer core_steps = 16;
  integer word_steps = 8;
  string  modes = "running,stopped";
  bit     verbose = 0;
  real    full_start [2] = '{1.1, 2.9};

  // Pulse widths in core periods. Those under one period are run for the
  // record only, since a pulse that short can clear one synchronizer copy and
  // not the other.
  real    widths [7] = '{0.05, 0.15, 0.4, 0.7, 1.0, 2.0, 4.0};

  // Restarts after the release with the clock stopped, in ns. The last plan
  // gives exactly two edges and stops the clock again for 100 ns, so the
  // synchronizer has released while the core registers have not yet taken
  // their reset.
  real    restart_after [PLANS] = '{0.5, 7.0, 13.1, 40.0, 0.5};
  string  plan_names [PLANS] = '{"0.5ns", "7.0ns", "13.1ns", "40.0ns", "burst2"};
  localparam real BURST_PAUSE = 100.0;

  initial begin
    void'($value$plusargs("core_period_ns=%f", core_period));
    void'($value$plusargs("core_steps=%d", core_steps));
    void'($value$plusargs("word_steps=%d", word_steps));
    void'($value$plusargs("modes=%s", modes));
    verbose = $test$plusargs("verbose");
    if (!(core_period > 0.0) || core_steps < 1 || word_steps < 1) begin
      $display("FAIL reset_test: period %g ns with %0d core and %0d word steps cannot be run", core_period,
               core_steps, word_steps);
      $display("RESET FAIL (1 errors)");
      $finish;
    end
    $display("core clock period %g ns, %0d offsets per core cycle, %0d per word cycle, modes %s", core_period,
             core_steps, word_steps, modes);
  end

  // WORD CLOCKS
  initial begin
    #(full_start[0]);
    forever begin
      phy0_clk_full = 1;
      #(FULL_PERIOD / 2);
      phy0_clk_full = 0;
      #(FULL_PERIOD / 2);
    end
  end

  initial begin
    #(full_start[0]);
    forever begin
      phy0_clk_half = 1;
      #(HALF_PERIOD / 2);
      phy0_clk_half = 0;
      #(HALF_PERIOD / 2);
    end
  end

  initial begin
    #(full_start[1]);
    forever begin
      phy1_clk_full = 1;
      #(FULL_PERIOD / 2);
      phy1_clk_full = 0;
      #(FULL_PERIOD / 2);
    end
  end

  initial begin
    #(full_start[1]);
    forever begin
      phy1_clk_half = 1;
      #(HALF_PERIOD / 2);
      phy1_clk_half = 0;
      #(HALF_PERIOD / 2);
    end
  end

  function automatic real word_phase(real at);
    real since;
    real phase;
    since = at - full_start[0];
    phase = since - $floor(since / FULL_PERIOD) * FULL_PERIOD;
    return phase > FULL_PERIOD - 1.0e-6 ? 0.0 : phase;
  endfunction

  // CORE CLOCK
  // A stop takes effect after the falling edge of the cycle under way. A
  // restart gives its first rising edge at the moment it is triggered, and a
  // burst stops the clock again after the given number of rising edges.
  bit     core_run = 0;
  bit     core_parked = 1;
  integer burst_left = 0;
  real    last_core_rise = -1.0;
  event   core_restart;

  initial begin
    #0.2;
    core_run = 1;
    forever begin
      if (!core_run) begin
        core_parked = 1;
        @(core_restart);
      end
      core_parked = 0;
      core_clk = 1;
      last_core_rise = $realtime;
      #(core_period / 2);
      core_clk = 0;
      #(core_period / 2);
      if (burst_left > 0) begin
        burst_left--;
        if (burst_left == 0) core_run = 0;
      end
    end
  end

  // NETLIST PROBES
  // The flops have an inverted output only, and synthesis picks the polarity
  // flop by flop, so the level of each probe in reset is read at the end of
  // the power-up reset.
  localparam int PROBES = 6;
  localparam int P_WEST = 0, P_EAST = 1, P_LINK_DOWN = 2, P_LINK_RST = 4;

  wire [PROBES-1:0] probe_qn;
  logic [PROBES-1:0] reset_level;

  assign probe_qn[P_WEST] = dut.\rst_west_pipe[1]$_DFF_P_ .QN;
  assign probe_qn[P_EAST] = dut.\rst_east_pipe[1]$_DFF_P_ .QN;
  assign probe_qn[P_LINK_DOWN] = dut.\u_slot0.u_sync_link_down.sync_q2$_SDFF_PP1_ .QN;
  assign probe_qn[P_LINK_DOWN + 1] = dut.\u_slot1.u_sync_link_down.sync_q2$_SDFF_PP1_ .QN;
  assign probe_qn[P_LINK_RST] = dut.\u_slot0.link_rst$_DFF_P_ .QN;
  assign probe_qn[P_LINK_RST + 1] = dut.\u_slot1.link_rst$_DFF_P_ .QN;

  wire [PROBES-1:0] in_reset = ~(probe_qn ^ reset_level);
  wire [1:0]        core_west = {in_reset[P_WEST] | in_reset[P_LINK_DOWN + 1], in_reset[P_WEST] | in_reset[P_LINK_DOWN]};
  wire [1:0]        core_east = {in_reset[P_EAST] | in_reset[P_LINK_DOWN + 1], in_reset[P_EAST] | in_reset[P_LINK_DOWN]};
  wire [1:0]        core_side = core_west | core_east;
  wire [1:0]        link_rst = in_reset[P_LINK_RST +: 2];

  // TRIAL STATE
  bit     trial_on = 0;
  bit     asserted = 0;       // the pin has fallen in this trial
  bit     released = 0;       // and risen again
  real    assert_time;
  integer edges_after = 0;    // rising edges since the pin rose

  integer errors = 0;
  integer unknowns = 0;

  // Per slot: the first edge that sampled each half of the core side in
  // reset, the link's own reset and the core side's release.
  real    west_taken [2];
  real    east_taken [2];
  real    link_set [2];
  real    link_clear [2];
  real    core_clear [2];

  task automatic clear_slot_times();
    for (int s = 0; s < 2; s++) begin
      west_taken[s] = -1.0;
      east_taken[s] = -1.0;
      link_set[s] = -1.0;
      link_clear[s] = -1.0;
      core_clear[s] = -1.0;
    end
  endtask

  for (genvar s = 0; s < 2; s++) begin : g_slot
    always @(link_rst[s]) begin
      if (trial_on && asserted) begin
        if (link_rst[s] === 1'b1 && link_set[s] < 0.0) link_set[s] = $realtime;
        if (link_rst[s] === 1'b0 && link_set[s] >= 0.0 && link_clear[s] < 0.0) link_clear[s] = $realtime;
      end
    end

    always @(core_side[s]) begin
      if (trial_on && asserted && core_side[s] === 1'b0 && west_taken[s] >= 0.0 && east_taken[s] >= 0.0) begin
        core_clear[s] = $realtime;
      end
    end
  end

  // CONFIGURATION PORT
  // A read of ID is offered on every edge of a trial. Each header carries the
  // next tag, so every response names the request it answers.
  bit          offering = 0;
  bit          header_taken = 0;
  logic [5:0]  tag = 0;
  integer      accepted = 0;
  integer      in_flight = 0;
  integer      dropped = 0;
  integer      twice = 0;
  integer      unsolicited = 0;
  integer      corrupt = 0;
  integer      cut = 0;
  integer      early = 0;
  integer      first_edge = -1;
  integer      quiet_edges = 0;
  integer      all_in_flight = 0;
  real         longest_flight = 0.0;     // from the pin's fall to a handshake still taken

  // Accepted requests of the trial by tag: 0 none, 1 taken before the pin
  // fell or within one period after it, 2 taken after that.
  logic [1:0]  taken_kind [64];
  integer      answers [64];
  bit          response_open = 0;
  real         response_start;

  task automatic clear_port_counts();
    accepted = 0;
    in_flight = 0;
    dropped = 0;
    twice = 0;
    unsolicited = 0;
    corrupt = 0;
    cut = 0;
    early = 0;
    first_edge = -1;
    for (int t = 0; t < 64; t++) begin
      taken_kind[t] = 0;
      answers[t] = 0;
    end
  endtask

  always @(negedge core_clk) begin
    if (header_taken) begin
      header_taken = 0;
      tag = tag + 1;
      cfg_req_valid = 0;
    end
    if (offering && !cfg_req_valid) begin
      cfg_req_valid = 1;
      cfg_req_data = {2'b01, tag, 24'd0};
      cfg_req_last = 1;
    end
  end

  // EDGE SAMPLING
  // The ports and the probes are read at the rising edge at the pin, before
  // any flop behind the clock tree has moved.
  wire [6:0] port_open_lines = {cfg_req_ready, cfg_rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid,
                                m_axi_bready, m_axi_rready};

  task automatic take_response();
    logic [5:0] rsp_tag;
    if (!response_open) begin
      rsp_tag = cfg_rsp_data[29:24];
      quiet_edges = 0;
      if (cfg_rsp_data[31:30] !== 2'b01 || cfg_rsp_data[1:0] !== 2'b00 || cfg_rsp_last !== 1'b0) corrupt++;
      if (trial_on) begin
        if (taken_kind[rsp_tag] == 0) unsolicited++;
        else if (answers[rsp_tag] > 0) twice++;
        answers[rsp_tag]++;
      end
      response_open = 1;
      response_start = $realtime;
    end else begin
      if (cfg_rsp_data !== ID_VALUE || cfg_rsp_last !== 1'b1) corrupt++;
      response_open = 0;
    end
  endtask

  always @(posedge core_clk) begin
    if (released) edges_after++;
    quiet_edges++;

    if ((^port_open_lines) === 1'bx) unknowns++;

    if (cfg_rsp_valid === 1'b1 && cfg_rsp_ready) take_response();

    // A response that a reset cuts between its two flits is dropped by the
    // block, so the next flit starts a new response. Only one begun before
    // the pin's bound had run out may be cut.
    if (response_open && asserted && $realtime - response_start > 4 * core_period) begin
      if (response_start - assert_time > core_period) cut++;
      response_open = 0;
    end

    if (verbose && trial_on && (cfg_rsp_valid !== 1'b0 || (cfg_req_valid && cfg_req_ready !== 1'b0))) begin
      $display("  edge %0.3f after %0d: req %b/%b tag %0d rsp %b data %h last %b", $realtime, edges_after,
               cfg_req_valid, cfg_req_ready, tag, cfg_rsp_valid, cfg_rsp_data, cfg_rsp_last);
    end

    if (cfg_req_valid && cfg_req_ready === 1'b1 && !header_taken) begin
      header_taken = 1;
      quiet_edges = 0;
      if (trial_on) begin
        accepted++;
        taken_kind[tag] = 2;
        if (asserted && $realtime - assert_time <= core_period) begin
          taken_kind[tag] = 1;
          in_flight++;
          all_in_flight++;
          if ($realtime - assert_time > longest_flight) longest_flight = $realtime - assert_time;
        end else if (!asserted) begin
          taken_kind[tag] = 1;
        end
        if (released && first_edge < 0) first_edge = edges_after;
      end
    end

    // Every port is shut from one period after the assertion, the bound of
    // the pin's paths, until the fifth edge after the pin rises.
    if (trial_on && asserted && $realtime - assert_time > core_period && edges_after <= CLOSED_EDGES) begin
      if (port_open_lines !== 7'd0) early++;
    end

    if (trial_on && asserted) begin
      for (int s = 0; s < 2; s++) begin
        if (core_west[s] === 1'b1 && west_taken[s] < 0.0) west_taken[s] = $realtime;
        if (core_east[s] === 1'b1 && east_taken[s] < 0.0) east_taken[s] = $realtime;
      end
    end
  end

  // TRIALS
  integer trials = 0;
  integer full_trials = 0;
  integer failed_trials = 0;
  integer fail_port = 0;
  integer fail_order = 0;
  integer fail_hung = 0;
  real    least_lead = 1.0e9;
  string  least_lead_at = "none";
  integer short_trials = 0;
  integer short_bad = 0;         // short pulses with any finding
  integer short_links = 0;       // of those, with a link out of order or not reset
  real    shortest_width = 1.0e9;
  integer shortest_trials = 0;
  integer shortest_bad = 0;

  // LINK RELEASE ORDER
  // The core side of a slot has taken its reset once edges after the
  // assertion have sampled both its west and its east reset set (the
  // pipeline register or the slot's link-down synchronizer). The link's reset
  // register must release after that edge, and after the core side has left
  // reset.
  function automatic string slot_outcome(int s, output bit bad, output real lead);
    real taken;
    bad = 0;
    lead = 0.0;
    if (link_set[s] < 0.0) begin
      bad = 1;
      return "link-not-reset none";
    end
    if (link_clear[s] < 0.0) return "link-held none";
    taken = west_taken[s] > east_taken[s] ? west_taken[s] : east_taken[s];
    if (west_taken[s] < 0.0 || east_taken[s] < 0.0 || link_clear[s] <= taken) begin
      bad = 1;
      if (west_taken[s] < 0.0 || east_taken[s] < 0.0) return "link-first never";
      return $sformatf("link-first %0.3f", taken - link_clear[s]);
    end
    if (core_clear[s] < 0.0 || link_clear[s] <= core_clear[s]) begin
      bad = 1;
      if (core_clear[s] < 0.0) return "link-before-core-release never";
      return $sformatf("link-before-core-release %0.3f", core_clear[s] - link_clear[s]);
    end
    lead = link_clear[s] - core_clear[s];
    return $sformatf("ordered %0.3f", lead);
  endfunction

  function automatic bit port_settled();
    return !cfg_req_valid && !response_open && quiet_edges >= QUIET_EDGES;
  endfunction

  task automatic finish_trial(string mode, real width, int core_step, real core_offset, int word_step,
                              real word_offset, string plan, bit hung);
    string   slot_text [2];
    bit      slot_bad [2];
    real     lead [2];
    bit      full;
    bit      bad;
    string   first_text;
    string   result;

    trial_on = 0;
    for (int t = 0; t < 64; t++) begin
      if (taken_kind[t] == 2 && answers[t] == 0) dropped++;
    end
    for (int s = 0; s < 2; s++) slot_text[s] = slot_outcome(s, slot_bad[s], lead[s]);

    full = width >= core_period - 1.0e-6;
    bad = dropped > 0 || twice > 0 || unsolicited > 0 || corrupt > 0 || cut > 0 || early > 0 || unknowns > 0 || hung ||
          slot_bad[0] || slot_bad[1];
    result = !full ? "INFO" : bad ? "FAIL" : "PASS";
    first_text = first_edge < 0 ? "none" : $sformatf("%0d", first_edge);

    trials++;
    if (full) begin
      full_trials++;
      if (bad) begin
        failed_trials++;
        errors++;
        if (dropped > 0 || twice > 0 || unsolicited > 0 || corrupt > 0 || cut > 0 || early > 0 || unknowns > 0) fail_port++;
        if (slot_bad[0] || slot_bad[1]) fail_order++;
        if (hung) fail_hung++;
      end
      for (int s = 0; s < 2; s++) begin
        if (!slot_bad[s] && lead[s] > 0.0 && lead[s] < least_lead) begin
          least_lead = lead[s];
          least_lead_at = $sformatf("slot%0d %s %0.3f ns %s", s, mode, width, plan);
        end
      end
    end
    if (!full) begin
      short_trials++;
      if (bad) short_bad++;
      if (slot_bad[0] || slot_bad[1] || link_set[0] < 0.0 || link_set[1] < 0.0) short_links++;
      if (width < shortest_width) begin
        shortest_width = width;
        shortest_trials = 0;
        shortest_bad = 0;
      end
      if (width == shortest_width) begin
        shortest_trials++;
        if (bad) shortest_bad++;
      end
    end

    $display("TRIAL %s width %0.3f %s core %s %0.3f word %0d/%0d %0.3f restart %s accepted %0d inflight %0d dropped %0d twice %0d unsolicited %0d corrupt %0d cut %0d early %0d unknown %0d first %s slot0 %s slot1 %s %s%s",
             mode, width, full ? "full" : "short",
             core_step < 0 ? "-/-" : $sformatf("%0d/%0d", core_step, core_steps), core_offset,
             word_step, word_steps, word_offset, plan, accepted, in_flight, dropped, twice, unsolicited, corrupt,
             cut, early, unknowns, first_text, slot_text[0], slot_text[1], result, hung ? " hung" : "");
  endtask

  // Waits for the responses to drain and for both links and both core sides
  // to leave reset, or for the trial's time to run out.
  task automatic settle(real started, output bit hung);
    hung = 0;
    while (edges_after < OFFER_EDGES) @(posedge core_clk);
    offering = 0;
    while (!(port_settled() && $realtime - assert_time > 2 * FULL_PERIOD && link_rst === 2'b00 &&
             core_side === 2'b00)) begin
      @(posedge core_clk);
      if ($realtime - started > TRIAL_TIMEOUT) begin
        hung = 1;
        break;
      end
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic start_trial();
    clear_slot_times();
    clear_port_counts();
    unknowns = 0;
    asserted = 0;
    released = 0;
    edges_after = 0;
    trial_on = 1;
    offering = 1;
  endtask

  // Running clock: the assertion lands at the core step's offset after a
  // rising edge, at the first such point that falls in the word step's bin.
  task automatic running_trial(real width, int core_step, int word_step);
    real started, target, core_offset, bin, phase;
    bit  hung;
    start_trial();
    started = $realtime;
    core_offset = core_step * core_period / core_steps;
    bin = FULL_PERIOD / word_steps;
    @(posedge core_clk);
    target = last_core_rise + 8 * core_period + core_offset;
    for (int k = 0; k < 400; k++) begin
      phase = word_phase(target);
      if (phase >= word_step * bin && phase < (word_step + 1) * bin) break;
      target += core_period;
    end
    #(target - $realtime);
    assert_time = $realtime;
    core_rst_n = 0;
    asserted = 1;
    #(width * core_period);
    core_rst_n = 1;
    released = 1;
    settle(started, hung);
    finish_trial("running", width * core_period, core_step, core_offset, word_step, word_phase(assert_time),
                 "none", hung);
  endtask

  // Stopped clock: the clock parks low, the pin falls at the word step's
  // offset after a word clock edge, and the clock comes back after the
  // release by the plan.
  task automatic stopped_trial(real width, int word_step, int plan);
    real started, target, restart, core_offset;
    bit  hung;
    start_trial();
    started = $realtime;
    repeat (8) @(posedge core_clk);
    core_run = 0;
    wait (core_parked);
    target = $realtime + 3.0;
    target += FULL_PERIOD - word_phase(target) + word_step * FULL_PERIOD / word_steps;
    #(target - $realtime);
    assert_time = $realtime;
    core_offset = assert_time - last_core_rise;
    core_rst_n = 0;
    asserted = 1;
    #(width * core_period);
    core_rst_n = 1;
    released = 1;
    restart = restart_after[plan] + ((word_step + plan) % word_steps) * FULL_PERIOD / word_steps;
    #(restart);
    if (plan_names[plan] == "burst2") begin
      burst_left = 2;
      core_run = 1;
      -> core_restart;
      #0.001;
      wait (core_parked);
      #(BURST_PAUSE);
    end
    core_run = 1;
    -> core_restart;
    settle(started, hung);
    finish_trial("stopped", width * core_period, -1, core_offset, word_step, word_phase(assert_time),
                 $sformatf("%s+%0.3f", plan_names[plan], restart - restart_after[plan]), hung);
  endtask

  // POWER-UP AND SWEEP
  initial begin
    bit run_running, run_stopped;
    clear_slot_times();
    clear_port_counts();
    reset_level = '0;
    run_running = 0;
    run_stopped = 0;
    #0.01;
    for (int i = 0; i + 7 <= modes.len(); i++) begin
      if (modes.substr(i, i + 6) == "running") run_running = 1;
      if (modes.substr(i, i + 6) == "stopped") run_stopped = 1;
    end

    #(100 * core_period);
    reset_level = probe_qn;
    if ((^probe_qn) === 1'bx) begin
      $display("FAIL reset_test: probes unknown at the end of the power-up reset: %b", probe_qn);
      errors++;
    end
    core_rst_n = 1;
    #(20 * FULL_PERIOD);
    if (in_reset !== '0) begin
      $display("FAIL reset_test: probes still in reset after power-up (%b, reset levels %b)", in_reset,
               reset_level);
      errors++;
    end
    $display("probe levels in reset %b (link_rst1 link_rst0 link_down1 link_down0 east west)", reset_level);
    $display("trials planned %0d", (run_running ? $size(widths) * core_steps * word_steps : 0) +
             (run_stopped ? $size(widths) * word_steps * PLANS : 0));

    if (run_running) begin
      for (int w = 0; w < $size(widths); w++) begin
        for (int c = 0; c < core_steps; c++) begin
          for (int j = 0; j < word_steps; j++) begin
            running_trial(widths[w], c, j);
          end
        end
      end
    end
    if (run_stopped) begin
      for (int w = 0; w < $size(widths); w++) begin
        for (int j = 0; j < word_steps; j++) begin
          for (int p = 0; p < PLANS; p++) begin
            stopped_trial(widths[w], j, p);
          end
        end
      end
    end

    $display("SUMMARY trials %0d full %0d failed %0d port %0d order %0d hung %0d inflight %0d within %0.3f ns least lead %s short %0d with findings %0d links %0d shortest %s",
             trials, full_trials, failed_trials, fail_port, fail_order, fail_hung, all_in_flight, longest_flight,
             least_lead < 1.0e8 ? $sformatf("%0.3f ns (%s)", least_lead, least_lead_at) : "none",
             short_trials, short_bad, short_links,
             short_trials > 0 ? $sformatf("%0.3f ns with findings in %0d of %0d", shortest_width, shortest_bad,
                                          shortest_trials) : "none");
    if (errors == 0 && trials > 0) $display("RESET PASS");
    else $display("RESET FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
