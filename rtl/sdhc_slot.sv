// One card slot with its link clocking and reset, link layers, crossing FIFOs, ADMA engine and data buffer.
module sdhc_slot #(
  parameter int LANE_FIFO_DEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_west,         // core reset, link and buffer zone copy
  input  logic         rst_east,         // core reset, NoC zone copy
  input  logic         core_rst_n,
  input  logic         scan_clk,
  input  logic         scan_en,
  input  logic         test_mode,

  // PHY pins
  input  logic         phy_clk_full,
  input  logic         phy_clk_half,
  input  logic         phy_rst_n,
  input  logic [9:0]   phy_rx_sym0,
  input  logic [9:0]   phy_rx_sym1,
  output logic [9:0]   phy_tx_sym0,
  output logic [9:0]   phy_tx_sym1,
  output logic [1:0]   phy_lane_dir,
  output logic         phy_rate_full,

  // registers
  input  logic         ctrl_enable,
  input  logic         ctrl_rate_full,
  input  logic         ctrl_full_duplex,
  input  logic         start,
  input  logic [63:0]  desc_addr,
  input  logic         dcmd_valid,
  input  logic [5:0]   dcmd_index,
  input  logic [31:0]  dcmd_arg,
  input  logic         dcmd_resp,
  input  logic         abort_req,
  output logic         link_ready,
  output logic         rate_is_full,
  output logic         host_owns,
  output logic [3:0]   tx_window_gray,
  output logic         busy,
  output logic         aborting,
  output logic         cmd_open,
  output logic         evt_xfer_done,
  output logic         evt_cmd_done,
  output logic         evt_error,
  output logic         evt_aborted,
  output logic [7:0]   err_set,
  output logic [5:0]   resp_index,
  output logic [31:0]  resp_status,
  output logic [15:0]  blocks_done,

  // AXI master
  output logic         slot_rst,
  output logic         df_valid,
  input  logic         df_ready,
  output logic [63:0]  df_addr,
  output logic [3:0]   df_beats,
  input  logic         df_done,
  input  logic         df_error,
  output logic         dr_valid,
  input  logic         dr_ready,
  output logic [63:0]  dr_addr,
  output logic [8:0]   dr_beats,
  input  logic         dr_done,
  input  logic         dr_error,
  output logic         dw_valid,
  input  logic         dw_ready,
  output logic [63:0]  dw_addr,
  output logic [8:0]   dw_beats,
  input  logic         dw_done,
  input  logic         dw_error,
  input  logic         buf_push,
  input  logic [127:0] buf_wdata,
  input  logic         buf_pop,
  output logic [127:0] buf_rdata,
  output logic         buf_rvalid,

  // descriptor store
  output logic         desc_clear,
  input  logic [5:0]   desc_written,
  output logic         desc_rd_req,
  output logic [4:0]   desc_rd_index,
  input  logic         desc_rd_valid,
  input  logic [127:0] desc_rd_data
);

  // LINK CLOCK
  logic link_mux_clk;
  logic link_clk;
  logic link_gclk;
  logic full_on;

  sdhc_clock_mux_gf u_clk_mux (
    .clk_full (phy_clk_full),
    .clk_half (phy_clk_half),
    .sel_full (ctrl_rate_full),
    .clk_out  (link_mux_clk),
    .full_on  (full_on)
  );

  sdhc_clock_mux_test u_test_mux (
    .clk_func  (link_mux_clk),
    .clk_scan  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (link_clk)
  );

  // LINK RESET
  logic link_arst_n;
  logic link_rst_n_sync;
  logic link_rst;

  assign link_arst_n = phy_rst_n & core_rst_n;

  sdhc_reset_sync u_link_rst (
    .clk       (link_clk),
    .arst_n    (link_arst_n),
    .test_mode (test_mode),
    .rst_n     (link_rst_n_sync)
  );

  always_ff @(posedge link_clk) begin
    link_rst <= !link_rst_n_sync;
  end

  // LINK CLOCK GATE
  // The gate is also open during reset so that the gated registers see their synchronous reset.
  logic link_enable;
  logic link_clock_on;

  sdhc_sync u_sync_enable (
    .clk (link_clk),
    .rst (link_rst),
    .d   (ctrl_enable),
    .q   (link_enable)
  );

  assign link_clock_on = link_enable | link_rst;

  sdhc_clock_gate u_link_gate (
    .clk     (link_clk),
    .en      (link_clock_on),
    .test_en (scan_en),
    .gclk    (link_gclk)
  );

  // SLOT RESET IN THE CORE DOMAIN
  logic link_down;
  logic slot_rst_west;
  logic slot_rst_east;

  // The synchronizer takes the reset synchronizer's own output, which asserts
  // without a clock. The pipelined link_rst keeps its old value while the word
  // clocks are stopped, so a core reset would read a dead link as ready.
  sdhc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_link_down (
    .clk (clk),
    .rst (rst_west),
    .d   (!link_rst_n_sync),
    .q   (link_down)
  );

  assign link_ready = !link_down;
  assign slot_rst_west = rst_west | link_down;
  assign slot_rst_east = rst_east | link_down;
  assign slot_rst = slot_rst_east;

  // BUFFER CLOCK GATE
  logic buf_clock_on;
  logic buf_clk;

  always_ff @(posedge clk) begin
    buf_clock_on <= ctrl_enable | slot_rst_west;
  end

  sdhc_clock_gate u_buf_gate (
    .clk     (clk),
    .en      (buf_clock_on),
    .test_en (scan_en),
    .gclk    (buf_clk)
  );

  // CORE TO LINK CROSSINGS
  logic full_duplex_link;
  logic rate_full_link;
  logic rx_grant_req;
  logic rx_grant_req_link;
  logic link_abort_req;
  logic link_abort_req_link;

  sdhc_sync u_sync_full_duplex (
    .clk (link_gclk),
    .rst (link_rst),
    .d   (ctrl_full_duplex),
    .q   (full_duplex_link)
  );

  sdhc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_rate_full (
    .clk (link_gclk),
    .rst (link_rst),
    .d   (ctrl_rate_full),
    .q   (rate_full_link)
  );

  sdhc_sync u_sync_grant (
    .clk (link_gclk),
    .rst (link_rst),
    .d   (rx_grant_req),
    .q   (rx_grant_req_link)
  );

  sdhc_sync u_sync_abort_req (
    .clk (link_gclk),
    .rst (link_rst),
    .d   (link_abort_req),
    .q   (link_abort_req_link)
  );

  // LINK TO CORE CROSSINGS
  logic       abort_ack_link;
  logic       abort_ack;
  logic [3:0] tx_window_gray_link;
  logic       host_owns_link;
  logic [2:0] err_toggle_link;
  logic [2:0] err_toggle;

  sdhc_sync u_sync_abort_ack (
    .clk (clk),
    .rst (slot_rst_west),
    .d   (abort_ack_link),
    .q   (abort_ack)
  );

  sdhc_sync #(
    .WIDTH (4)
  ) u_sync_tx_window (
    .clk (clk),
    .rst (slot_rst_west),
    .d   (tx_window_gray_link),
    .q   (tx_window_gray)
  );

  sdhc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_host_owns (
    .clk (clk),
    .rst (slot_rst_west),
    .d   (host_owns_link),
    .q   (host_owns)
  );

  sdhc_sync #(
    .WIDTH (3)
  ) u_sync_err_toggle (
    .clk (clk),
    .rst (slot_rst_west),
    .d   (err_toggle_link),
    .q   (err_toggle)
  );

  sdhc_sync #(
    .RESET_VALUE (1'b1)
  ) u_sync_rate_is_full (
    .clk (clk),
    .rst (rst_west),
    .d   (full_on),
    .q   (rate_is_full)
  );

  // LANE FIFOS
  logic [1:0]       tx_wr_en;
  logic [1:0][10:0] tx_wr_data;
  logic [1:0]       tx_full;
  logic [1:0]       tx_wr_empty;
  logic [1:0]       tx_rd_en;
  logic [1:0][10:0] tx_rd_data;
  logic [1:0]       tx_empty;

  logic [1:0]       rx_wr_en;
  logic [1:0][10:0] rx_wr_data;
  logic [1:0]       rx_full;
  logic [1:0]       unused_rx_wr_empty;   // the link side needs no writer's empty flag
  logic [1:0]       rx_rd_en;
  logic [1:0][10:0] rx_rd_data;
  logic [1:0]       rx_empty;

  logic             cmd_wr_en;
  logic [18:0]      cmd_wr_data;
  logic             cmd_full;
  logic             cmd_wr_empty;
  logic             cmd_rd_en;
  logic [18:0]      cmd_rd_data;
  logic             cmd_empty;

  sdhc_lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH),
    .WIDTH (11)
  ) u_tx_fifo0 (
    .wr_clk   (clk),
    .wr_rst   (slot_rst_west),
    .wr_en    (tx_wr_en[0]),
    .wr_data  (tx_wr_data[0]),
    .wr_full  (tx_full[0]),
    .wr_empty (tx_wr_empty[0]),
    .rd_clk   (link_gclk),
    .rd_rst   (link_rst),
    .rd_en    (tx_rd_en[0]),
    .rd_data  (tx_rd_data[0]),
    .rd_empty (tx_empty[0])
  );

  sdhc_lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH),
    .WIDTH (11)
  ) u_tx_fifo1 (
    .wr_clk   (clk),
    .wr_rst   (slot_rst_west),
    .wr_en    (tx_wr_en[1]),
    .wr_data  (tx_wr_data[1]),
    .wr_full  (tx_full[1]),
    .wr_empty (tx_wr_empty[1]),
    .rd_clk   (link_gclk),
    .rd_rst   (link_rst),
    .rd_en    (tx_rd_en[1]),
    .rd_data  (tx_rd_data[1]),
    .rd_empty (tx_empty[1])
  );

  sdhc_lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH),
    .WIDTH (11)
  ) u_rx_fifo0 (
    .wr_clk   (link_gclk),
    .wr_rst   (link_rst),
    .wr_en    (rx_wr_en[0]),
    .wr_data  (rx_wr_data[0]),
    .wr_full  (rx_full[0]),
    .wr_empty (unused_rx_wr_empty[0]),
    .rd_clk   (clk),
    .rd_rst   (slot_rst_west),
    .rd_en    (rx_rd_en[0]),
    .rd_data  (rx_rd_data[0]),
    .rd_empty (rx_empty[0])
  );

  sdhc_lane_fifo #(
    .DEPTH (LANE_FIFO_DEPTH),
    .WIDTH (11)
  ) u_rx_fifo1 (
    .wr_clk   (link_gclk),
    .wr_rst   (link_rst),
    .wr_en    (rx_wr_en[1]),
    .wr_data  (rx_wr_data[1]),
    .wr_full  (rx_full[1]),
    .wr_empty (unused_rx_wr_empty[1]),
    .rd_clk   (clk),
    .rd_rst   (slot_rst_west),
    .rd_en    (rx_rd_en[1]),
    .rd_data  (rx_rd_data[1]),
    .rd_empty (rx_empty[1])
  );

  sdhc_lane_fifo #(
    .DEPTH (16),
    .WIDTH (19)
  ) u_cmd_fifo (
    .wr_clk   (clk),
    .wr_rst   (slot_rst_west),
    .wr_en    (cmd_wr_en),
    .wr_data  (cmd_wr_data),
    .wr_full  (cmd_full),
    .wr_empty (cmd_wr_empty),
    .rd_clk   (link_gclk),
    .rd_rst   (link_rst),
    .rd_en    (cmd_rd_en),
    .rd_data  (cmd_rd_data),
    .rd_empty (cmd_empty)
  );

  // LINK DOMAIN
  sdhc_link_phy u_link_phy (
    .clk                    (link_gclk),
    .rst                    (link_rst),
    .full_duplex            (full_duplex_link),
    .rx_grant_req           (rx_grant_req_link),
    .abort_req              (link_abort_req_link),
    .abort_ack              (abort_ack_link),
    .tx_window_gray         (tx_window_gray_link),
    .host_owns              (host_owns_link),
    .err_bad_symbol_toggle  (err_toggle_link[0]),
    .err_unexpected_toggle  (err_toggle_link[1]),
    .err_rx_overflow_toggle (err_toggle_link[2]),
    .rate_full_sync         (rate_full_link),
    .tx_rd_en               (tx_rd_en),
    .tx_rd_data0            (tx_rd_data[0]),
    .tx_rd_data1            (tx_rd_data[1]),
    .tx_empty               (tx_empty),
    .cmd_rd_en              (cmd_rd_en),
    .cmd_rd_data            (cmd_rd_data),
    .cmd_empty              (cmd_empty),
    .rx_wr_en               (rx_wr_en),
    .rx_wr_data0            (rx_wr_data[0]),
    .rx_wr_data1            (rx_wr_data[1]),
    .rx_full                (rx_full),
    .rx_sym0                (phy_rx_sym0),
    .rx_sym1                (phy_rx_sym1),
    .tx_sym0                (phy_tx_sym0),
    .tx_sym1                (phy_tx_sym1),
    .lane_dir               (phy_lane_dir),
    .rate_full              (phy_rate_full)
  );

  // PACKET LAYER
  logic         cmd_valid;
  logic         cmd_ready;
  logic [5:0]   cmd_index;
  logic [31:0]  cmd_arg;
  logic         cmd_resp;
  logic         cmd_data;
  logic         cmd_write;
  logic [15:0]  cmd_blocks;
  logic         rsp_valid;
  logic [5:0]   rsp_index;
  logic [31:0]  rsp_status;
  logic         xfer_done;
  logic [15:0]  xfer_blocks;
  logic         err_crc16;
  logic         err_crc7;
  logic         err_unexpected;
  logic         err_bad_symbol;
  logic         err_rx_overflow;
  logic         err_timeout;
  logic         adma_abort;
  logic         abort_done;

  logic         lnk_pop;
  logic         lnk_pop_gnt;
  logic [127:0] lnk_rdata;
  logic         lnk_rvalid;
  logic         lnk_push;
  logic         lnk_push_gnt;
  logic [127:0] lnk_wdata;
  logic [9:0]   buf_count;

  sdhc_link_core u_link_core (
    .clk                    (clk),
    .rst                    (slot_rst_west),
    .full_duplex            (ctrl_full_duplex),
    .cmd_valid              (cmd_valid),
    .cmd_ready              (cmd_ready),
    .cmd_index              (cmd_index),
    .cmd_arg                (cmd_arg),
    .cmd_resp               (cmd_resp),
    .cmd_data               (cmd_data),
    .cmd_write              (cmd_write),
    .cmd_blocks             (cmd_blocks),
    .rsp_valid              (rsp_valid),
    .rsp_index              (rsp_index),
    .rsp_status             (rsp_status),
    .xfer_done              (xfer_done),
    .xfer_blocks            (xfer_blocks),
    .err_crc16              (err_crc16),
    .err_crc7               (err_crc7),
    .err_unexpected         (err_unexpected),
    .err_bad_symbol         (err_bad_symbol),
    .err_rx_overflow        (err_rx_overflow),
    .err_timeout            (err_timeout),
    .abort                  (adma_abort),
    .abort_done             (abort_done),
    .buf_pop                (lnk_pop),
    .buf_pop_gnt            (lnk_pop_gnt),
    .buf_rdata              (lnk_rdata),
    .buf_rvalid             (lnk_rvalid),
    .buf_push               (lnk_push),
    .buf_push_gnt           (lnk_push_gnt),
    .buf_wdata              (lnk_wdata),
    .buf_count              (buf_count),
    .tx_wr_en               (tx_wr_en),
    .tx_wr_data0            (tx_wr_data[0]),
    .tx_wr_data1            (tx_wr_data[1]),
    .tx_full                (tx_full),
    .tx_wr_empty            (tx_wr_empty),
    .cmd_wr_en              (cmd_wr_en),
    .cmd_wr_data            (cmd_wr_data),
    .cmd_full               (cmd_full),
    .cmd_wr_empty           (cmd_wr_empty),
    .rx_rd_en               (rx_rd_en),
    .rx_rd_data0            (rx_rd_data[0]),
    .rx_rd_data1            (rx_rd_data[1]),
    .rx_empty               (rx_empty),
    .rx_grant_req           (rx_grant_req),
    .abort_req              (link_abort_req),
    .abort_ack              (abort_ack),
    .tx_window_gray         (tx_window_gray),
    .err_bad_symbol_toggle  (err_toggle[0]),
    .err_unexpected_toggle  (err_toggle[1]),
    .err_rx_overflow_toggle (err_toggle[2])
  );

  // AXI WRITE SLICE
  // Pushes cross the strip from the AXI master through this register beside the banks. A push that
  // meets a clear is dropped here, as the buffer itself would drop it.
  logic         buf_clear;
  logic         write_to_card;
  logic         slice_push;
  logic [127:0] slice_wdata;

  always_ff @(posedge clk) begin
    if (slot_rst_west) begin
      slice_push <= 1'b0;
    end else begin
      slice_push <= buf_push & !buf_clear;
    end
  end

  always_ff @(posedge clk) begin
    if (buf_push) begin
      slice_wdata <= buf_wdata;
    end
  end

  // DATA BUFFER

  sdhc_data_buf u_buf (
    .clk           (buf_clk),
    .rst           (slot_rst_west),
    .clear         (buf_clear),
    .write_to_card (write_to_card),
    .axi_push      (slice_push),
    .axi_wdata     (slice_wdata),
    .axi_pop       (buf_pop),
    .axi_rdata     (buf_rdata),
    .axi_rvalid    (buf_rvalid),
    .lnk_pop       (lnk_pop),
    .lnk_pop_gnt   (lnk_pop_gnt),
    .lnk_rdata     (lnk_rdata),
    .lnk_rvalid    (lnk_rvalid),
    .lnk_push      (lnk_push),
    .lnk_push_gnt  (lnk_push_gnt),
    .lnk_wdata     (lnk_wdata),
    .count         (buf_count)
  );

  // ADMA ENGINE
  sdhc_adma u_adma (
    .clk             (clk),
    .rst             (slot_rst_east),
    .start           (start),
    .desc_addr       (desc_addr),
    .dcmd_valid      (dcmd_valid),
    .dcmd_index      (dcmd_index),
    .dcmd_arg        (dcmd_arg),
    .dcmd_resp       (dcmd_resp),
    .abort_req       (abort_req),
    .busy            (busy),
    .aborting        (aborting),
    .cmd_open        (cmd_open),
    .evt_xfer_done   (evt_xfer_done),
    .evt_cmd_done    (evt_cmd_done),
    .evt_error       (evt_error),
    .evt_aborted     (evt_aborted),
    .err_set         (err_set),
    .resp_index      (resp_index),
    .resp_status     (resp_status),
    .blocks_done     (blocks_done),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_index       (cmd_index),
    .cmd_arg         (cmd_arg),
    .cmd_resp        (cmd_resp),
    .cmd_data        (cmd_data),
    .cmd_write       (cmd_write),
    .cmd_blocks      (cmd_blocks),
    .rsp_valid       (rsp_valid),
    .rsp_index       (rsp_index),
    .rsp_status      (rsp_status),
    .xfer_done       (xfer_done),
    .xfer_blocks     (xfer_blocks),
    .err_crc16       (err_crc16),
    .err_crc7        (err_crc7),
    .err_unexpected  (err_unexpected),
    .err_bad_symbol  (err_bad_symbol),
    .err_rx_overflow (err_rx_overflow),
    .err_timeout     (err_timeout),
    .abort           (adma_abort),
    .abort_done      (abort_done),
    .df_valid        (df_valid),
    .df_ready        (df_ready),
    .df_addr         (df_addr),
    .df_beats        (df_beats),
    .df_done         (df_done),
    .df_error        (df_error),
    .desc_clear      (desc_clear),
    .desc_written    (desc_written),
    .desc_rd_req     (desc_rd_req),
    .desc_rd_index   (desc_rd_index),
    .desc_rd_valid   (desc_rd_valid),
    .desc_rd_data    (desc_rd_data),
    .dr_valid        (dr_valid),
    .dr_ready        (dr_ready),
    .dr_addr         (dr_addr),
    .dr_beats        (dr_beats),
    .dr_done         (dr_done),
    .dr_error        (dr_error),
    .dw_valid        (dw_valid),
    .dw_ready        (dw_ready),
    .dw_addr         (dw_addr),
    .dw_beats        (dw_beats),
    .dw_done         (dw_done),
    .dw_error        (dw_error),
    .buf_clear       (buf_clear),
    .write_to_card   (write_to_card),
    .buf_count       (buf_count)
  );

endmodule
