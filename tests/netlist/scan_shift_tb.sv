`timescale 1ns/1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 200;          // clocks compared past the longest chain
  localparam realtime PERIOD = 10.0;    // scan_clk at 100 MHz
  localparam int ERRORS_SHOWN = 4;      // mismatch lines printed per chain

  // DUT PORTS
  logic             scan_clk = 0;
  logic             scan_en = 1;
  logic             test_mode = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Resets are held asserted. With test_mode set the synchronizers pass the
  // pins straight through, and every clock gate is open through scan_en.
  bergamot_sdhc dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b0),
    .cfg_req_valid  (1'b0),
    .cfg_req_ready  (),
    .cfg_req_data   (32'd0),
    .cfg_req_last   (1'b0),
    .cfg_rsp_valid  (),
    .cfg_rsp_ready  (1'b0),
    .cfg_rsp_data   (),
    .cfg_rsp_last   (),
    .cfg_irq        (),
    .m_axi_awid     (),
    .m_axi_awaddr   (),
    .m_axi_awlen    (),
    .m_axi_awsize   (),
    .m_axi_awburst  (),
    .m_axi_awcache  (),
    .m_axi_awprot   (),
    .m_axi_awvalid  (),
    .m_axi_awready  (1'b0),
    .m_axi_wdata    (),
    .m_axi_wstrb    (),
    .m_axi_wlast    (),
    .m_axi_wvalid   (),
    .m_axi_wready   (1'b0),
    .m_axi_bid      (4'd0),
    .m_axi_bresp    (2'd0),
    .m_axi_bvalid   (1'b0),
    .m_axi_bready   (),
    .m_axi_arid     (),
    .m_axi_araddr   (),
    .m_axi_arlen    (),
    .m_axi_arsize   (),
    .m_axi_arburst  (),
    .m_axi_arcache  (),
    .m_axi_arprot   (),
    .m_axi_arvalid  (),
    .m_axi_arready  (1'b0),
    .m_axi_rid      (4'd0),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (),
    .phy0_clk_full  (1'b0),
    .phy0_clk_half  (1'b0),
    .phy0_rst_n     (1'b0),
    .phy0_rx_sym0   (10'd0),
    .phy0_rx_sym1   (10'd0),
    .phy0_tx_sym0   (),
    .phy0_tx_sym1   (),
    .phy0_lane_dir  (),
    .phy0_rate_full (),
    .phy1_clk_full  (1'b0),
    .phy1_clk_half  (1'b0),
    .phy1_rst_n     (1'b0),
    .phy1_rx_sym0   (10'd0),
    .phy1_rx_sym1   (10'd0),
    .phy1_tx_sym0   (),
    .phy1_tx_sym1   (),
    .phy1_lane_dir  (),
    .phy1_rate_full (),
    .scan_clk       (scan_clk),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int   expected_length [CHAINS];
  bit   pattern [CHAINS][];
  logic observed [CHAINS][];
  int   failures = 0;

  function automatic void fail(string message);
    $error("%s", message);
    failures++;
  endfunction

  // CHAIN REPORT
  // Lines are "chain length first last", with # comments. Every chain must
  // appear exactly once.
  function automatic void read_chains(string path);
    int    file;
    string line;
    int    number;
    int    chain;
    int    length;
    string first;
    string last;
    bit    seen [CHAINS];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the chain report %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      number++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#")
        continue;
      // Written back, the fields must give the line again, so no stray text passes
      if ($sscanf(line, "%d %d %s %s", chain, length, first, last) != 4 || chain < 0 || chain >= CHAINS || length <= 0 ||
          $sformatf("%0d %0d %s %s", chain, length, first, last) != line)
        fail($sformatf("%s line %0d not understood: %s", path, number, line));
      else if (seen[chain])
        fail($sformatf("%s line %0d: chain %0d given twice", path, number, chain));
      else begin
        seen[chain] = 1;
        expected_length[chain] = length;
      end
    end
    $fclose(file);
    foreach (seen[chain])
      if (!seen[chain])
        fail($sformatf("%s has no line for chain %0d", path, chain));
  endfunction

  // PATTERN
  // One maximal-length 32-bit LFSR per chain, each from its own seed, so a
  // hop that lands in another chain shows as a mismatch too.
  function automatic void make_patterns(int clocks, int seed);
    logic [31:0] state;

    foreach (pattern[chain]) begin
      state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain + 1) * 32'h2545_F491;
      if (state == 0)
        state = 1;
      pattern[chain] = new[clocks];
      for (int index = 0; index < clocks; index++) begin
        pattern[chain][index] = state[0];
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
      end
    end
  endfunction

  // Bit n of the pattern enters at clock n + 1, so after k clocks a chain of
  // length d shows bit k - d, inverted when d is odd.
  function automatic bit arrives_after(int chain, int delay, bit inverted, int clocks);
    for (int k = delay; k <= clocks; k++)
      if (observed[chain][k] !== (pattern[chain][k - delay] ^ inverted))
        return 0;
    return 1;
  endfunction

  function automatic void check_chain(int chain, int clocks);
    int  length = expected_length[chain];
    bit  inverted = length % 2;
    int  mismatches = 0;
    int  unknowns = 0;
    int  first_known = 0;
    bit  found = 0;

    for (int k = length; k <= clocks; k++) begin
      if ($isunknown(observed[chain][k])) begin
        unknowns++;
        if (unknowns + mismatches <= ERRORS_SHOWN)
          fail($sformatf("chain %0d: scan_out[%0d] is %b after %0d clocks, past its length %0d",
                         chain, chain, observed[chain][k], k, length));
      end else if (observed[chain][k] !== (pattern[chain][k - length] ^ inverted)) begin
        mismatches++;
        if (unknowns + mismatches <= ERRORS_SHOWN)
          fail($sformatf("chain %0d: scan_out[%0d] is %b after %0d clocks, expected %b (pattern bit %0d, length %0d, %s)",
                         chain, chain, observed[chain][k], k, pattern[chain][k - length] ^ inverted, k - length, length,
                         inverted ? "inverted" : "not inverted"));
      end
    end

    if (unknowns + mismatches == 0) begin
      for (int k = length; k >= 1 && !$isunknown(observed[chain][k]); k--)
        first_known = k;
      $display("chain %0d: length %0d, %s, %0d bits compared, known from clock %0d on", chain, length,
               inverted ? "inverted" : "not inverted", clocks - length + 1, first_known);
      return;
    end

    // Where the pattern does arrive, for the message
    for (int delay = 1; delay <= clocks - 32 && !found; delay++)
      for (int polarity = 0; polarity < 2 && !found; polarity++)
        if (arrives_after(chain, delay, polarity, clocks)) begin
          found = 1;
          fail($sformatf("chain %0d: the pattern arrives after %0d clocks %s, expected %0d clocks %s",
                         chain, delay, polarity ? "inverted" : "not inverted", length,
                         inverted ? "inverted" : "not inverted"));
        end
    if (!found)
      fail($sformatf("chain %0d: %0d mismatches and %0d unknowns past its length %0d, and the pattern arrives at no length",
                     chain, mismatches, unknowns, length));
  endfunction

  // SHIFT
  initial begin
    string chains_path;
    int    scan_flops;
    int    seed;
    int    total;
    int    longest;
    int    clocks;

    scan_flops = -1;
    seed = 1;

    if (!$value$plusargs("chains=%s", chains_path))
      fail("no chain report given (+chains=FILE)");
    else
      read_chains(chains_path);
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("scan_flops=%d", scan_flops))
      fail("no scan flop count of the netlist given (+scan_flops=N)");

    foreach (expected_length[chain]) begin
      total += expected_length[chain];
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
    if (scan_flops >= 0 && scan_flops != total)
      fail($sformatf("the netlist has %0d scan flops, the chain report %0d", scan_flops, total));
    else if (scan_flops >= 0)
      $display("scan flops: %0d in the netlist, %0d in the chain report", scan_flops, total);

    if (failures == 0) begin
      clocks = longest + MARGIN;
      make_patterns(clocks, seed);
      foreach (observed[chain])
        observed[chain] = new[clocks + 1];

      // Inputs change and outputs are sampled while scan_clk is low
      #(PERIOD);
      for (int k = 1; k <= clocks; k++) begin
        foreach (scan_in[chain])
          scan_in[chain] = pattern[chain][k - 1];
        #(PERIOD / 4);
        scan_clk = 1;
        #(PERIOD / 2);
        scan_clk = 0;
        #(PERIOD / 4);
        foreach (observed[chain])
          observed[chain][k] = scan_out[chain];
      end
      $display("shifted %0d clocks into %0d chains", clocks, CHAINS);

      foreach (expected_length[chain])
        check_chain(chain, clocks);
    end

    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  end

endmodule
