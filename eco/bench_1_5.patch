--- a/tb/bergamot_sdhc_axi_mem.sv
+++ b/tb/bergamot_sdhc_axi_mem.sv
@@ -118,6 +118,7 @@
 
   // RESET
   function automatic void clear_channels();
+    mem.write_responses_owed = 0;
     reads = {};
     writes = {};
     write_data = {};
@@ -195,8 +196,11 @@
       mem.write_beats++;
     end
 
-    if (m_axi_bvalid && sampled_bready)
+    if (m_axi_bvalid && sampled_bready) begin
       void'(write_responses.pop_front());
+      mem.write_responses_owed--;
+      mem.write_responses_taken++;
+    end
 
     // Write beats in address order
     while (writes.size() != 0 && write_data.size() != 0) begin
@@ -220,6 +224,8 @@
         response.response = writes[0].response;
         response.due = mem.cycle + mem.rng.range(0, mem.b_delay_max);
         write_responses.push_back(response);
+        mem.write_bursts_done++;
+        mem.write_responses_owed++;
         if (response.response != RSP_OKAY)
           mem.write_errors_sent++;
         void'(writes.pop_front());
@@ -320,6 +326,11 @@
       mem.rready_gaps++;
   endfunction
 
+  // A core reset made while core_clk is stopped clears the channels too
+  always @(negedge core_rst_n)
+    if (mem != null && mem.cycle >= mem.keep_until)
+      clear_channels();
+
   // A core reset clears the channels, except up to keep_until, where the memory stands for a router port
   // that goes on offering through the reset and drops its bursts only then.
   always @(negedge core_clk) begin
--- a/tb/bergamot_sdhc_tb.sv
+++ b/tb/bergamot_sdhc_tb.sv
@@ -139,8 +139,19 @@
     real period = 0.938;
     if ($value$plusargs("period_ns=%f", period))
       core_half_period = period / 2.0;
+    // The bench can stop core_clk low, by skipping its rising edges
     #0.2;
-    forever #(core_half_period) tif.core_clk = ~tif.core_clk;
+    forever begin
+      #(core_half_period);
+      if (tif.core_clk || !tif.core_clk_stopped) begin
+        tif.core_clk = ~tif.core_clk;
+        if (tif.core_clk) begin
+          tif.core_rises++;
+          tif.core_rise = $realtime;
+        end
+      end else
+        drive_resets();
+    end
   end
 
   initial begin
@@ -228,11 +239,21 @@
     end
 
   // INPUTS AND OUTPUT SAMPLING
-  always @(negedge core_clk) begin
-    #0.01;
+  // While core_clk is held low the reset pins follow the bench on every half period instead, as no falling
+  // edge copies them.
+  function automatic void drive_resets();
+    if (tif.core_rst_n && !core_rst_n_drive) begin
+      tif.core_release_rises = tif.core_rises;
+      tif.core_release = $realtime;
+    end
     core_rst_n_drive = tif.core_rst_n;
     phy0_rst_n_drive = tif.phy0_rst_n;
     phy1_rst_n_drive = tif.phy1_rst_n;
+  endfunction
+
+  always @(negedge core_clk) begin
+    #0.01;
+    drive_resets();
     cfg_req_valid_drive = tif.cfg_req_valid;
     cfg_req_data_drive = tif.cfg_req_data;
     cfg_req_last_drive = tif.cfg_req_last;
--- a/tb/bergamot_sdhc_tb_bench.sv
+++ b/tb/bergamot_sdhc_tb_bench.sv
@@ -18,6 +18,7 @@
     string    test_name = "workload";
     realtime  watchdog_ns = 500000.0;
     longint   core_cycle = 0;
+    longint   release_cycle = 0;   // cycle in which core_rst_n last rose at the pin
 
     // CONFIGURATION PORT MONITOR
     int          rsp_ready_percent = 85;
@@ -43,7 +44,7 @@
 
     // The handshake outputs stay low from the assertion of core_rst_n through the fifth rising edge after its
     // release. An open port after the release is reported once per reset, with every edge on which it was open.
-    int          released_edges = 0;   // rising edges since core_rst_n rose, counted to 5
+    int          released_edges = 0;   // rising edge coming after core_rst_n rose, counted to 5
     string       open_edges = "";
     bit          pulse_running = 0;     // a short core reset makes its own report, with the findings below
     string       pulse_faults = "";
@@ -65,10 +66,13 @@
         tb_error($sformatf("port handshake open %s: %s", when, port_state()));
     endfunction
 
+    // The edge is counted from the rising edges since the pin rose. A core_clk that starts after the release
+    // gives its first edge before any falling edge, which a count kept here would miss.
     function void check_released();
-      if (released_edges >= 5)
+      int rises = int'(vif.core_rises - vif.core_release_rises);
+      if (rises >= 5)
         return;
-      released_edges++;
+      released_edges = rises + 1;
       if (port_open()) begin
         if (open_edges == "" && !pulse_running)
           tb_error($sformatf("port handshake open on rising edge %0d after core_rst_n rose: %s", released_edges,
@@ -89,6 +93,8 @@
         @(negedge vif.core_clk);
         core_cycle++;
         negedge_time = $realtime;
+        if (vif.core_rises - vif.core_release_rises == 1)
+          reset_released(core_cycle - 1);
         if (vif.core_rst_n !== 1'b1) begin
           vif.cfg_rsp_ready = 0;
           rsp_flits = {};
@@ -416,9 +422,38 @@
         tb_error($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, expected, mask));
     endtask
 
+    // STATUS with the legs settled at full rate after a core reset, so that RATE_SWITCHING follows the window.
+    // The read is a routine one, and the cycle of its return bounds the edge on which it sampled.
+    task reset_status_expect(int slot, logic [31:0] expected, logic [31:0] mask, string what);
+      cfg_job_t job;
+      logic [31:0] data;
+      logic [1:0] status;
+      int ticket = cfg_issued;
+      int window;
+
+      job.kind = 0;
+      job.address = slot_reg(slot, REG_STATUS);
+      job.value = 0;
+      access_job(job, data, status);
+      window = reset_window_expect(cfg_result_accept[ticket], core_cycle + 1);
+      expected[ST_SWITCHING] = window == 1;
+      if (window < 0)
+        mask[ST_SWITCHING] = 0;
+      if (status !== RSP_OKAY || (data & mask) !== (expected & mask))
+        tb_error($sformatf("%s: register %h reads %s %h on edge %0d after the core reset, expected %h under mask %h", what,
+                           job.address, status_name(status), data, cfg_result_accept[ticket] - release_cycle, expected,
+                           mask));
+    endtask
+
     // SLOT CONTROL
     logic [31:0] ctrl_value [2];
 
+    // Called on the first falling edge after core_rst_n rose, when CTRL is back at its reset value
+    function void reset_released(longint cycle);
+      release_cycle = cycle;
+      ctrl_value = '{32'h2, 32'h2};
+    endfunction
+
     function logic [31:0] ctrl_word(bit enable, bit rate_full, bit full_duplex);
       return {29'd0, full_duplex, rate_full, enable};
     endfunction
@@ -494,6 +529,11 @@
     // Only while the slot is idle
     task configure_slot(int slot, bit full_duplex, bit rate_full);
       bit ok;
+
+      // As after a core reset, a change of RATE_FULL waits until RATE_SWITCHING reads 0
+      if (rate_full != ctrl_value[slot][CTRL_RATE_FULL])
+        poll_status(slot, ST_SWITCHING, 0, 2000.0, "RATE_SWITCHING before a change of RATE_FULL", ok);
+
       cards[slot].check_dir = 0;
       cards[slot].host_enabled = 0;
       ctrl_value[slot] = ctrl_word(1, rate_full, full_duplex);
@@ -994,6 +1034,24 @@
     switch_t     switch_state [2];
     logic [31:0] ctrl_model [2];
 
+    // Edges after a core reset are counted from the rise of the pin. RATE_SWITCHING reads 1 for the first 64
+    // clocks after the release, and the count behind it runs for 64 clocks from the edge on which the core
+    // leaves reset, the fifth or the sixth. A sample up to edge 64 must meet the window. One from edge 71 on,
+    // 65 clocks after the later of those edges, must not, which leaves clock 64 open as for a change of
+    // RATE_FULL.
+    localparam int RESET_WINDOW_IN = 64;
+    localparam int RESET_WINDOW_OUT = 71;
+
+    // 1: the access met the window after the last core reset, 0: it did not, -1: either. A read samples, and
+    // a write takes effect, between first and the edge before last.
+    function int reset_window_expect(longint first, longint last);
+      if (last - 1 - release_cycle <= RESET_WINDOW_IN)
+        return 1;
+      if (first - release_cycle >= RESET_WINDOW_OUT)
+        return 0;
+      return -1;
+    endfunction
+
     // 1: must see the switch, 0: must not, -1: either. Offsets up to 63 clocks after RATE_FULL changed
     // are inside the switch and 65 on are past it with both PHY clocks running. The window's wording
     // leaves clock 64 open.
@@ -1265,11 +1323,28 @@
       switch_ctrl_check(1, "after both switches");
     endtask
 
+    // A STATUS read after a core reset and before any accepted change, with RATE_FULL back at 1. RATE_SWITCHING
+    // must read 1 inside the window and while the full-rate leg is off, and 0 past the window with it on.
+    function string reset_status_fault(timed_t result);
+      int   window = reset_window_expect(result.header, result.answered);
+      logic switching = result.data[ST_SWITCHING];
+      logic full = result.data[ST_RATE_FULL];
+      string read = $sformatf("%s %h on edge %0d after the release", status_name(result.status), result.data,
+                              result.header - release_cycle);
+      if (result.status != RSP_OKAY)
+        return {read, ", expected OKAY"};
+      if (window == 1 && switching !== 1'b1)
+        return {read, ", RATE_SWITCHING expected 1 inside the 64 clocks after a core reset"};
+      if (switching !== !full && (window == 0 || full !== 1'b1))
+        return $sformatf("%s, RATE_SWITCHING expected %b with RATE_IS_FULL %b and RATE_FULL 1", read, !full, full);
+      return "";
+    endfunction
+
     // Pulses core_rst_n from the end of cycle launch. A STATUS read of the slot waits at the pins through the
-    // pulse and goes in on the first cycle that cfg_req_ready allows. RATE_FULL is 1 and the count 0 from the
-    // release, so RATE_SWITCHING must follow RATE_IS_FULL alone.
+    // pulse and goes in on the first cycle that cfg_req_ready allows, inside the window after the reset.
     task switch_reset_pulse(int slot, longint launch, int pulse_cycles, string what, output bit open);
       timed_t result;
+      string fault;
 
       lock_cfg();
       fork
@@ -1284,26 +1359,26 @@
       switch_state[0].state = SWITCH_UNKNOWN;
       switch_state[1].state = SWITCH_UNKNOWN;
       open = result.data[ST_SWITCHING];
-      if (result.status != RSP_OKAY || result.data[ST_SWITCHING] !== !result.data[ST_RATE_FULL])
-        tb_error($sformatf("%s: first STATUS read %s %h, RATE_SWITCHING expected %b with RATE_IS_FULL %b and RATE_FULL 1",
-                           what, status_name(result.status), result.data, !result.data[ST_RATE_FULL],
-                           result.data[ST_RATE_FULL]));
+      fault = reset_status_fault(result);
+      if (fault != "")
+        tb_error($sformatf("%s: first STATUS read %s", what, fault));
       switch_ctrl_check(slot, {what, ", first CTRL read"});
     endtask
 
     // Checks one STATUS read taken after a core reset and before any accepted change of RATE_FULL
     task switch_reset_status(int slot, string what, output bit open);
       timed_t result;
+      string fault;
       timed_access(0, slot_reg(slot, REG_STATUS), 0, 0, result);
       open = result.data[ST_SWITCHING];
-      if (result.status != RSP_OKAY || result.data[ST_SWITCHING] !== !result.data[ST_RATE_FULL])
-        tb_error($sformatf("slot %0d %s: STATUS reads %s %h, RATE_SWITCHING expected %b with RATE_IS_FULL %b and RATE_FULL 1",
-                           slot, what, status_name(result.status), result.data, !result.data[ST_RATE_FULL],
-                           result.data[ST_RATE_FULL]));
+      fault = reset_status_fault(result);
+      if (fault != "")
+        tb_error($sformatf("slot %0d %s: STATUS reads %s", slot, what, fault));
     endtask
 
-    // Changes of RATE_FULL between STATUS reads, until one is accepted. A change that follows a read of 0 must be
-    // accepted. One accepted right after a read of 1 may have met the fall of RATE_SWITCHING, so it is only noted.
+    // Changes of RATE_FULL between STATUS reads, until one is accepted. A change inside the window after the reset
+    // must be refused, and one that follows a read of 0 must be accepted. One accepted right after a read of 1 may
+    // have met the fall of RATE_SWITCHING, so it is only noted.
     // The count is a member cleared by a function call, because the two-state simulator would carry a local
     // initial value past the loop as a constant.
     int reset_refused;
@@ -1319,8 +1394,12 @@
       reset_refused_clear();
       forever begin
         timed_access(1, slot_reg(slot, REG_CTRL), 32'h4, 0, change);
-        if (change.status == RSP_OKAY)
+        if (change.status == RSP_OKAY) begin
+          if (reset_window_expect(change.taken, change.answered) == 1)
+            tb_error($sformatf("slot %0d %s: change of RATE_FULL on edge %0d after the release accepted inside the 64 clocks after a core reset",
+                               slot, what, change.taken - release_cycle));
           break;
+        end
         if (change.status != RSP_SLVERR) begin
           tb_error($sformatf("slot %0d %s: CTRL write answered %s", slot, what, status_name(change.status)));
           break;
@@ -1368,6 +1447,128 @@
       poll_status(1, ST_LINK_READY, 1, 5000.0, "link 1 after a core reset in a switch", ok);
     endtask
 
+    // WINDOW AFTER A CORE RESET
+    // Core resets of 3 clocks with the legs of both slots settled at full rate, each followed by one timed
+    // access that lands on the next edge: a STATUS read, or a change of RATE_FULL with a CTRL read-back and,
+    // once refused, a write that sets ENABLE alone. The sweep starts before the port opens and ends once two
+    // accesses have landed past the window. Its members are cleared by a function call, as the reversal
+    // sweep's are.
+    bit     window_covered [longint];
+    longint window_lowest;
+    longint window_highest;
+    longint window_last_met;    // last edge on which the access met the window
+    longint window_first_past;  // first edge on which it did not
+    int     window_past;
+    string  window_misses;
+
+    function void window_clear();
+      window_covered.delete();
+      window_lowest = -1;
+      window_highest = -1;
+      window_last_met = -1;
+      window_first_past = -1;
+      window_past = 0;
+      window_misses = "";
+    endfunction
+
+    task reset_window_sweep(int slot, bit write);
+      string kind = "STATUS read";
+      string what;
+      bit ok;
+
+      if (write)
+        kind = "change of RATE_FULL";
+      what = $sformatf("slot %0d %s after a core reset", slot, kind);
+      window_clear();
+      for (int target = 5; target < 120 && window_past < 2; target++) begin
+        logic [31:0] value;
+        timed_t result;
+        timed_t enable;
+        longint landed;
+        int expected;
+        bit met;
+
+        switch_prepare(0, 32'h2);
+        switch_prepare(1, 32'h2);
+        lock_cfg();
+        pulse_pin(core_cycle + 1, 3);
+        wait_edge(core_cycle + 1);
+        unlock_cfg();
+        ctrl_model = '{32'h2, 32'h2};
+        switch_state[0].state = SWITCH_UNKNOWN;
+        switch_state[1].state = SWITCH_UNKNOWN;
+
+        // Refused with CTRL unchanged, or accepted and a switch to half rate started
+        value = {28'd0, target[1], target[0], 2'b00};
+        if (write) begin
+          timed_access(1, slot_reg(slot, REG_CTRL), value, release_cycle + target - 1, result);
+          landed = result.taken - release_cycle;
+          expected = reset_window_expect(result.taken, result.answered);
+          met = result.status == RSP_SLVERR;
+          if (result.status != RSP_OKAY && result.status != RSP_SLVERR)
+            tb_error($sformatf("%s: CTRL write %h on edge %0d answered %s", what, value, landed, status_name(result.status)));
+          if (result.status == RSP_OKAY) begin
+            ctrl_model[slot] = value & 32'h7;
+            switch_state[slot].state = SWITCH_OPEN;
+            switch_state[slot].taken = result.taken;
+            switch_state[slot].answered = result.answered;
+            switch_state[slot].reported = 0;
+          end
+          switch_ctrl_check(slot, $sformatf("%s after a core reset on edge %0d", kind, landed));
+
+          // A write that sets ENABLE alone is accepted inside the window
+          if (result.status == RSP_SLVERR) begin
+            timed_access(1, slot_reg(slot, REG_CTRL), 32'h3, 0, enable);
+            if (enable.status != RSP_OKAY)
+              tb_error($sformatf("%s: CTRL write 00000003 on edge %0d answered %s, expected OKAY", what,
+                                 enable.taken - release_cycle, status_name(enable.status)));
+            else
+              ctrl_model[slot] = 32'h3;
+            switch_ctrl_check(slot, $sformatf("ENABLE set after a core reset on edge %0d", enable.taken - release_cycle));
+          end
+        end else begin
+          timed_access(0, slot_reg(slot, REG_STATUS), 0, release_cycle + target - 1, result);
+          landed = result.header - release_cycle;
+          expected = reset_window_expect(result.header, result.answered);
+          met = result.data[ST_SWITCHING] === 1'b1;
+          if (result.status != RSP_OKAY || result.data[ST_RATE_FULL] !== 1'b1)
+            tb_error($sformatf("%s: STATUS read on edge %0d answered %s %h, expected OKAY and RATE_IS_FULL 1", what, landed,
+                               status_name(result.status), result.data));
+        end
+
+        if (expected >= 0 && met != expected[0] && !window_covered.exists(landed))
+          window_misses = {window_misses, $sformatf(" %0d", landed)};
+        window_covered[landed] = 1;
+        if (window_lowest < 0 || landed < window_lowest)
+          window_lowest = landed;
+        if (landed > window_highest)
+          window_highest = landed;
+        if (met && landed > window_last_met)
+          window_last_met = landed;
+        if (!met && (window_first_past < 0 || landed < window_first_past))
+          window_first_past = landed;
+        if (expected == 0)
+          window_past++;
+      end
+
+      for (longint landed = window_lowest; landed <= window_highest; landed++)
+        if (!window_covered.exists(landed))
+          tb_error($sformatf("%s: no access landed on edge %0d after the release", what, landed));
+      if (window_past < 2)
+        tb_error($sformatf("%s: accesses never reached past the window", what));
+      if (window_misses != "" && write)
+        tb_error($sformatf("%s: wrong answer on edges%s after the release, expected SLVERR up to edge %0d and OKAY from edge %0d",
+                           what, window_misses, RESET_WINDOW_IN, RESET_WINDOW_OUT));
+      else if (window_misses != "")
+        tb_error($sformatf("%s: RATE_SWITCHING wrong on edges%s after the release, expected 1 up to edge %0d and 0 from edge %0d",
+                           what, window_misses, RESET_WINDOW_IN, RESET_WINDOW_OUT));
+      tb_note($sformatf("%s: edges %0d to %0d, met the window up to edge %0d, past it from edge %0d", what,
+                        window_lowest, window_highest, window_last_met, window_first_past));
+      switch_prepare(slot, 32'h2);
+      poll_status(0, ST_LINK_READY, 1, 5000.0, "link 0 after the window sweep", ok);
+      poll_status(1, ST_LINK_READY, 1, 5000.0, "link 1 after the window sweep", ok);
+    endtask
+
     // STOPPED SOURCE
     function int unsigned phy1_rises(bit full);
       return full ? vif.phy1_full_rises : vif.phy1_half_rises;
@@ -1446,9 +1647,10 @@
       switch_settle(1);
     endtask
 
-    // Core reset while a PHY 1 source is stopped in a switch. With the full-rate source stopped in a switch to
-    // full rate, RATE_IS_FULL holds at 0, so every change is refused until the source runs again. With the old
-    // full-rate source stopped in a switch to half rate, RATE_IS_FULL holds at 1 and the reset ends the switch.
+    // Core reset while a PHY 1 source is stopped in a switch. A change inside the window after the reset is
+    // refused either way. With the full-rate source stopped in a switch to full rate, RATE_IS_FULL holds at 0,
+    // so every change is refused until the source runs again. With the old full-rate source stopped in a switch
+    // to half rate, RATE_IS_FULL holds at 1 and the switch ends with the window.
     task switch_stopped_core_reset(bit from_full);
       string what = $sformatf("core reset with the full-rate source stopped in a switch from %s rate",
                               from_full ? "full" : "half");
@@ -1460,8 +1662,17 @@
       tb_note({"slot 1: ", what});
       switch_stop_source(from_full, 1, change);
       switch_reset_pulse(1, change.taken + 100, 3, what, open);
+      timed_access(1, slot_reg(1, REG_CTRL), 32'h4, 0, result);
+      if (result.status != RSP_SLVERR && (!from_full || reset_window_expect(result.taken, result.answered) == 1))
+        tb_error($sformatf("slot 1 %s: change of RATE_FULL on edge %0d after the release answered %s, expected SLVERR",
+                           what, result.taken - release_cycle, status_name(result.status)));
+      switch_ctrl_check(1, {what, ", after a change inside the window"});
+
+      // Past the window only the legs hold the switch
+      wait_edge(release_cycle + RESET_WINDOW_OUT);
+      switch_reset_status(1, {what, ", source stopped past the window"}, open);
       if (open === from_full)
-        tb_error($sformatf("slot 1 %s: RATE_SWITCHING reads %b after the release", what, open));
+        tb_error($sformatf("slot 1 %s: RATE_SWITCHING reads %b past the window after the release", what, open));
       if (open) begin
         timed_access(1, slot_reg(1, REG_CTRL), 32'h4, 0, result);
         if (result.status != RSP_SLVERR)
@@ -1786,14 +1997,6 @@
       direct_command(slot, 6'd13, 32'h0000_AD13, 1);
     endtask
 
-    // Both slots in half duplex and idle
-    task receive_limits();
-      stalled_lane(0);
-      stalled_lane(1);
-      symbols_while_host_owns(0);
-      symbols_while_host_owns(1);
-    endtask
-
     // TESTS
     task test_workload();
       transfer sets [$];
@@ -2135,6 +2338,41 @@
       wait_ready_after_reset();
     endtask
 
+    // Pulse with core_clk held low from before the assertion until restart ns after the release. With a
+    // burst the clock then gives that many rising edges and stops again for 100 ns.
+    task stopped_clock_reset_pulse(realtime restart, int burst, output realtime restarted);
+      lock_cfg();
+      @(negedge vif.core_clk);
+      vif.core_clk_stopped = 1;
+      #2.0;
+      vif.core_rst_n = 0;
+      cards[0].host_enabled = 0;
+      cards[1].host_enabled = 0;
+      open_edges = "";
+
+      // The pin follows within half a period
+      #0.5;
+      reset_asserted = $realtime;
+      reset_starts = '{cards[0].pin_starts, cards[1].pin_starts};
+      reset_commands = '{cards[0].pin_commands, cards[1].pin_commands};
+      #60.0;
+      vif.core_rst_n = 1;
+      #(restart);
+      vif.core_clk_stopped = 0;
+      @(posedge vif.core_clk);
+      restarted = vif.core_rise - vif.core_release;
+      if (burst != 0) begin
+        repeat (burst - 1)
+          @(posedge vif.core_clk);
+        #0.1;
+        vif.core_clk_stopped = 1;
+        #100.0;
+        vif.core_clk_stopped = 0;
+      end
+      unlock_cfg();
+      wait_ready_after_reset();
+    endtask
+
     function void check_no_packets(int slot, string what, string limit);
       int starts = cards[slot].pin_starts - reset_starts[slot];
       if (starts != 0)
@@ -2143,10 +2381,8 @@
                            cards[slot].pin_start_time - reset_asserted));
     endfunction
 
-    task command_across_core_reset(int slot, bit full_duplex, int stage);
-      string what = $sformatf("slot %0d, %s duplex, core reset with the command %s", slot,
-                              full_duplex ? "full" : "half", stage_name(stage));
-      logic [31:0] argument = {16'h5200, 4'(slot), 4'(full_duplex), 8'(stage)};
+    // Slot enabled again after a core reset, a quiet spell, then one CMD that must be sent once and answered
+    task command_after_core_reset(int slot, bit full_duplex, logic [31:0] argument, string what);
       logic [31:0] data;
       int starts;
       int command_packets;
@@ -2154,21 +2390,6 @@
       int responses;
       bit ok;
 
-      tb_note(what);
-      configure_slot(slot, full_duplex, 1);
-      clear_interrupts(slot);
-
-      // Command in flight
-      command_packets = cards[slot].pin_commands;
-      commands = cards[slot].commands.size();
-      reg_write(slot_reg(slot, REG_CMD_ARG), argument);
-      reg_write(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd13});
-      wait_stage(slot, stage, command_packets, commands, ok);
-      if (!ok)
-        tb_error($sformatf("%s: the command never got that far", what));
-      command_reset_pulse();
-
-      // Slot enabled again, then a quiet spell
       enable_interrupts(slot);
       configure_slot(slot, full_duplex, 1);
       wait_ns(1000.0);
@@ -2181,14 +2402,14 @@
       command_packets = cards[slot].pin_commands;
       commands = cards[slot].commands.size();
       responses = cards[slot].responses_out;
-      reg_write(slot_reg(slot, REG_CMD_ARG), ~argument);
+      reg_write(slot_reg(slot, REG_CMD_ARG), argument);
       reg_write(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd16});
       poll_status(slot, ST_BUSY, 0, 20000.0, {what, ", next CMD write"}, ok);
       reg_read(slot_reg(slot, REG_INT_STATUS), data);
       if (!data[INT_CMD_DONE] || data[INT_ERROR])
         tb_error($sformatf("%s: INT_STATUS %h after the next CMD write", what, data));
       reg_expect(slot_reg(slot, REG_RESP_INDEX), 32'd16, 32'h3F, {what, ", response index"});
-      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(6'd16, ~argument), '1, {what, ", response status"});
+      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(6'd16, argument), '1, {what, ", response status"});
       wait_ns(1000.0);
       if (cards[slot].pin_starts != starts + 1 || cards[slot].pin_commands != command_packets + 1)
         tb_error($sformatf("%s: the next CMD write put %0d packets (%0d of them commands) on the pins", what,
@@ -2196,16 +2417,59 @@
       if (cards[slot].commands.size() != commands + 1)
         tb_error($sformatf("%s: the card took %0d commands after the next CMD write", what,
                            cards[slot].commands.size() - commands));
-      else if (cards[slot].commands[commands].index != 6'd16 || cards[slot].commands[commands].argument != ~argument)
+      else if (cards[slot].commands[commands].index != 6'd16 || cards[slot].commands[commands].argument != argument)
         tb_error($sformatf("%s: the card took CMD%0d arg %h after the next CMD write", what,
                            cards[slot].commands[commands].index, cards[slot].commands[commands].argument));
       if (cards[slot].responses_out != responses + 1)
         tb_error($sformatf("%s: the card sent %0d responses after the next CMD write", what,
                            cards[slot].responses_out - responses));
-      check_no_packets(1 - slot, what, "the end of the trial");
       clear_interrupts(slot);
     endtask
 
+    // Restart of core_clk after the release in ns, and the rising edges it gives before a pause (0 for none)
+    realtime stop_restarts [5] = '{0.5, 7.0, 13.0, 40.0, 40.0};
+    int      stop_bursts [5] = '{0, 0, 0, 0, 2};
+
+    // With stop at -1 the reset is made with core_clk running, otherwise with core_clk stopped as in entry
+    // stop of the table above.
+    task command_across_core_reset(int slot, bit full_duplex, int stage, int stop = -1);
+      string what = $sformatf("slot %0d, %s duplex, core reset with the command %s", slot,
+                              full_duplex ? "full" : "half", stage_name(stage));
+      logic [31:0] argument = {16'h5200, 4'(slot), 4'(full_duplex), 8'(stage)};
+      realtime restarted;
+      int command_packets;
+      int commands;
+      bit ok;
+
+      if (stop >= 0) begin
+        what = $sformatf("%s, core_clk stopped and restarted %0.1f ns after the release", what, stop_restarts[stop]);
+        if (stop_bursts[stop] != 0)
+          what = $sformatf("%s for %0d edges and 100 ns", what, stop_bursts[stop]);
+        argument[15:12] = 4'(stop + 1);
+      end
+      tb_note(what);
+      configure_slot(slot, full_duplex, 1);
+      clear_interrupts(slot);
+
+      // Command in flight
+      command_packets = cards[slot].pin_commands;
+      commands = cards[slot].commands.size();
+      reg_write(slot_reg(slot, REG_CMD_ARG), argument);
+      reg_write(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd13});
+      wait_stage(slot, stage, command_packets, commands, ok);
+      if (!ok)
+        tb_error($sformatf("%s: the command never got that far", what));
+      if (stop < 0)
+        command_reset_pulse();
+      else begin
+        stopped_clock_reset_pulse(stop_restarts[stop], stop_bursts[stop], restarted);
+        tb_note($sformatf("%s: first rising edge %0.3f ns after the pin rose", what, restarted));
+      end
+
+      command_after_core_reset(slot, full_duplex, ~argument, what);
+      check_no_packets(1 - slot, what, "the end of the trial");
+    endtask
+
     task commands_across_core_reset();
       for (int slot = 0; slot < 2; slot++)
         for (int duplex = 1; duplex >= 0; duplex--)
@@ -2213,6 +2477,46 @@
             command_across_core_reset(slot, duplex[0], stage);
     endtask
 
+    // Each restart on both slots in both duplex modes, with the stage taken in turn
+    task commands_across_stopped_reset();
+      int trial = 0;
+      foreach (stop_restarts[stop])
+        for (int slot = 0; slot < 2; slot++)
+          for (int duplex = 1; duplex >= 0; duplex--) begin
+            command_across_core_reset(slot, duplex[0], trial % 3, stop);
+            trial++;
+          end
+    endtask
+
+    // The run's first reset is made with core_clk held low from power-up until 80 ns after the reset pin
+    // rises, so the core registers keep their start state while the links could leave reset. No packet may
+    // reach a card before its slot's first CMD write, which must be sent once and answered.
+    task late_clock_power_up();
+      if (vif.core_rises != 0)
+        tb_error("power-up: core_clk ran before the bench could hold it");
+      vif.core_clk_stopped = 1;
+
+      // The reset pins rise for about a period first. An asynchronous clear acts only on its falling edge in
+      // RTL simulation, so the reset synchronizers would otherwise keep their start state with no clock.
+      vif.core_rst_n = 1;
+      vif.phy0_rst_n = 1;
+      vif.phy1_rst_n = 1;
+      #1.0;
+      reset_asserted = $realtime;
+      reset_starts = '{cards[0].pin_starts, cards[1].pin_starts};
+      reset_commands = '{cards[0].pin_commands, cards[1].pin_commands};
+      start_reset();
+      #80.0;
+      vif.core_clk_stopped = 0;
+      @(posedge vif.core_clk);
+      tb_note($sformatf("power-up: core_clk started %0.3f ns after the reset pin rose", vif.core_rise - vif.core_release));
+      wait_ready_after_reset();
+      enable_interrupts(0);
+      enable_interrupts(1);
+      command_after_core_reset(0, 1, 32'h5300_0001, "slot 0, full duplex, first command after power-up with core_clk late");
+      command_after_core_reset(1, 0, 32'h5300_0100, "slot 1, half duplex, first command after power-up with core_clk late");
+    endtask
+
     // Clocks into the switch and length of the pulse
     int switch_resets [5][2] = '{'{2, 3}, '{12, 3}, '{24, 3}, '{40, 3}, '{12, 64}};
 
@@ -2225,7 +2529,8 @@
       int ready_cycles;
       bit ok;
 
-      setup_run(400000.0);
+      watchdog_ns = 400000.0;
+      late_clock_power_up();
       configure_slot(0, 0, 1);
       configure_slot(1, 1, 1);
       card_timing(0, 1, 0);
@@ -2268,7 +2573,7 @@
         reg_expect(slot_reg(slot, REG_RESP_INDEX), 0, 32'h3F, "RESP_INDEX after core reset");
         reg_expect(slot_reg(slot, REG_XFER_BLOCKS), 0, 32'hFFFF, "XFER_BLOCKS after core reset");
         poll_status(slot, ST_LINK_READY, 1, 5000.0, "link after core reset", ok);
-        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'h7F, "STATUS after core reset");
+        reset_status_expect(slot, 32'h0D, 32'h7F, "STATUS after core reset");
       end
       if (vif.cfg_irq !== 2'b00)
         tb_error("core reset: cfg_irq high after reset");
@@ -2298,6 +2603,7 @@
       join
 
       commands_across_core_reset();
+      commands_across_stopped_reset();
       unused_slot_core_reset(0, ready_cycles);
       unused_slot_core_reset(1, ready_cycles);
 
@@ -2309,6 +2615,10 @@
         switch_core_reset(1, switch_resets[i][0], switch_resets[i][1]);
         switch_core_reset(0, switch_resets[i][0], switch_resets[i][1]);
       end
+      reset_window_sweep(0, 0);
+      reset_window_sweep(0, 1);
+      reset_window_sweep(1, 0);
+      reset_window_sweep(1, 1);
       switch_stopped_core_reset(0);
       switch_stopped_core_reset(1);
       core_reset_pulses();
@@ -3036,37 +3346,30 @@
       configure_slot(1, 1, 1);
       card_timing(0, 1, 0);
       card_timing(1, 1, 0);
-      fork
-        run_one(0, 0, 17);
-        begin
-          run_one(1, 0, 3);
-          run_one(1, 1, 2);
-          run_one(1, 0, 2);
-        end
-      join
-      lanes_out_of_step(0);
-      tb_note("same buffer words again with other data");
-      run_one(0, 0, 2);
-      run_one(0, 1, 1);
-      run_one(0, 0, 1);
 
-      // Block numbers and XFER_BLOCKS past 255
-      tb_note("257 blocks each way");
-      configure_slot(1, 0, 1);
-      receive_limits();
+      // Each slot goes through its own steps, so that neither waits for the other before the long transfers
       fork
         begin
-          transfer sets [$];
-          sets.push_back(make_transfer(0, 1, 257));
-          run_chain(0, sets, 600000.0);
+          run_one(0, 0, 17);
+          lanes_out_of_step(0);
+          tb_note("slot 0: same buffer words again with other data");
+          run_one(0, 0, 2);
+          run_one(0, 1, 1);
+          run_one(0, 0, 1);
+          stalled_lane(0);
+          symbols_while_host_owns(0);
+          blocks_past_255(0, 1);
         end
         begin
-          transfer sets [$];
-          sets.push_back(make_transfer(1, 0, 257));
-          run_chain(1, sets, 600000.0);
+          run_one(1, 0, 3);
+          run_one(1, 1, 2);
+          run_one(1, 0, 2);
+          configure_slot(1, 0, 1);
+          stalled_lane(1);
+          symbols_while_host_owns(1);
+          blocks_past_255(1, 0);
         end
       join
-      blocks_past_255_swapped();
     endtask
 
     task test_abort();
@@ -3267,7 +3570,7 @@
       reg_expect(REG_IRQ, 0, 32'h3, "IRQ");
       for (int slot = 0; slot < 2; slot++) begin
         reg_expect(slot_reg(slot, REG_CTRL), 32'h2, 32'hF, "CTRL reset");
-        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'hF7F, "STATUS reset");
+        reset_status_expect(slot, 32'h0D, 32'hF7F, "STATUS reset");
         reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, "INT_STATUS reset");
         reg_expect(slot_reg(slot, REG_INT_ENABLE), 32'h0D, 32'h1F, "INT_ENABLE as set");
         reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS reset");
@@ -4071,6 +4374,100 @@
                            offer, faults));
     endtask
 
+    // A block read on slot 1 with its B responses held, so that they are owed at the assertion. The memory
+    // offers them through the pulse, as the router port does until its own reset drops them, and none may be
+    // taken from the assertion until the port opens. Every burst that completes after the release must be
+    // answered.
+    task write_responses_across_pulse(int length);
+      string   what = $sformatf("core reset of %0d clocks with B responses owed", length);
+      transfer item;
+      longint  assertion;
+      longint  offset;
+      int      waited = 0;
+      int      taken;
+      int      owed = 0;
+      int      completed;
+      int      opened;
+      int      seen;
+      string   faults = "";
+      string   stale = "";
+
+      tb_note(what);
+      cards[1].clear_streams();
+      cards[1].clear_transfer();
+      configure_slot(1, 0, 1);
+      item = make_transfer(1, 0, 1, SEGMENTS_ONE);
+      item.addresses.push_back(item.addresses[0] + 16);
+      item.lengths = {16, 496};
+      arm_card(item);
+      memory.hold_b_until = memory.cycle + 1000000;
+      start_chain(1, write_chain(1, {item}));
+      while (memory.write_responses_owed < 2 && waited < 4000) begin
+        @(negedge vif.core_clk);
+        waited++;
+      end
+      wait_card_quiet(1, 5000.0);
+
+      // Offered from the edge of the assertion
+      lock_cfg();
+      wait_edge(core_cycle + 1);
+      pulse_faults = "";
+      assertion = core_cycle + 4;
+      offset = memory.cycle - core_cycle;
+      memory.hold_b_until = offset + assertion;
+      memory.keep_until = offset + assertion + length + 5;
+      taken = memory.write_responses_taken;
+      fork
+        begin
+          pulse_pin(assertion, length);
+          pulse_first_read(assertion, length, 0, faults, opened);
+        end
+        do begin
+          @(negedge vif.core_clk);
+          #0.06;
+          seen = int'(core_cycle - 1 - assertion);
+          if (seen == -1)
+            owed = memory.write_responses_owed;
+          if (memory.write_responses_taken != taken) begin
+            if (seen >= 0)
+              stale = {stale, " ", edge_name(seen, length)};
+            taken = memory.write_responses_taken;
+          end
+        end while (seen < length + 59);
+      join
+      unlock_cfg();
+      memory.hold_b_until = 0;
+      if (owed == 0)
+        faults = {faults, "; no B response owed at the assertion"};
+      if (open_edges != "")
+        faults = {faults, "; port open on edges after the release", open_edges};
+      faults = {faults, pulse_faults};
+      if (stale != "")
+        faults = {faults, "; B taken on", stale};
+      if (memory.write_responses_owed != 0)
+        faults = {faults, $sformatf("; %0d B responses still owed after the port's reset", memory.write_responses_owed)};
+
+      // Another read after the release
+      cards[1].clear_streams();
+      cards[1].clear_transfer();
+      enable_interrupts(1);
+      configure_slot(1, 0, 1);
+      completed = memory.write_bursts_done;
+      taken = memory.write_responses_taken;
+      run_one(1, 0, 2);
+      wait_cycles(40);
+      if (memory.write_bursts_done == completed)
+        faults = {faults, "; the read after the release completed no write burst"};
+      else if (memory.write_responses_taken - taken != memory.write_bursts_done - completed)
+        faults = {faults, $sformatf("; %0d write bursts completed after the release, %0d B responses taken",
+                                    memory.write_bursts_done - completed, memory.write_responses_taken - taken)};
+      if (faults != "")
+        tb_error({what, faults});
+      else
+        tb_note($sformatf("%s: %0d owed at the assertion and none taken, port opened on edge %0d after the release, write bursts after it %0d, each answered",
+                          what, owed, opened, memory.write_bursts_done - completed));
+    endtask
+
     task core_reset_pulses();
       int ready_percent [4] = '{memory.ar_ready_percent, memory.aw_ready_percent, memory.w_ready_percent,
                                 memory.r_valid_percent};
@@ -4112,6 +4509,8 @@
         pulse_summary.push_back($sformatf("core reset of %0d clocks with AXI offered on edges -3 to %0d, port opened on edges %0d to %0d after the release%s",
                                           length, length + 7, pulse_opened[0], pulse_opened[$], results));
       end
+      write_responses_across_pulse(1);
+      write_responses_across_pulse(2);
       pulse_running = 0;
       foreach (pulse_summary[i])
         tb_note(pulse_summary[i]);
@@ -4533,24 +4932,20 @@
       finish_chain(slot, {item}, first, int_status);
     endtask
 
-    // BLOCK NUMBERS PAST 255, DIRECTIONS SWAPPED
-    // Slot 1's write refills its buffer over AXI while the link side reads it, so the link side is held
-    // off its bank now and then.
-    task blocks_past_255_swapped();
-      tb_note("257 blocks each way, directions swapped");
-      watchdog_ns = $realtime + 700000.0;
-      fork
-        begin
-          transfer sets [$];
-          sets.push_back(make_transfer(0, 0, 257));
-          run_chain(0, sets, 600000.0);
-        end
-        begin
-          transfer sets [$];
-          sets.push_back(make_transfer(1, 1, 257));
-          run_chain(1, sets, 600000.0);
-        end
-      join
+    // BLOCK NUMBERS PAST 255
+    // Block numbers and XFER_BLOCKS past 255 in both directions, back to back on one slot. Slot 1's write
+    // refills its buffer over AXI while the link side reads it, so the link side is held off its bank now
+    // and then.
+    task blocks_past_255(int slot, bit write_first);
+      for (int turn = 0; turn < 2; turn++) begin
+        transfer sets [$];
+        bit write = write_first ^ turn[0];
+        string direction = write ? "written" : "read";
+        tb_note($sformatf("slot %0d: 257 blocks %s", slot, direction));
+        watchdog_ns = $realtime + 700000.0;
+        sets.push_back(make_transfer(slot, write, 257));
+        run_chain(slot, sets, 600000.0);
+      end
     endtask
 
     // FINISH
--- a/tb/bergamot_sdhc_tb_if.sv
+++ b/tb/bergamot_sdhc_tb_if.sv
@@ -6,6 +6,11 @@
 // module logic after a write through a virtual interface.
 interface bergamot_sdhc_tb_if;
   logic        core_clk = 0;
+  logic        core_clk_stopped = 0;     // held low from its next rising edge
+  int unsigned core_rises = 0;
+  int unsigned core_release_rises = 0;   // core_rises when the reset pin last rose
+  realtime     core_rise = 0;            // last rising edge
+  realtime     core_release = 0;         // last rise of the reset pin
   logic        core_rst_n = 0;
   logic        phy0_rst_n = 0;
   logic        phy1_rst_n = 0;
--- a/tb/bergamot_sdhc_tb_models.sv
+++ b/tb/bergamot_sdhc_tb_models.sv
@@ -1005,6 +1005,9 @@
     int read_errors_sent = 0;
     int write_errors_sent = 0;
     int zero_strobe_beats = 0;
+    int write_bursts_done = 0;         // last beat taken, B owed from then on
+    int write_responses_owed = 0;
+    int write_responses_taken = 0;
 
     function new();
       int seed = 1;
