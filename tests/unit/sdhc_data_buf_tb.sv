`timescale 1ns / 1ps
module sdhc_data_buf_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         clear = 1'b0;
  logic         write_to_card = 1'b1;
  logic         axi_push = 1'b0;
  logic [127:0] axi_wdata = '0;
  logic         axi_pop = 1'b0;
  logic [127:0] axi_rdata;
  logic         axi_rvalid;
  logic         lnk_pop = 1'b0;
  logic         lnk_pop_gnt;
  logic [127:0] lnk_rdata;
  logic         lnk_rvalid;
  logic         lnk_push = 1'b0;
  logic         lnk_push_gnt;
  logic [127:0] lnk_wdata = '0;
  logic [9:0]   count;

  sdhc_data_buf dut (.*);

  always #0.469 clk = !clk;

  int errors = 0;
  int checks = 0;

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen 0x%032h, expected 0x%032h", what, seen, expected);
    end
  endtask

  function automatic logic [127:0] pattern(input int seed, input int index);
    return {32'(seed), 32'(index * 7 + 3), ~32'(index), 32'(index) ^ 32'hA5A5_0000};
  endfunction

  // LINK SIDE MODEL
  // Requests are held until granted, and the wait is measured in clocks per request.
  // The model drives after the stimulus of the same falling edge.
  bit          link_run = 1'b0;
  int          link_done = 0;
  int          link_target = 0;
  int          link_wait = 0;
  int          link_wait_max = 0;
  int          link_returned = 0;
  int          link_seed = 0;
  int          axi_returned = 0;
  int          axi_seed = 0;

  always @(negedge clk) begin
    #0.1;
    if (link_run) begin
      if (link_done >= link_target) begin
        lnk_pop = 1'b0;
        lnk_push = 1'b0;
      end else if (write_to_card) begin
        lnk_pop = count != 0;
        lnk_push = 1'b0;
      end else begin
        lnk_push = count < 512;
        lnk_wdata = pattern(link_seed, link_done);
        lnk_pop = 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if ((lnk_pop && lnk_pop_gnt) || (lnk_push && lnk_push_gnt)) begin
      link_done <= link_done + 1;
      link_wait <= 0;
      if (link_wait > link_wait_max) link_wait_max <= link_wait;
    end else if (lnk_pop || lnk_push) begin
      link_wait <= link_wait + 1;
    end
  end

  always @(posedge clk) begin
    if (lnk_rvalid && !rst) begin
      check($sformatf("link read %0d", link_returned), lnk_rdata, pattern(link_seed, link_returned));
      link_returned <= link_returned + 1;
    end
    if (axi_rvalid && !rst) begin
      check($sformatf("axi read %0d", axi_returned), axi_rdata, pattern(axi_seed, axi_returned));
      axi_returned <= axi_returned + 1;
    end
  end

  // AXI pops are logged to check the fixed read latency. The outputs start
  // random, so the check waits for reset to act.
  logic [3:0] pop_history = '0;

  always @(posedge clk) begin
    pop_history <= {pop_history[2:0], axi_pop && !write_to_card};
    if (!rst && axi_rvalid !== pop_history[1]) begin
      errors++;
      $display("FAIL axi read latency at %0t", $time);
    end
  end

  int axi_cycles;
  int axi_done;

  initial begin
    repeat (4) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);

    // WRITE TO CARD: AXI PUSHES EVERY CLOCK, LINK POPS CONCURRENTLY
    for (int pass = 0; pass < 3; pass++) begin
      write_to_card = 1'b1;
      link_seed = 100 + pass;
      link_done = 0;
      link_returned = 0;
      link_target = 512;
      link_wait_max = 0;
      link_run = pass != 2;
      axi_cycles = 0;
      for (int i = 0; i < 512; i++) begin
        axi_push = 1'b1;
        axi_wdata = pattern(link_seed, i);
        @(negedge clk);
        axi_cycles++;
        if (pass == 2 && i == 1) begin
          link_run = 1'b1;
        end
        if (pass == 0 && i == 40) begin
          axi_push = 1'b0;
          @(negedge clk);
        end
      end
      axi_push = 1'b0;
      check("axi pushes one word per clock", 128'(axi_cycles), 128'd512);
      while (link_returned < 512) @(negedge clk);
      link_run = 1'b0;
      lnk_pop = 1'b0;
      lnk_push = 1'b0;
      check("link wait at most one clock", 128'(link_wait_max <= 1), 128'd1);
      check("count after drain", 128'(count), 128'd0);
      $display("write pass %0d: link wait max %0d", pass, link_wait_max);
    end

    // READ FROM CARD: LINK PUSHES, AXI POPS EVERY CLOCK ONCE DATA IS THERE
    for (int pass = 0; pass < 2; pass++) begin
      write_to_card = 1'b0;
      link_seed = 200 + pass;
      axi_seed = link_seed;
      link_done = 0;
      link_target = 512;
      link_wait_max = 0;
      axi_returned = 0;
      link_run = 1'b1;
      while (count < 4) @(negedge clk);
      axi_done = 0;
      axi_cycles = 0;
      while (axi_done < 512) begin
        axi_pop = count != 0;
        if (axi_pop) axi_done++;
        axi_cycles++;
        @(negedge clk);
      end
      axi_pop = 1'b0;
      while (axi_returned < 512) @(negedge clk);
      link_run = 1'b0;
      lnk_pop = 1'b0;
      lnk_push = 1'b0;
      check("link wait at most one clock, read", 128'(link_wait_max <= 1), 128'd1);
      check("axi pops one word per clock", 128'(axi_cycles <= 516), 128'd1);
      $display("read pass %0d: link wait max %0d, axi cycles %0d", pass, link_wait_max, axi_cycles);
    end

    // FULL BUFFER
    write_to_card = 1'b1;
    for (int i = 0; i < 512; i++) begin
      axi_push = 1'b1;
      axi_wdata = pattern(300, i);
      @(negedge clk);
    end
    axi_push = 1'b0;
    @(negedge clk);
    check("count when full", 128'(count), 128'd512);

    // REWRITE ONE WORD
    // The second pattern is the complement of the first, so an OR-ing store reads back all ones.
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    check("count after clear", 128'(count), 128'd0);
    axi_push = 1'b1;
    axi_wdata = {4{32'h5A5A_A5A5}};
    @(negedge clk);
    axi_push = 1'b0;
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    axi_push = 1'b1;
    axi_wdata = {4{32'hA5A5_5A5A}};
    @(negedge clk);
    axi_push = 1'b0;
    lnk_pop = 1'b1;
    @(negedge clk);
    lnk_pop = 1'b0;
    @(negedge clk);
    check("rewritten word", lnk_rdata, {4{32'hA5A5_5A5A}});
    check("rewritten word valid", 128'(lnk_rvalid), 128'd1);

    if (errors == 0) begin
      $display("PASS sdhc_data_buf_tb: %0d checks", checks);
    end else begin
      $display("FAIL sdhc_data_buf_tb: %0d errors in %0d checks", errors, checks);
      $error("sdhc_data_buf_tb failed");
    end
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL sdhc_data_buf_tb: timeout");
    $fatal(1, "timeout");
  end

endmodule
