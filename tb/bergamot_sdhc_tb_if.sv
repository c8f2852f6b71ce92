`timescale 1ns/1ps

// Inputs reach the design 10 ps after each falling core clock edge and outputs are
// copied in 40 ps after it, rather than connected. The two-state simulator neither
// settles waits on interface members that follow combinational logic nor re-runs
// module logic after a write through a virtual interface.
interface bergamot_sdhc_tb_if;
  logic        core_clk = 0;
  logic        core_rst_n = 0;
  logic        phy0_rst_n = 0;
  logic        phy1_rst_n = 0;
  logic        cfg_req_valid = 0;
  logic [31:0] cfg_req_data = 0;
  logic        cfg_req_last = 0;
  logic        cfg_rsp_ready = 0;
  logic        phy1_clocks_stopped = 0;  // both PHY 1 word clocks held low

  // SAMPLED OUTPUTS
  logic        cfg_req_ready;
  logic        cfg_rsp_valid;
  logic [31:0] cfg_rsp_data;
  logic        cfg_rsp_last;
  logic [1:0]  cfg_irq;
  logic        m_axi_awvalid;
  logic        m_axi_wvalid;
  logic        m_axi_bready;
  logic        m_axi_arvalid;
  logic        m_axi_rready;
  logic [9:0]  phy0_tx_sym0;
  logic [9:0]  phy0_tx_sym1;
  logic [1:0]  phy0_lane_dir;
  logic        phy0_rate_full;
  logic [9:0]  phy1_tx_sym0;
  logic [9:0]  phy1_tx_sym1;
  logic [1:0]  phy1_lane_dir;
  logic        phy1_rate_full;
endinterface
