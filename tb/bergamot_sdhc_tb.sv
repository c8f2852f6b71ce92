`timescale 1ns/1ps

module bergamot_sdhc_tb;
  import bergamot_sdhc_tb_pkg::*;
  import bergamot_sdhc_tb_bench::*;

  // DUT PORTS
  wire          core_clk;
  wire  core_rst_n;
  wire  cfg_req_valid;
  logic         cfg_req_ready;
  wire  [31:0] cfg_req_data;
  wire  cfg_req_last;
  logic         cfg_rsp_valid;
  wire  cfg_rsp_ready;
  logic [31:0]  cfg_rsp_data;
  logic         cfg_rsp_last;
  logic [1:0]   cfg_irq;
  logic [3:0]   m_axi_awid;
  logic [63:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic [2:0]   m_axi_awsize;
  logic [1:0]   m_axi_awburst;
  logic [3:0]   m_axi_awcache;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [3:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [3:0]   m_axi_arid;
  logic [63:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic [3:0]   m_axi_arcache;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [3:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;
  logic         phy0_clk_full = 0;
  logic         phy0_clk_half = 0;
  wire  phy0_rst_n;
  logic [9:0]   phy0_rx_sym0;
  logic [9:0]   phy0_rx_sym1;
  logic [9:0]   phy0_tx_sym0;
  logic [9:0]   phy0_tx_sym1;
  logic [1:0]   phy0_lane_dir;
  logic         phy0_rate_full;
  logic         phy1_clk_full = 0;
  logic         phy1_clk_half = 0;
  wire  phy1_rst_n;
  logic [9:0]   phy1_rx_sym0;
  logic [9:0]   phy1_rx_sym1;
  logic [9:0]   phy1_tx_sym0;
  logic [9:0]   phy1_tx_sym1;
  logic [1:0]   phy1_lane_dir;
  logic         phy1_rate_full;
  logic         scan_clk = 0;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [7:0]   scan_in = 0;
  logic [7:0]   scan_out;

  // DESIGN AND MODELS
`ifdef BERGAMOT_SDHC_TB_DEPTH
  bergamot_sdhc #(.LANE_FIFO_DEPTH(`BERGAMOT_SDHC_TB_DEPTH)) dut (.*);
  localparam int LANE_FIFO_DEPTH = `BERGAMOT_SDHC_TB_DEPTH;
`else
  bergamot_sdhc dut (.*);
  localparam int LANE_FIFO_DEPTH = 16;
`endif

  bergamot_sdhc_axi_mem axi (.*);

  bergamot_sdhc_tb_if tif ();

  assign core_clk = tif.core_clk;

  // The bench writes these through the interface; they reach the design 10 ps after
  // each falling core clock edge, because the two-state simulator does not re-run
  // logic of this module after a write through a virtual interface.
  logic core_rst_n_drive = 0;
  logic phy0_rst_n_drive = 0;
  logic phy1_rst_n_drive = 0;
  logic cfg_req_valid_drive = 0;
  logic [31:0] cfg_req_data_drive = 0;
  logic cfg_req_last_drive = 0;
  logic cfg_rsp_ready_drive = 0;

  assign core_rst_n = core_rst_n_drive;
  assign phy0_rst_n = phy0_rst_n_drive;
  assign phy1_rst_n = phy1_rst_n_drive;
  assign cfg_req_valid = cfg_req_valid_drive;
  assign cfg_req_data = cfg_req_data_drive;
  assign cfg_req_last = cfg_req_last_drive;
  assign cfg_rsp_ready = cfg_rsp_ready_drive;

  bergamot_sdhc_card #(.SLOT(0)) card0 (
    .clk_full  (phy0_clk_full),
    .clk_half  (phy0_clk_half),
    .rst_n     (phy0_rst_n & core_rst_n),
    .tx_sym0   (phy0_tx_sym0),
    .tx_sym1   (phy0_tx_sym1),
    .lane_dir  (phy0_lane_dir),
    .rate_full (phy0_rate_full),
    .rx_sym0   (phy0_rx_sym0),
    .rx_sym1   (phy0_rx_sym1)
  );

  bergamot_sdhc_card #(.SLOT(1)) card1 (
    .clk_full  (phy1_clk_full),
    .clk_half  (phy1_clk_half),
    .rst_n     (phy1_rst_n & core_rst_n),
    .tx_sym0   (phy1_tx_sym0),
    .tx_sym1   (phy1_tx_sym1),
    .lane_dir  (phy1_lane_dir),
    .rate_full (phy1_rate_full),
    .rx_sym0   (phy1_rx_sym0),
    .rx_sym1   (phy1_rx_sym1)
  );

  // CLOCKS
  // The word clocks start at odd offsets so that no edge lines up with the core clock or the other slot.
  real core_half_period = 0.469;

  initial begin
    real period = 0.938;
    if ($value$plusargs("period_ns=%f", period))
      core_half_period = period / 2.0;
    #0.2;
    forever #(core_half_period) tif.core_clk = ~tif.core_clk;
  end

  initial begin
    #0.313;
    forever #3.205 phy0_clk_full = ~phy0_clk_full;
  end

  initial begin
    #1.777;
    forever #6.41 phy0_clk_half = ~phy0_clk_half;
  end

  // An unused slot's PHY may leave both of its clocks stopped low
  initial begin
    #2.459;
    forever begin
      #3.205;
      phy1_clk_full = tif.phy1_clocks_stopped ? 1'b0 : ~phy1_clk_full;
    end
  end

  initial begin
    #0.871;
    forever begin
      #6.41;
      phy1_clk_half = tif.phy1_clocks_stopped ? 1'b0 : ~phy1_clk_half;
    end
  end

  initial begin
    #3.3;
    forever #5.0 scan_clk = ~scan_clk;
  end

  // INPUTS AND OUTPUT SAMPLING
  always @(negedge core_clk) begin
    #0.01;
    core_rst_n_drive = tif.core_rst_n;
    phy0_rst_n_drive = tif.phy0_rst_n;
    phy1_rst_n_drive = tif.phy1_rst_n;
    cfg_req_valid_drive = tif.cfg_req_valid;
    cfg_req_data_drive = tif.cfg_req_data;
    cfg_req_last_drive = tif.cfg_req_last;
    cfg_rsp_ready_drive = tif.cfg_rsp_ready;
    #0.03;
    tif.cfg_req_ready = cfg_req_ready;
    tif.cfg_rsp_valid = cfg_rsp_valid;
    tif.cfg_rsp_data = cfg_rsp_data;
    tif.cfg_rsp_last = cfg_rsp_last;
    tif.cfg_irq = cfg_irq;
    tif.m_axi_awvalid = m_axi_awvalid;
    tif.m_axi_wvalid = m_axi_wvalid;
    tif.m_axi_bready = m_axi_bready;
    tif.m_axi_arvalid = m_axi_arvalid;
    tif.m_axi_rready = m_axi_rready;
    tif.phy0_tx_sym0 = phy0_tx_sym0;
    tif.phy0_tx_sym1 = phy0_tx_sym1;
    tif.phy0_lane_dir = phy0_lane_dir;
    tif.phy0_rate_full = phy0_rate_full;
    tif.phy1_tx_sym0 = phy1_tx_sym0;
    tif.phy1_tx_sym1 = phy1_tx_sym1;
    tif.phy1_lane_dir = phy1_lane_dir;
    tif.phy1_rate_full = phy1_rate_full;
  end

  // Handshake outputs close as soon as the core reset pin falls
  always @(negedge core_rst_n) begin
    #0.01;
    if (cfg_req_ready !== 1'b0 || cfg_rsp_valid !== 1'b0 || m_axi_awvalid !== 1'b0 || m_axi_wvalid !== 1'b0 ||
        m_axi_arvalid !== 1'b0 || m_axi_rready !== 1'b0 || m_axi_bready !== 1'b0)
      tb_error($sformatf("port handshake open 10 ps after core_rst_n fell: %b%b %b%b%b%b%b", cfg_req_ready,
                         cfg_rsp_valid, m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_rready, m_axi_bready));
  end

  // UNKNOWN OUTPUTS
  // The unknowns run checks the ports here rather than in the bench, from the first edge after the
  // reset pin rises, because traffic can clear a register without reset before the bench samples.
  // Both edges of both word clocks are used, so the check needs no knowledge of the rate select.
  bit x_checks = 0;
  bit core_x_armed = 0;
  bit [1:0] phy_x_armed = 0;
  string core_x_reported = "";
  string phy_x_reported [2] = '{"", ""};

  initial begin
    string test;
    if ($value$plusargs("test=%s", test))
      x_checks = test == "unknowns";
  end

  function automatic string unknown_name(bit check, string name, logic [127:0] value);
    return (check && $isunknown(value)) ? {" ", name} : "";
  endfunction

  // A persisting X is reported once, and again whenever the set of unknown outputs changes
  function automatic string report_unknown(string clock, string names, string reported);
    if (names != "" && names != reported)
      tb_error({"unknown control output on ", clock, ":", names});
    return names;
  endfunction

  function automatic logic [127:0] strobe_mask(logic [15:0] strobes);
    logic [127:0] mask;
    for (int i = 0; i < 16; i++)
      mask[8 * i +: 8] = {8{strobes[i] === 1'b1}};
    return mask;
  endfunction

  always @(core_clk) begin
    if (x_checks && (core_x_armed || core_rst_n === 1'b1)) begin
      string names;
      bit aw;
      bit w;
      bit ar;
      bit rsp;

      core_x_armed = 1;
      aw = m_axi_awvalid === 1'b1;
      w = m_axi_wvalid === 1'b1;
      ar = m_axi_arvalid === 1'b1;
      rsp = cfg_rsp_valid === 1'b1;
      names = {unknown_name(1, "cfg_req_ready", cfg_req_ready), unknown_name(1, "cfg_rsp_valid", cfg_rsp_valid),
               unknown_name(rsp, "cfg_rsp_last", cfg_rsp_last), unknown_name(rsp, "cfg_rsp_data", cfg_rsp_data),
               unknown_name(1, "cfg_irq", cfg_irq),
               unknown_name(1, "m_axi_awvalid", m_axi_awvalid), unknown_name(aw, "m_axi_awid", m_axi_awid),
               unknown_name(aw, "m_axi_awaddr", m_axi_awaddr), unknown_name(aw, "m_axi_awlen", m_axi_awlen),
               unknown_name(aw, "m_axi_awsize", m_axi_awsize), unknown_name(aw, "m_axi_awburst", m_axi_awburst),
               unknown_name(aw, "m_axi_awcache", m_axi_awcache), unknown_name(aw, "m_axi_awprot", m_axi_awprot),
               unknown_name(1, "m_axi_wvalid", m_axi_wvalid), unknown_name(w, "m_axi_wstrb", m_axi_wstrb),
               unknown_name(w, "m_axi_wdata", m_axi_wdata & strobe_mask(m_axi_wstrb)),
               unknown_name(w, "m_axi_wlast", m_axi_wlast), unknown_name(1, "m_axi_bready", m_axi_bready),
               unknown_name(1, "m_axi_arvalid", m_axi_arvalid), unknown_name(ar, "m_axi_arid", m_axi_arid),
               unknown_name(ar, "m_axi_araddr", m_axi_araddr), unknown_name(ar, "m_axi_arlen", m_axi_arlen),
               unknown_name(ar, "m_axi_arsize", m_axi_arsize), unknown_name(ar, "m_axi_arburst", m_axi_arburst),
               unknown_name(ar, "m_axi_arcache", m_axi_arcache), unknown_name(ar, "m_axi_arprot", m_axi_arprot),
               unknown_name(1, "m_axi_rready", m_axi_rready)};
      core_x_reported = report_unknown("core clock", names, core_x_reported);
    end
  end

  always @(phy0_clk_full or phy0_clk_half) begin
    if (x_checks && (phy_x_armed[0] || phy0_rst_n === 1'b1)) begin
      string names;

      phy_x_armed[0] = 1;
      names = {unknown_name(1, "phy0_tx_sym0", phy0_tx_sym0), unknown_name(1, "phy0_tx_sym1", phy0_tx_sym1),
               unknown_name(1, "phy0_lane_dir", phy0_lane_dir), unknown_name(1, "phy0_rate_full", phy0_rate_full)};
      phy_x_reported[0] = report_unknown("phy0 word clock", names, phy_x_reported[0]);
    end
  end

  always @(phy1_clk_full or phy1_clk_half) begin
    if (x_checks && (phy_x_armed[1] || phy1_rst_n === 1'b1)) begin
      string names;

      phy_x_armed[1] = 1;
      names = {unknown_name(1, "phy1_tx_sym0", phy1_tx_sym0), unknown_name(1, "phy1_tx_sym1", phy1_tx_sym1),
               unknown_name(1, "phy1_lane_dir", phy1_lane_dir), unknown_name(1, "phy1_rate_full", phy1_rate_full)};
      phy_x_reported[1] = report_unknown("phy1 word clock", names, phy_x_reported[1]);
    end
  end

  // BENCH
  initial begin
    bench run;
    #0.05;
    run = new(tif, LANE_FIFO_DEPTH);
    run.main();
  end

endmodule
