// Dual-slot SD host controller with a configuration port, an AXI4 master and two serial links.
module bergamot_sdhc #(
  parameter int LANE_FIFO_DEPTH = 16
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // configuration port
  input  logic         cfg_req_valid,
  output logic         cfg_req_ready,
  input  logic [31:0]  cfg_req_data,
  input  logic         cfg_req_last,
  output logic         cfg_rsp_valid,
  input  logic         cfg_rsp_ready,
  output logic [31:0]  cfg_rsp_data,
  output logic         cfg_rsp_last,
  output logic [1:0]   cfg_irq,

  // AXI4 master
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
  input  logic [1:0]   m_axi_bresp,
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
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // PHY 0
  input  logic         phy0_clk_full,
  input  logic         phy0_clk_half,
  input  logic         phy0_rst_n,
  input  logic [9:0]   phy0_rx_sym0,
  input  logic [9:0]   phy0_rx_sym1,
  output logic [9:0]   phy0_tx_sym0,
  output logic [9:0]   phy0_tx_sym1,
  output logic [1:0]   phy0_lane_dir,
  output logic         phy0_rate_full,

  // PHY 1
  input  logic         phy1_clk_full,
  input  logic         phy1_clk_half,
  input  logic         phy1_rst_n,
  input  logic [9:0]   phy1_rx_sym0,
  input  logic [9:0]   phy1_rx_sym1,
  output logic [9:0]   phy1_tx_sym0,
  output logic [9:0]   phy1_tx_sym1,
  output logic [1:0]   phy1_lane_dir,
  output logic         phy1_rate_full,

  // test
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CORE CLOCK
  logic clk;

  sdhc_clock_mux_test u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk)
  );

  // CORE RESET
  // Each region has its own copy of equal depth, and both ends leave reset in the same cycle.
  logic       core_rst_n_sync;
  logic [1:0] rst_west_pipe;
  logic [1:0] rst_east_pipe;
  logic       rst_west;
  logic       rst_east;

  sdhc_reset_sync u_core_rst (
    .clk       (clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n_sync)
  );

  always_ff @(posedge clk) begin
    rst_west_pipe <= {rst_west_pipe[0], !core_rst_n_sync};
    rst_east_pipe <= {rst_east_pipe[0], !core_rst_n_sync};
  end

  assign rst_west = rst_west_pipe[1];
  assign rst_east = rst_east_pipe[1];

  // REGISTERS
  logic              req_ready;
  logic              rsp_valid;

  logic [1:0]        ctrl_enable;
  logic [1:0]        ctrl_rate_full;
  logic [1:0]        ctrl_full_duplex;
  logic [1:0]        start;
  logic [1:0][63:0]  desc_addr;
  logic [1:0]        dcmd_valid;
  logic [1:0][5:0]   dcmd_index;
  logic [1:0][31:0]  dcmd_arg;
  logic [1:0]        dcmd_resp;
  logic [1:0]        abort_req;

  logic [1:0]        link_ready;
  logic [1:0]        rate_is_full;
  logic [1:0]        host_owns;
  logic [1:0][3:0]   tx_window_gray;
  logic [1:0]        busy;
  logic [1:0]        aborting;
  logic [1:0]        cmd_open;
  logic [1:0]        evt_xfer_done;
  logic [1:0]        evt_cmd_done;
  logic [1:0]        evt_error;
  logic [1:0]        evt_aborted;
  logic [1:0][7:0]   err_set;
  logic [1:0][5:0]   resp_index;
  logic [1:0][31:0]  resp_status;
  logic [1:0][15:0]  blocks_done;

  sdhc_regs #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_regs (
    .clk              (clk),
    .rst              (rst_east),
    .cfg_req_valid    (cfg_req_valid),
    .cfg_req_ready    (req_ready),
    .cfg_req_data     (cfg_req_data),
    .cfg_req_last     (cfg_req_last),
    .cfg_rsp_valid    (rsp_valid),
    .cfg_rsp_ready    (cfg_rsp_ready),
    .cfg_rsp_data     (cfg_rsp_data),
    .cfg_rsp_last     (cfg_rsp_last),
    .cfg_irq          (cfg_irq),
    .link_ready       (link_ready),
    .rate_is_full     (rate_is_full),
    .host_owns        (host_owns),
    .tx_window_gray   (tx_window_gray),
    .busy             (busy),
    .aborting         (aborting),
    .cmd_open         (cmd_open),
    .evt_xfer_done    (evt_xfer_done),
    .evt_cmd_done     (evt_cmd_done),
    .evt_error        (evt_error),
    .evt_aborted      (evt_aborted),
    .err_set          (err_set),
    .resp_index       (resp_index),
    .resp_status      (resp_status),
    .blocks_done      (blocks_done),
    .ctrl_enable      (ctrl_enable),
    .ctrl_rate_full   (ctrl_rate_full),
    .ctrl_full_duplex (ctrl_full_duplex),
    .start            (start),
    .desc_addr        (desc_addr),
    .dcmd_valid       (dcmd_valid),
    .dcmd_index       (dcmd_index),
    .dcmd_arg         (dcmd_arg),
    .dcmd_resp        (dcmd_resp),
    .abort_req        (abort_req)
  );

  // DESCRIPTOR STORE
  logic              fill_valid;
  logic              fill_slot;
  logic [127:0]      fill_data;
  logic              fill_ready;
  logic [3:0]        staging_free;
  logic [1:0]        desc_clear;
  logic [1:0][5:0]   desc_written;
  logic [1:0]        desc_rd_req;
  logic [1:0][4:0]   desc_rd_index;
  logic [1:0]        desc_rd_valid;
  logic [127:0]      desc_rd_data;

  sdhc_desc_buf u_desc_buf (
    .clk          (clk),
    .rst          (rst_east),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_data    (fill_data),
    .fill_ready   (fill_ready),
    .slot_clear   (desc_clear),
    .written0     (desc_written[0]),
    .written1     (desc_written[1]),
    .rd_req       (desc_rd_req),
    .rd_index0    (desc_rd_index[0]),
    .rd_index1    (desc_rd_index[1]),
    .rd_valid     (desc_rd_valid),
    .rd_desc      (desc_rd_data),
    .staging_free (staging_free)
  );

  // AXI MASTER
  logic [1:0]        slot_rst;
  logic [1:0]        df_valid;
  logic [1:0]        df_ready;
  logic [1:0][63:0]  df_addr;
  logic [1:0][3:0]   df_beats;
  logic [1:0]        df_done;
  logic [1:0]        df_error;
  logic [1:0]        dr_valid;
  logic [1:0]        dr_ready;
  logic [1:0][63:0]  dr_addr;
  logic [1:0][8:0]   dr_beats;
  logic [1:0]        dr_done;
  logic [1:0]        dr_error;
  logic [1:0]        dw_valid;
  logic [1:0]        dw_ready;
  logic [1:0][63:0]  dw_addr;
  logic [1:0][8:0]   dw_beats;
  logic [1:0]        dw_done;
  logic [1:0]        dw_error;
  logic [1:0]        buf_push;
  logic [127:0]      buf_wdata;
  logic [1:0]        buf_pop;
  logic [1:0][127:0] buf_rdata;
  logic [1:0]        buf_rvalid;

  logic              awvalid;
  logic              wvalid;
  logic              bready;
  logic              arvalid;
  logic              rready;

  sdhc_axi_master u_axi (
    .clk           (clk),
    .rst           (rst_east),
    .slot_rst      (slot_rst),
    .df_valid      (df_valid),
    .df_ready      (df_ready),
    .df_addr0      (df_addr[0]),
    .df_addr1      (df_addr[1]),
    .df_beats0     (df_beats[0]),
    .df_beats1     (df_beats[1]),
    .df_done       (df_done),
    .df_error      (df_error),
    .dr_valid      (dr_valid),
    .dr_ready      (dr_ready),
    .dr_addr0      (dr_addr[0]),
    .dr_addr1      (dr_addr[1]),
    .dr_beats0     (dr_beats[0]),
    .dr_beats1     (dr_beats[1]),
    .dr_done       (dr_done),
    .dr_error      (dr_error),
    .dw_valid      (dw_valid),
    .dw_ready      (dw_ready),
    .dw_addr0      (dw_addr[0]),
    .dw_addr1      (dw_addr[1]),
    .dw_beats0     (dw_beats[0]),
    .dw_beats1     (dw_beats[1]),
    .dw_done       (dw_done),
    .dw_error      (dw_error),
    .buf_push      (buf_push),
    .buf_wdata     (buf_wdata),
    .buf_pop       (buf_pop),
    .buf_rdata0    (buf_rdata[0]),
    .buf_rdata1    (buf_rdata[1]),
    .buf_rvalid    (buf_rvalid),
    .fill_valid    (fill_valid),
    .fill_slot     (fill_slot),
    .fill_data     (fill_data),
    .fill_ready    (fill_ready),
    .staging_free  (staging_free),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_awcache (m_axi_awcache),
    .m_axi_awprot  (m_axi_awprot),
    .m_axi_awvalid (awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_wvalid  (wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (bready),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arcache (m_axi_arcache),
    .m_axi_arprot  (m_axi_arprot),
    .m_axi_arvalid (arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (rready)
  );

  // PORT HANDSHAKES
  // The reset pin closes every handshake at once, before the synchronized reset reaches the logic.
  assign cfg_req_ready = req_ready & core_rst_n;
  assign cfg_rsp_valid = rsp_valid & core_rst_n;
  assign m_axi_awvalid = awvalid & core_rst_n;
  assign m_axi_wvalid = wvalid & core_rst_n;
  assign m_axi_bready = bready & core_rst_n;
  assign m_axi_arvalid = arvalid & core_rst_n;
  assign m_axi_rready = rready & core_rst_n;

  // SLOTS
  sdhc_slot #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_slot0 (
    .clk              (clk),
    .rst_west         (rst_west),
    .rst_east         (rst_east),
    .core_rst_n       (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .phy_clk_full     (phy0_clk_full),
    .phy_clk_half     (phy0_clk_half),
    .phy_rst_n        (phy0_rst_n),
    .phy_rx_sym0      (phy0_rx_sym0),
    .phy_rx_sym1      (phy0_rx_sym1),
    .phy_tx_sym0      (phy0_tx_sym0),
    .phy_tx_sym1      (phy0_tx_sym1),
    .phy_lane_dir     (phy0_lane_dir),
    .phy_rate_full    (phy0_rate_full),
    .ctrl_enable      (ctrl_enable[0]),
    .ctrl_rate_full   (ctrl_rate_full[0]),
    .ctrl_full_duplex (ctrl_full_duplex[0]),
    .start            (start[0]),
    .desc_addr        (desc_addr[0]),
    .dcmd_valid       (dcmd_valid[0]),
    .dcmd_index       (dcmd_index[0]),
    .dcmd_arg         (dcmd_arg[0]),
    .dcmd_resp        (dcmd_resp[0]),
    .abort_req        (abort_req[0]),
    .link_ready       (link_ready[0]),
    .rate_is_full     (rate_is_full[0]),
    .host_owns        (host_owns[0]),
    .tx_window_gray   (tx_window_gray[0]),
    .busy             (busy[0]),
    .aborting         (aborting[0]),
    .cmd_open         (cmd_open[0]),
    .evt_xfer_done    (evt_xfer_done[0]),
    .evt_cmd_done     (evt_cmd_done[0]),
    .evt_error        (evt_error[0]),
    .evt_aborted      (evt_aborted[0]),
    .err_set          (err_set[0]),
    .resp_index       (resp_index[0]),
    .resp_status      (resp_status[0]),
    .blocks_done      (blocks_done[0]),
    .slot_rst         (slot_rst[0]),
    .df_valid         (df_valid[0]),
    .df_ready         (df_ready[0]),
    .df_addr          (df_addr[0]),
    .df_beats         (df_beats[0]),
    .df_done          (df_done[0]),
    .df_error         (df_error[0]),
    .dr_valid         (dr_valid[0]),
    .dr_ready         (dr_ready[0]),
    .dr_addr          (dr_addr[0]),
    .dr_beats         (dr_beats[0]),
    .dr_done          (dr_done[0]),
    .dr_error         (dr_error[0]),
    .dw_valid         (dw_valid[0]),
    .dw_ready         (dw_ready[0]),
    .dw_addr          (dw_addr[0]),
    .dw_beats         (dw_beats[0]),
    .dw_done          (dw_done[0]),
    .dw_error         (dw_error[0]),
    .buf_push         (buf_push[0]),
    .buf_wdata        (buf_wdata),
    .buf_pop          (buf_pop[0]),
    .buf_rdata        (buf_rdata[0]),
    .buf_rvalid       (buf_rvalid[0]),
    .desc_clear       (desc_clear[0]),
    .desc_written     (desc_written[0]),
    .desc_rd_req      (desc_rd_req[0]),
    .desc_rd_index    (desc_rd_index[0]),
    .desc_rd_valid    (desc_rd_valid[0]),
    .desc_rd_data     (desc_rd_data)
  );

  sdhc_slot #(
    .LANE_FIFO_DEPTH (LANE_FIFO_DEPTH)
  ) u_slot1 (
    .clk              (clk),
    .rst_west         (rst_west),
    .rst_east         (rst_east),
    .core_rst_n       (core_rst_n),
    .scan_clk         (scan_clk),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .phy_clk_full     (phy1_clk_full),
    .phy_clk_half     (phy1_clk_half),
    .phy_rst_n        (phy1_rst_n),
    .phy_rx_sym0      (phy1_rx_sym0),
    .phy_rx_sym1      (phy1_rx_sym1),
    .phy_tx_sym0      (phy1_tx_sym0),
    .phy_tx_sym1      (phy1_tx_sym1),
    .phy_lane_dir     (phy1_lane_dir),
    .phy_rate_full    (phy1_rate_full),
    .ctrl_enable      (ctrl_enable[1]),
    .ctrl_rate_full   (ctrl_rate_full[1]),
    .ctrl_full_duplex (ctrl_full_duplex[1]),
    .start            (start[1]),
    .desc_addr        (desc_addr[1]),
    .dcmd_valid       (dcmd_valid[1]),
    .dcmd_index       (dcmd_index[1]),
    .dcmd_arg         (dcmd_arg[1]),
    .dcmd_resp        (dcmd_resp[1]),
    .abort_req        (abort_req[1]),
    .link_ready       (link_ready[1]),
    .rate_is_full     (rate_is_full[1]),
    .host_owns        (host_owns[1]),
    .tx_window_gray   (tx_window_gray[1]),
    .busy             (busy[1]),
    .aborting         (aborting[1]),
    .cmd_open         (cmd_open[1]),
    .evt_xfer_done    (evt_xfer_done[1]),
    .evt_cmd_done     (evt_cmd_done[1]),
    .evt_error        (evt_error[1]),
    .evt_aborted      (evt_aborted[1]),
    .err_set          (err_set[1]),
    .resp_index       (resp_index[1]),
    .resp_status      (resp_status[1]),
    .blocks_done      (blocks_done[1]),
    .slot_rst         (slot_rst[1]),
    .df_valid         (df_valid[1]),
    .df_ready         (df_ready[1]),
    .df_addr          (df_addr[1]),
    .df_beats         (df_beats[1]),
    .df_done          (df_done[1]),
    .df_error         (df_error[1]),
    .dr_valid         (dr_valid[1]),
    .dr_ready         (dr_ready[1]),
    .dr_addr          (dr_addr[1]),
    .dr_beats         (dr_beats[1]),
    .dr_done          (dr_done[1]),
    .dr_error         (dr_error[1]),
    .dw_valid         (dw_valid[1]),
    .dw_ready         (dw_ready[1]),
    .dw_addr          (dw_addr[1]),
    .dw_beats         (dw_beats[1]),
    .dw_done          (dw_done[1]),
    .dw_error         (dw_error[1]),
    .buf_push         (buf_push[1]),
    .buf_wdata        (buf_wdata),
    .buf_pop          (buf_pop[1]),
    .buf_rdata        (buf_rdata[1]),
    .buf_rvalid       (buf_rvalid[1]),
    .desc_clear       (desc_clear[1]),
    .desc_written     (desc_written[1]),
    .desc_rd_req      (desc_rd_req[1]),
    .desc_rd_index    (desc_rd_index[1]),
    .desc_rd_valid    (desc_rd_valid[1]),
    .desc_rd_data     (desc_rd_data)
  );

  // SCAN
  // Chains are stitched after synthesis, which connects these ports.
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = '0;

endmodule
