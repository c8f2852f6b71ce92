// Clock mux, reset synchronizer and clock gate testbench on the kit cell models.
`timescale 1ns / 1ps
module tb_clock_reset;

  logic clk_full = 1'b0;
  logic clk_half = 1'b0;
  logic clk_scan = 1'b0;
  logic sel_full = 1'b1;
  logic test_mode = 1'b0;
  logic mux_out;
  logic full_on;
  logic link_clk;

  // Unrelated periods and phases, as at the PHY
  initial begin
    #0.7;
    forever #3.205 clk_full = ~clk_full;
  end

  initial begin
    #2.3;
    forever #6.41 clk_half = ~clk_half;
  end

  always #5.0 clk_scan = ~clk_scan;

  sdhc_clock_mux_gf u_mux (
    .clk_full (clk_full),
    .clk_half (clk_half),
    .sel_full (sel_full),
    .clk_out  (mux_out),
    .full_on  (full_on)
  );

  sdhc_clock_mux_test u_test_mux (
    .clk_func  (mux_out),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (link_clk)
  );

  int errors = 0;

  // PULSE WIDTHS
  // No high or low phase of the mux output may be shorter than the
  // full-rate half period.
  realtime last_edge = 0;
  int      pulses = 0;
  bit      measure = 1'b1;

  always @(link_clk) begin
    if (measure && $realtime > 40 && ($realtime - last_edge) < 3.2) begin
      $display("ERROR pulse of %0.3f ns at %0.3f ns", $realtime - last_edge, $realtime);
      errors++;
    end
    last_edge = $realtime;
    pulses++;
  end

  // RESET SYNCHRONIZER AND CLOCK GATE
  logic arst_n = 1'b0;
  logic rst_n;
  logic gate_en = 1'b0;
  logic gclk;
  int   gated_edges = 0;

  sdhc_reset_sync u_reset_sync (
    .clk       (clk_full),
    .arst_n    (arst_n),
    .test_mode (test_mode),
    .rst_n     (rst_n)
  );

  sdhc_clock_gate u_gate (
    .clk     (clk_full),
    .en      (gate_en),
    .test_en (1'b0),
    .gclk    (gclk)
  );

  always @(posedge gclk) gated_edges++;

  task automatic expect_full(input bit value);
    if (full_on !== value) begin
      $display("ERROR full_on is %b, expected %b", full_on, value);
      errors++;
    end
  endtask

  initial begin
    // Both enables settle from power-up without a reset
    #100;
    expect_full(1'b1);

    // Switch both ways at many points of both clocks
    for (int index = 0; index < 40; index++) begin
      #(37.3 + index * 1.37);
      sel_full = !sel_full;
      #80;
      expect_full(sel_full);
    end

    // Test mux passes the scan clock. test_mode is static in use, so its
    // own changes are not measured.
    measure = 1'b0;
    test_mode = 1'b1;
    #1;
    pulses = 0;
    #100;
    if (pulses != 20) begin
      $display("ERROR test mux gave %0d edges of the scan clock in 100 ns", pulses);
      errors++;
    end
    if (rst_n !== arst_n) begin
      $display("ERROR reset not bypassed in test mode");
      errors++;
    end
    test_mode = 1'b0;

    // Reset release takes two clock edges, assertion none
    @(negedge clk_full);
    arst_n = 1'b1;
    @(posedge clk_full);
    #0.1;
    if (rst_n !== 1'b0) begin
      $display("ERROR reset released after one edge");
      errors++;
    end
    @(posedge clk_full);
    #0.1;
    if (rst_n !== 1'b1) begin
      $display("ERROR reset not released after two edges");
      errors++;
    end
    #1.0;
    arst_n = 1'b0;
    #0.1;
    if (rst_n !== 1'b0) begin
      $display("ERROR reset not asserted at once");
      errors++;
    end

    // Clock gate
    @(negedge clk_full);
    gated_edges = 0;
    gate_en = 1'b1;
    repeat (5) @(posedge clk_full);
    @(negedge clk_full);
    gate_en = 1'b0;
    repeat (5) @(posedge clk_full);
    if (gated_edges != 5) begin
      $display("ERROR clock gate passed %0d edges, expected 5", gated_edges);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS tb_clock_reset");
    end else begin
      $display("FAIL tb_clock_reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
