--- a/tb/bergamot_sdhc_tb_bench.sv
+++ b/tb/bergamot_sdhc_tb_bench.sv
@@ -41,6 +41,8 @@
     bit          in_request = 0;
     int          requests_done = 0;
     int          responses_done = 0;
+    longint      command_cycles [2][$];  // cycle in which each card took a command packet, at its EOP
+    longint      grant_cycles [2][$];    // cycle in which each card took an FCRDY from the host
 
     // The handshake outputs stay low from the assertion of core_rst_n through the fifth rising edge after its
     // release. An open port after the release is reported once per reset, with every edge on which it was open.
@@ -93,6 +95,12 @@
         @(negedge vif.core_clk);
         core_cycle++;
         negedge_time = $realtime;
+        for (int slot = 0; slot < 2; slot++) begin
+          while (command_cycles[slot].size() < cards[slot].commands.size())
+            command_cycles[slot].push_back(core_cycle);
+          while (grant_cycles[slot].size() < cards[slot].host_grant_count)
+            grant_cycles[slot].push_back(core_cycle);
+        end
         if (vif.core_rises - vif.core_release_rises == 1)
           reset_released(core_cycle - 1);
         if (vif.core_rst_n !== 1'b1) begin
@@ -1997,6 +2005,63 @@
       direct_command(slot, 6'd13, 32'h0000_AD13, 1);
     endtask
 
+    // Each code alone between IDLs, on both lanes in half duplex
+    task queue_mixed_codes(int slot);
+      card_model::lane_symbol_t idle = cards[slot].control_symbol(K_IDL);
+      foreach (MIXED_K7_X[i]) begin
+        for (int positive = 0; positive < 2; positive++) begin
+          card_model::lane_symbol_t code = '0;
+          code.raw = 1;
+          code.code = mixed_k7_code(MIXED_K7_X[i], positive[0]);
+          queue_lanes(slot, cards[slot].full_duplex ? idle : code, code);
+          queue_lanes(slot, idle, idle, 3);
+        end
+      end
+    endtask
+
+    // Invalid codes between packets are ignored, so they raise nothing and the next response is taken.
+    // In half duplex the card keeps the lanes after its response, so that its words reach the host.
+    task invalid_codes_idle(int slot);
+      string what = "mixed K.x.7 codes between packets";
+      tb_note($sformatf("slot %0d: %s, idle", slot, what));
+      if (!cards[slot].full_duplex)
+        hold_lanes_after_command(slot, 6'd13, 32'h0000_BD13, what);
+      clear_interrupts(slot);
+      queue_mixed_codes(slot);
+      cards[slot].return_hold_extra = 0;
+      wait_queue_sent(slot);
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("slot %0d %s, ERR_STATUS", slot, what));
+      reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, $sformatf("slot %0d %s, INT_STATUS", slot, what));
+      direct_command(slot, 6'd13, 32'h0000_CD13, 1);
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("slot %0d %s, then a command", slot, what));
+    endtask
+
+    // The codes follow the read command's response, ahead of the window
+    task invalid_codes_busy(int slot);
+      string what = "mixed K.x.7 codes between packets";
+      transfer item;
+      logic [31:0] int_status;
+      int first = cards[slot].commands.size();
+      int responses = cards[slot].responses_out;
+      int waited = 0;
+      bit ok;
+
+      tb_note($sformatf("slot %0d: %s, in a read", slot, what));
+      item = make_transfer(slot, 0, 2);
+      arm_card(item);
+      start_chain(slot, write_chain(slot, {item}));
+      while (cards[slot].responses_out == responses && waited < 40000) begin
+        @(negedge vif.core_clk);
+        waited++;
+      end
+      if (cards[slot].responses_out == responses)
+        tb_error($sformatf("slot %0d %s: the card never answered the read", slot, what));
+      queue_mixed_codes(slot);
+      wait_irq(slot, 100000.0, ok);
+      reg_read(slot_reg(slot, REG_INT_STATUS), int_status);
+      finish_chain(slot, {item}, first, int_status);
+    endtask
+
     // TESTS
     task test_workload();
       transfer sets [$];
@@ -2107,6 +2172,12 @@
           run_chain(1, sets);
         end
       join
+
+      // One slot at a time, so that no other request delays the CTRL write
+      disable_at_turn_end(0, 0);
+      disable_at_turn_end(0, 1);
+      disable_at_turn_end(1, 1);
+      disable_at_turn_end(1, 0);
     endtask
 
     task test_rates();
@@ -2827,6 +2898,19 @@
           expect_failure(0, ERR_BAD_SYMBOL, "bad symbol");
           recover(0);
 
+          // A decoder that skips the 4b block's disparity takes these for EOP
+          for (int positive = 0; positive < 2; positive++) begin
+            tb_note($sformatf("mixed K29.7 code %03x in place of EOP in read data", mixed_k7_code(29, positive[0])));
+            cards[0].abort_expected = 1;
+            cards[0].inject_data_false_eop_block = 0;
+            cards[0].false_eop_code = mixed_k7_code(29, positive[0]);
+            sets = {make_transfer(0, 0, 1)};
+            arm_card(sets[0]);
+            start_chain(0, write_chain(0, sets));
+            expect_failure(0, ERR_BAD_SYMBOL, "mixed K29.7 code inside a packet");
+            recover(0);
+          end
+
           tb_note("unexpected data packet during a write");
           cards[0].abort_expected = 1;
           cards[0].grant_policy = 2;
@@ -2935,11 +3019,14 @@
         begin
           silent_card_timeout(0);
           stop_command_timeout(0);
+          window_never_sent(0, 0);
+          window_never_sent(0, 1);
         end
         begin
           stray_grants(1);
           late_response_timeout(1);
           chain_command_timeout(1);
+          command_behind_kept_lanes(1);
         end
       join
       set_at_page_end(0);
@@ -2947,8 +3034,8 @@
     endtask
 
     // RESPONSE TIMEOUT
-    // The timer starts when the core side takes the command, a few clocks after the CMD write is
-    // accepted. The bench counts from the write and allows TIMEOUT_TAKE_CLOCKS for the rest.
+    // The timer starts once the link has read the command's last entry, which the card sees as the
+    // command's EOP a few word clocks later. The bench counts from that EOP.
     task check_before_timeout(int slot, longint written, logic [31:0] status, string what);
       wait_until_cycle(written + RESPONSE_TIMEOUT_CLOCKS - 256);
       reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, before the timeout", what));
@@ -2956,22 +3043,35 @@
       reg_expect(slot_reg(slot, REG_STATUS), status, 32'h33, $sformatf("%s, before the timeout", what));
     endtask
 
-    // ERROR is enabled and nothing else is pending, so the interrupt line times the timeout to the clock
-    task await_timeout(int slot, longint written, string what);
+    // ERROR is enabled and nothing else is pending, so the interrupt line times the timeout to the clock.
+    // The timer may start up to lead clocks ahead of the cycle given.
+    task await_timeout_from(int slot, longint from, int lead, string start, string what);
       logic [31:0] errors;
       longint late;
-      while (sampled_irq[slot] !== 1'b1 && core_cycle < written + RESPONSE_TIMEOUT_CLOCKS + 1500)
+      while (sampled_irq[slot] !== 1'b1 && core_cycle < from + RESPONSE_TIMEOUT_CLOCKS + 1500)
         @(negedge vif.core_clk);
-      late = core_cycle - written - RESPONSE_TIMEOUT_CLOCKS;
+      late = core_cycle - from - RESPONSE_TIMEOUT_CLOCKS;
       reg_read(slot_reg(slot, REG_ERR_STATUS), errors);
       if (sampled_irq[slot] !== 1'b1 || !errors[ERR_TIMEOUT])
-        tb_error($sformatf("slot %0d %s: no TIMEOUT within %0d clocks of the command (ERR_STATUS %h)", slot, what,
-                           RESPONSE_TIMEOUT_CLOCKS + 1500, errors));
-      else if (late < 0 || late > TIMEOUT_TAKE_CLOCKS)
-        tb_error($sformatf("slot %0d %s: interrupt %0d clocks after the command, expected %0d to %0d", slot, what,
-                           core_cycle - written, RESPONSE_TIMEOUT_CLOCKS, RESPONSE_TIMEOUT_CLOCKS + TIMEOUT_TAKE_CLOCKS));
+        tb_error($sformatf("slot %0d %s: no TIMEOUT within %0d clocks of %s (ERR_STATUS %h)", slot, what,
+                           RESPONSE_TIMEOUT_CLOCKS + 1500, start, errors));
+      else if (late < -lead || late > TIMEOUT_TAKE_CLOCKS)
+        tb_error($sformatf("slot %0d %s: interrupt %0d clocks after %s, expected %0d to %0d", slot, what,
+                           core_cycle - from, start, RESPONSE_TIMEOUT_CLOCKS - lead,
+                           RESPONSE_TIMEOUT_CLOCKS + TIMEOUT_TAKE_CLOCKS));
       else
-        tb_note($sformatf("slot %0d %s: interrupt %0d clocks after the command", slot, what, core_cycle - written));
+        tb_note($sformatf("slot %0d %s: interrupt %0d clocks after %s", slot, what, core_cycle - from, start));
+    endtask
+
+    // Command counts the card's commands before the awaited one
+    task await_timeout(int slot, int command, string what);
+      while (command_cycles[slot].size() <= command && sampled_irq[slot] !== 1'b1)
+        @(negedge vif.core_clk);
+      if (command_cycles[slot].size() <= command)
+        tb_error($sformatf("slot %0d %s: interrupt before the command reached the card", slot, what));
+      else
+        await_timeout_from(slot, command_cycles[slot][command], COMMAND_LEAD_CLOCKS, "the command's EOP at the card",
+                           what);
     endtask
 
     task silent_card_timeout(int slot);
@@ -2990,7 +3090,7 @@
       reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd8}, written);
       reg_expect(slot_reg(slot, REG_STATUS), 32'h03, 32'h33, $sformatf("%s, waiting", what));
       check_before_timeout(slot, written, 32'h03, what);
-      await_timeout(slot, written, what);
+      await_timeout(slot, commands, what);
       poll_status(slot, ST_BUSY, 0, 2000.0, what, ok);
       reg_expect(slot_reg(slot, REG_STATUS), 32'h21, 32'h33, $sformatf("%s, after the timeout", what));
       reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h04, 32'h1F, $sformatf("%s, after the timeout", what));
@@ -3044,7 +3144,7 @@
       reg_expect(slot_reg(slot, REG_STATUS), 32'h13, 32'h33, $sformatf("%s, waiting", what));
       check_before_timeout(slot, written, 32'h13, what);
       reg_expect(slot_reg(slot, REG_CTRL), ctrl_value[slot] | 32'h8, 32'hF, $sformatf("%s, ABORT before the timeout", what));
-      await_timeout(slot, written, what);
+      await_timeout(slot, first + 1, what);
       poll_int(slot, INT_ABORTED, 5000.0, what);
       poll_status(slot, ST_BUSY, 0, 5000.0, what, ok);
       reg_expect(slot_reg(slot, REG_STATUS), 32'h21, 32'h33, $sformatf("%s, after the abort", what));
@@ -3148,7 +3248,7 @@
       reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd13}, written);
       reg_expect(slot_reg(slot, REG_STATUS), 32'h03, 32'h33, $sformatf("%s, waiting", what));
       check_before_timeout(slot, written, 32'h03, what);
-      await_timeout(slot, written, what);
+      await_timeout(slot, first + 1, what);
       reg_expect(slot_reg(slot, REG_STATUS), 32'h23, 32'h33, $sformatf("%s, data phase after the timeout", what));
       reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h04, 32'h1F, $sformatf("%s, after the timeout", what));
       reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the timeout", what));
@@ -3178,6 +3278,225 @@
       run_one(slot, 1, 2);
     endtask
 
+    // STOP COMMAND AND A WINDOW THAT NEVER COMES
+    // The card takes the host's FCRDY and sends nothing, and it leaves the stop command unanswered. The
+    // timer runs on in the granted window and counts from the later of the grant and the command. With a
+    // second window the command goes out during the first, so the second grant comes after it.
+    task window_never_sent(int slot, bit second_window);
+      string what = second_window ? "stop command, then a second window that never comes" :
+                                    "stop command after a grant whose window never comes";
+      transfer item;
+      longint written;
+      longint from;
+      int first = cards[slot].commands.size();
+      int grant = cards[slot].host_grant_count + second_window;
+      int waited = 0;
+      bit ok;
+
+      tb_note($sformatf("slot %0d: %s", slot, what));
+      item = make_transfer(slot, 0, second_window ? WINDOW_BLOCKS + 2 : 2);
+      arm_card(item);
+      cards[slot].withhold_window = !second_window;
+      cards[slot].keep_window = second_window;
+      start_chain(slot, write_chain(slot, {item}));
+      while ((second_window ? !cards[slot].sending_read : cards[slot].host_grant_count < grant + 1) &&
+             waited < 40000) begin
+        @(negedge vif.core_clk);
+        waited++;
+      end
+      if (waited == 40000)
+        tb_error($sformatf("slot %0d %s: no grant reached the card", slot, what));
+      if (!second_window)
+        wait_cycles(rng.range(0, 400));
+
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h23, 32'h33, $sformatf("%s, data phase", what));
+      reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
+      cards[slot].respond[6'd12] = 0;
+      cards[slot].abort_expected = 1;
+      reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0000_9C12 + second_window);
+      reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd12}, written);
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h03, 32'h33, $sformatf("%s, waiting", what));
+      check_before_timeout(slot, written, 32'h03, what);
+
+      while ((command_cycles[slot].size() <= first + 1 || grant_cycles[slot].size() <= grant) &&
+             sampled_irq[slot] !== 1'b1)
+        @(negedge vif.core_clk);
+      if (command_cycles[slot].size() <= first + 1 || grant_cycles[slot].size() <= grant) begin
+        tb_error($sformatf("slot %0d %s: interrupt before the command and the grant reached the card", slot, what));
+      end else begin
+        from = command_cycles[slot][first + 1];
+        if (grant_cycles[slot][grant] > from)
+          await_timeout_from(slot, grant_cycles[slot][grant], GRANT_LEAD_CLOCKS, "the FCRDY at the card", what);
+        else
+          await_timeout_from(slot, from, COMMAND_LEAD_CLOCKS, "the command's EOP at the card", what);
+      end
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h23, 32'h33, $sformatf("%s, data phase after the timeout", what));
+      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h04, 32'h1F, $sformatf("%s, after the timeout", what));
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the timeout", what));
+      reg_expect(slot_reg(slot, REG_RESP_INDEX), {26'd0, item.index}, 32'h3F, $sformatf("%s, RESP_INDEX kept", what));
+      if (cards[slot].commands.size() != first + 2 || cards[slot].commands[first + 1].index != 6'd12)
+        tb_error($sformatf("slot %0d %s: %0d commands reached the card, expected CMD%0d and CMD12", slot, what,
+                           cards[slot].commands.size() - first, item.index));
+
+      // The slot aborts, and the next stop command and read go through
+      reg_write(slot_reg(slot, REG_CTRL), ctrl_value[slot] | 32'h8);
+      poll_int(slot, INT_ABORTED, 10000.0, what);
+      poll_status(slot, ST_BUSY, 0, 10000.0, what, ok);
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h21, 32'h33, $sformatf("%s, after the abort", what));
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the abort", what));
+      cards[slot].withhold_window = 0;
+      cards[slot].keep_window = 0;
+      cards[slot].respond[6'd12] = 1;
+      recover(slot);
+      direct_command(slot, 6'd12, 32'h0000_AC12, 1);
+      run_one(slot, 0, 2);
+    endtask
+
+    // COMMAND BEHIND LANES THE CARD KEEPS
+    // Half duplex: the card answers a command and keeps the lanes, so the next command cannot go out. The
+    // host does not own the lanes, so the timer runs from the CMD write. The command stays in the command
+    // FIFO after its timeout and goes out once the card hands the lanes back, unanswered so that no late
+    // response follows.
+    task command_behind_kept_lanes(int slot);
+      string what = "command while the card keeps the lanes";
+      longint written;
+      realtime stop;
+      int first;
+      bit ok;
+
+      tb_note($sformatf("slot %0d: %s", slot, what));
+      cards[slot].return_hold_extra = 1000000;
+      direct_command(slot, 6'd13, 32'h0000_4E13, 1);
+      cards[slot].return_hold_extra = 0;
+      if (cards[slot].owner != card_model::OWN_CARD)
+        tb_error($sformatf("slot %0d %s: the card gave the lanes back", slot, what));
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h01, 32'h1B, $sformatf("%s, lanes kept", what));
+
+      first = cards[slot].commands.size();
+      cards[slot].respond[6'd13] = 0;
+      reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0000_5E13);
+      reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd13}, written);
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h03, 32'h3B, $sformatf("%s, waiting", what));
+      check_before_timeout(slot, written, 32'h03, what);
+      await_timeout_from(slot, written, 0, "the CMD write", what);
+      poll_status(slot, ST_BUSY, 0, 2000.0, what, ok);
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h01, 32'h1B, $sformatf("%s, after the timeout", what));
+      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h04, 32'h1F, $sformatf("%s, after the timeout", what));
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, after the timeout", what));
+      reg_expect(slot_reg(slot, REG_RESP_INDEX), 32'd13, 32'h3F, $sformatf("%s, RESP_INDEX kept", what));
+      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(6'd13, 32'h0000_4E13), '1,
+                 $sformatf("%s, RESP_STATUS kept", what));
+      if (cards[slot].commands.size() != first)
+        tb_error($sformatf("slot %0d %s: the command went out while the card kept the lanes", slot, what));
+
+      // Lanes handed back
+      cards[slot].hold_until = cards[slot].cycle;
+      stop = $realtime + 5000.0;
+      while (cards[slot].owner != card_model::OWN_HOST && $realtime < stop)
+        wait_cycles(4);
+      poll_status(slot, ST_HOST_OWNS, 1, 2000.0, what, ok);
+      wait_ns(2000.0);
+      if (cards[slot].commands.size() > first + 1)
+        tb_error($sformatf("slot %0d %s: the command went out %0d times", slot, what,
+                           cards[slot].commands.size() - first));
+      else if (cards[slot].commands.size() == first + 1 &&
+               (cards[slot].commands[first].index != 6'd13 || cards[slot].commands[first].argument != 32'h0000_5E13))
+        tb_error($sformatf("slot %0d %s: CMD%0d arg %h went out", slot, what, cards[slot].commands[first].index,
+                           cards[slot].commands[first].argument));
+      else
+        tb_note($sformatf("slot %0d %s: the command %s once the lanes were back", slot, what,
+                          cards[slot].commands.size() == first ? "never went out" : "went out"));
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h29, 32'h3B, $sformatf("%s, lanes back", what));
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 32'h80, 32'hFF, $sformatf("%s, lanes back", what));
+
+      cards[slot].respond[6'd13] = 1;
+      clear_interrupts(slot);
+      direct_command(slot, 6'd13, 32'h0000_6E13, 1);
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, then an answered command", what));
+    endtask
+
+    // STOP COMMAND BEHIND A WINDOW
+    // At 78 MHz a window of 16 blocks takes 107 us in full duplex and 54 us in half duplex. In a read the
+    // card sends its whole window before it answers, and in a write the command waits behind the host's
+    // own window, so the answer comes later than 65,536 core clocks after the CMD write. The timer counts
+    // from the command's last entry and starts again at a grant and at every good block of a window.
+    // A half-duplex window is about as long as the timeout of the 1.2 GHz grade, so there the command is
+    // written as the window starts and the card takes 2 us to answer.
+    task stop_behind_window(int slot, bit write);
+      string what = $sformatf("stop command behind the %s window in %s duplex", write ? "host's" : "card's",
+                              cards[slot].full_duplex ? "full" : "half");
+      transfer item;
+      logic [31:0] data;
+      longint written;
+      realtime write_time;
+      int first = cards[slot].commands.size();
+      int packets = write ? cards[slot].data_packets : cards[slot].read_packets_out;
+      int starts = cards[slot].pin_starts;
+      int responses;
+      int waited = 0;
+      bit ok;
+
+      tb_note($sformatf("slot %0d: %s", slot, what));
+      card_timing(slot, 0, 1);
+      if (!cards[slot].full_duplex) begin
+        cards[slot].response_delay_min = 156;
+        cards[slot].response_delay_max = 156;
+      end
+      cards[slot].keep_window = 1;
+      item = make_transfer(slot, write, 32);
+      arm_card(item);
+      reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h0F);
+      reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0000_DC12 + write);
+      start_chain(slot, write_chain(slot, {item}));
+
+      // A full-duplex read's command once 2 KB have arrived, the others' as the first window starts
+      while ((write ? cards[slot].pin_starts < starts + 2 :
+              cards[slot].full_duplex ? cards[slot].read_packets_out < packets + 4 :
+              !cards[slot].sending_read && cards[slot].read_packets_out == packets) && waited < 100000) begin
+        @(negedge vif.core_clk);
+        waited++;
+      end
+      if (waited == 100000)
+        tb_error($sformatf("slot %0d %s: the window never started", slot, what));
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h23, 32'h33, $sformatf("slot %0d %s, STATUS ahead of it", slot, what));
+      reg_write(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
+      cards[slot].abort_expected = 1;
+      responses = cards[slot].responses_out;
+      write_time = $realtime;
+      reg_write_timed(slot_reg(slot, REG_CMD), {25'd0, 1'b1, 6'd12}, written);
+
+      wait_irq(slot, 150000.0, ok);
+      reg_read(slot_reg(slot, REG_INT_STATUS), data);
+      if (!ok || data[4:0] != 5'h1 << INT_CMD_DONE)
+        tb_error($sformatf("slot %0d %s: INT_STATUS %h %0.1f us after the CMD write, expected CMD_DONE", slot, what,
+                           data, ($realtime - write_time) / 1000.0));
+      else
+        tb_note($sformatf("slot %0d %s: CMD_DONE %0.1f us after the CMD write", slot, what,
+                          ($realtime - write_time) / 1000.0));
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("slot %0d %s, ERR_STATUS", slot, what));
+      reg_expect(slot_reg(slot, REG_RESP_INDEX), 32'd12, 32'h3F, $sformatf("slot %0d %s, RESP_INDEX", slot, what));
+      reg_expect(slot_reg(slot, REG_RESP_STATUS), card_status(6'd12, 32'h0000_DC12 + write), '1,
+                 $sformatf("slot %0d %s, RESP_STATUS", slot, what));
+      reg_expect(slot_reg(slot, REG_STATUS), 32'h23, 32'h33, $sformatf("slot %0d %s, data phase after it", slot, what));
+      if (cards[slot].commands.size() != first + 2 || cards[slot].responses_out != responses + 1)
+        tb_error($sformatf("slot %0d %s: %0d commands and %0d responses, expected CMD%0d and CMD12 with one answer",
+                           slot, what, cards[slot].commands.size() - first, cards[slot].responses_out - responses,
+                           item.index));
+      if ((write ? cards[slot].data_packets : cards[slot].read_packets_out) != packets + WINDOW_BLOCKS)
+        tb_error($sformatf("slot %0d %s: the window was cut", slot, what));
+
+      reg_write(slot_reg(slot, REG_CTRL), ctrl_value[slot] | 32'h8);
+      poll_int(slot, INT_ABORTED, 20000.0, what);
+      poll_status(slot, ST_BUSY, 0, 20000.0, what, ok);
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("slot %0d %s, ERR_STATUS after the abort", slot,
+                                                                     what));
+      cards[slot].keep_window = 0;
+      cards[slot].response_delay_min = 2;
+      cards[slot].response_delay_max = 12;
+      recover(slot);
+      reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h0D);
+    endtask
+
     // W1C against a hardware set: a clear that lands with or after the set must leave an edge on vif.cfg_irq.
     task w1c_sweep(int slot);
       logic [11:0] int_status_address = slot_reg(slot, REG_INT_STATUS);
@@ -3364,7 +3683,11 @@
           run_one(1, 0, 3);
           run_one(1, 1, 2);
           run_one(1, 0, 2);
+          invalid_codes_idle(1);
+          invalid_codes_busy(1);
           configure_slot(1, 0, 1);
+          invalid_codes_idle(1);
+          invalid_codes_busy(1);
           stalled_lane(1);
           symbols_while_host_owns(1);
           blocks_past_255(1, 0);
@@ -3499,6 +3822,11 @@
           check_partial_read(item);
           run_one(0, 0, 2);
           read_across_window(0);
+
+          configure_slot(0, 1, 0);
+          stop_behind_window(0, 0);
+          configure_slot(0, 0, 0);
+          stop_behind_window(0, 0);
         end
 
         // Long memory stalls while slot 1 builds its windows
@@ -3548,6 +3876,12 @@
           reg_expect(slot_reg(1, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS after the dropped FCRDY");
           run_one(1, 0, 2);
           data_after_abort_response(1);
+
+          // Slot 1 takes the writes, whose answers come later, because its branch ends first
+          configure_slot(1, 1, 0);
+          stop_behind_window(1, 1);
+          configure_slot(1, 0, 0);
+          stop_behind_window(1, 1);
         end
       join
     endtask
@@ -3742,6 +4076,7 @@
         int responses_before = cards[0].responses_out;
         int fcreq_before = cards[0].fcreq_count;
         int waited = 0;
+        int ticket;
 
         card_timing(0, 2, 0);
         cards[0].response_delay_min = 400;
@@ -3785,7 +4120,8 @@
                              cards[0].commands.size() - commands_before));
         reg_expect(slot_reg(0, REG_STATUS), 32'h22, 32'h32, "STATUS after the direct response");
 
-        // Without RESP_EXPECTED the command ends once taken, and the next is written until it is accepted
+        // Without RESP_EXPECTED the command ends once the link has read it, and the next is written until
+        // it is accepted
         reg_write(slot_reg(0, REG_INT_STATUS), 32'h1 << INT_CMD_DONE);
         reg_write(slot_reg(0, REG_CMD_ARG), 32'h5A5A_1013);
         reg_write(slot_reg(0, REG_CMD), {25'd0, 1'b0, 6'd0});
@@ -3793,11 +4129,19 @@
         waited = 0;
         status = RSP_SLVERR;
         while (status != RSP_OKAY && waited < 400) begin
+          ticket = cfg_issued;
           access(1, slot_reg(0, REG_CMD), {25'd0, 1'b1, 6'd13}, data, status);
           waited++;
         end
         req_gap_percent = 15;
         tb_note($sformatf("regs: CMD13 accepted on write %0d after CMD0", waited));
+        while (command_cycles[0].size() <= commands_before + 2 && core_cycle < cfg_result_accept[ticket] + 20000)
+          wait_cycles(1);
+        if (command_cycles[0].size() <= commands_before + 2)
+          tb_error("regs: CMD0 in the data phase never reached the card");
+        else if (cfg_result_accept[ticket] < command_cycles[0][commands_before + 2] - COMMAND_LEAD_CLOCKS)
+          tb_error($sformatf("regs: CMD13 accepted %0d clocks before the card took CMD0",
+                             command_cycles[0][commands_before + 2] - cfg_result_accept[ticket]));
         poll_int(0, INT_CMD_DONE, 20000.0, "CMD13 right after CMD0");
         reg_expect(slot_reg(0, REG_RESP_INDEX), 32'd13, 32'h3F, "RESP_INDEX after CMD0 and CMD13");
         reg_expect(slot_reg(0, REG_RESP_STATUS), card_status(6'd13, 32'h5A5A_1013), '1, "RESP_STATUS after CMD0 and CMD13");
@@ -3824,6 +4168,11 @@
       reg_read(slot_reg(0, REG_STATUS), data);
       run_one(0, 1, 2);
       reg_expect(slot_reg(0, REG_STATUS), {20'd0, data[11:8] + 4'd1, 8'd0}, 32'hF00, "TX_WINDOWS");
+
+      // Commands without response ahead of CTRL changes
+      for (int change = 0; change < 3; change++)
+        command_before_ctrl_change(0, change);
+      chain_before_ctrl_change(0);
       scan_clock_links();
     endtask
 
@@ -4948,6 +5297,192 @@
       end
     endtask
 
+    // SLOT DISABLED AT THE END OF A TURN
+    // Half duplex: ENABLE is cleared as soon as a write has ended, while the host's DIRSW is on its way
+    // and the card's DIRSW follows a few word clocks later. The card stops listening once the window's last
+    // EOP has reached it, because the link's outputs then hold still, and follows only the turn at the pins.
+    task disable_at_turn_end(int slot, bit rate_full);
+      string what = $sformatf("slot disabled as its write ends at %s rate", rate_full ? "full" : "half");
+      transfer item;
+      logic [31:0] data;
+      realtime off = 1.0 * rng.range(500, 3000);
+      int polls = 0;
+
+      tb_note($sformatf("slot %0d: %s, enabled again after %0.0f ns", slot, what, off));
+      configure_slot(slot, 0, rate_full);
+      card_timing(slot, 1, 1);
+      clear_interrupts(slot);
+      item = make_transfer(slot, 1, 1);
+      arm_card(item);
+      start_chain(slot, write_chain(slot, {item}));
+
+      req_gap_percent = 0;
+      data[ST_BUSY] = 1;
+      while (data[ST_BUSY] && polls < 5000) begin
+        reg_read(slot_reg(slot, REG_STATUS), data);
+        polls++;
+      end
+      fork
+        begin
+          realtime stop = $realtime + 500.0;
+          while (cards[slot].in_packet && $realtime < stop)
+            @(negedge vif.core_clk);
+          cards[slot].host_enabled = 0;
+        end
+      join_none
+      ctrl_value[slot][CTRL_ENABLE] = 0;
+      reg_write(slot_reg(slot, REG_CTRL), ctrl_value[slot]);
+      req_gap_percent = 15;
+      if (data[ST_BUSY])
+        tb_error($sformatf("slot %0d %s: BUSY stays 1", slot, what));
+      wait_ns(off);
+
+      // Lanes driven again before the link clock stops
+      if (cards[slot].owner == card_model::OWN_CARD || cards[slot].card_dirsw_cycle < cards[slot].host_dirsw_cycle)
+        tb_error($sformatf("slot %0d %s: the card still holds the lanes", slot, what));
+      else if ((slot ? vif.phy1_lane_dir : vif.phy0_lane_dir) !== 2'b11)
+        tb_error($sformatf("slot %0d %s: lane_dir %b with ENABLE 0 after the card's DIRSW", slot, what,
+                           slot ? vif.phy1_lane_dir : vif.phy0_lane_dir));
+
+      ctrl_value[slot][CTRL_ENABLE] = 1;
+      reg_write(slot_reg(slot, REG_CTRL), ctrl_value[slot]);
+      cards[slot].host_enabled = 1;
+      wait_pins(slot, 2'b11, rate_full, 2000.0);
+      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h1 << INT_XFER_DONE | 32'h1 << INT_CMD_DONE, 32'h1F,
+                 $sformatf("%s, INT_STATUS", what));
+      clear_interrupts(slot);
+      direct_command(slot, 6'd13, 32'h0000_3E13 + rate_full, 1);
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, ERR_STATUS after the next command", what));
+      wait_card_quiet(slot, 20000.0);
+      if (cards[slot].write_transfers == 0)
+        tb_error($sformatf("slot %0d %s: the card never took the write", slot, what));
+    endtask
+
+    // COMMAND AHEAD OF A CTRL CHANGE
+    // A command without response has ended once BUSY reads 0, so it must reach the card whole, at the rate
+    // and duplex in which it was written, before a CTRL write issued at once can change or gate the link.
+    // The pins are watched until the card has taken the command, and the card then stops listening,
+    // because the link may stop or switch.
+    task watch_command_pins(int slot, int first, logic [1:0] direction, bit rate_full, string what);
+      realtime stop = $realtime + 5000.0;
+      bit moved = 0;
+      while (cards[slot].commands.size() <= first && $realtime < stop) begin
+        logic [1:0] lane_dir = slot ? vif.phy1_lane_dir : vif.phy0_lane_dir;
+        logic rate = slot ? vif.phy1_rate_full : vif.phy0_rate_full;
+        if (!moved && (lane_dir !== direction || rate !== rate_full)) begin
+          tb_error($sformatf("slot %0d %s: lane_dir %b rate_full %b before the command reached the card", slot, what,
+                             lane_dir, rate));
+          moved = 1;
+          cards[slot].check_dir = 0;
+          if ($realtime + 150.0 < stop)
+            stop = $realtime + 150.0;
+        end
+        @(negedge vif.core_clk);
+      end
+      cards[slot].host_enabled = 0;
+      cards[slot].check_dir = 0;
+      cards[slot].in_packet = 0;
+      if (cards[slot].commands.size() <= first)
+        tb_error($sformatf("slot %0d %s: the command never reached the card", slot, what));
+      else if (cards[slot].commands[first].index != 6'd0 || cards[slot].commands[first].flags != 0)
+        tb_error($sformatf("slot %0d %s: the card took CMD%0d flags %h", slot, what, cards[slot].commands[first].index,
+                           cards[slot].commands[first].flags));
+    endtask
+
+    // Change 0 sets RATE_FULL, 1 clears FULL_DUPLEX, 2 clears ENABLE and sets it again 0.85 us later
+    task command_before_ctrl_change(int slot, int change);
+      string what = change == 0 ? "CMD0, then RATE_FULL set" : change == 1 ? "CMD0, then FULL_DUPLEX cleared" :
+                                  "CMD0, then ENABLE cleared";
+      logic [31:0] data;
+      logic [31:0] next;
+      int first = cards[slot].commands.size();
+
+      tb_note($sformatf("slot %0d: %s", slot, what));
+      configure_slot(slot, 1, 0);
+      clear_interrupts(slot);
+      next = ctrl_value[slot];
+      next[change == 0 ? CTRL_RATE_FULL : change == 1 ? CTRL_FULL_DUPLEX : CTRL_ENABLE] = change == 0;
+      reg_write(slot_reg(slot, REG_CMD_ARG), 32'h0);
+      req_gap_percent = 0;
+      fork
+        watch_command_pins(slot, first, 2'b01, 0, what);
+        begin
+          reg_write(slot_reg(slot, REG_CMD), {25'd0, 1'b0, 6'd0});
+          data[ST_BUSY] = 1;
+          for (int polls = 0; data[ST_BUSY] && polls < 5000; polls++)
+            reg_read(slot_reg(slot, REG_STATUS), data);
+          if (data[ST_BUSY])
+            tb_error($sformatf("slot %0d %s: BUSY stays 1", slot, what));
+          ctrl_value[slot] = next;
+          reg_write(slot_reg(slot, REG_CTRL), next);
+          // The link's outputs hold still once the gate has closed
+          if (change == 2) begin
+            wait_ns(100.0);
+            cards[slot].host_enabled = 0;
+            wait_ns(750.0);
+            if (cards[slot].commands.size() <= first)
+              tb_error($sformatf("slot %0d %s: the command was still in the link when ENABLE was set again", slot,
+                                 what));
+          end
+        end
+      join
+      req_gap_percent = 15;
+
+      // The change reaches the pins before the slot is set back
+      for (int waited = 0; waited < 2000 && change < 2; waited++) begin
+        if ((slot ? {vif.phy1_lane_dir, vif.phy1_rate_full} : {vif.phy0_lane_dir, vif.phy0_rate_full}) !== 3'b010)
+          break;
+        @(negedge vif.core_clk);
+      end
+      configure_slot(slot, 1, 0);
+      wait_ns(500.0);
+      reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, $sformatf("%s, INT_STATUS", what));
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, ERR_STATUS", what));
+      if (cards[slot].commands.size() != first + 1)
+        tb_error($sformatf("slot %0d %s: %0d commands reached the card, expected CMD0", slot, what,
+                           cards[slot].commands.size() - first));
+    endtask
+
+    // A chain whose last set is a command without response ends only once that command has left
+    task chain_before_ctrl_change(int slot);
+      string what = "chain ending in CMD0, then RATE_FULL set";
+      transfer sets [$];
+      transfer last;
+      logic [31:0] data;
+      int first = cards[slot].commands.size();
+      bit raised;
+
+      tb_note($sformatf("slot %0d: %s", slot, what));
+      configure_slot(slot, 1, 0);
+      clear_interrupts(slot);
+      last = make_command(slot, 6'd0);
+      last.response = 0;
+      sets = {make_command(slot, 6'd13), last};
+      reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h1 << INT_XFER_DONE);
+      req_gap_percent = 0;
+      fork
+        watch_command_pins(slot, first + 1, 2'b01, 0, what);
+        begin
+          start_chain(slot, write_chain(slot, sets));
+          wait_irq(slot, 20000.0, raised);
+          ctrl_value[slot][CTRL_RATE_FULL] = 1;
+          reg_write(slot_reg(slot, REG_CTRL), ctrl_value[slot]);
+        end
+      join
+      req_gap_percent = 15;
+
+      configure_slot(slot, 1, 0);
+      reg_read(slot_reg(slot, REG_INT_STATUS), data);
+      if (!raised || data[4:0] != (5'h1 << INT_XFER_DONE | 5'h1 << INT_CMD_DONE))
+        tb_error($sformatf("slot %0d %s: INT_STATUS %h", slot, what, data));
+      reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, $sformatf("%s, ERR_STATUS", what));
+      reg_expect(slot_reg(slot, REG_RESP_INDEX), 32'd13, 32'h3F, $sformatf("%s, RESP_INDEX", what));
+      wait_ns(500.0);
+      check_commands(slot, first, sets);
+      clear_interrupts(slot);
+      reg_write(slot_reg(slot, REG_INT_ENABLE), 32'h0D);
+    endtask
+
     // FINISH
     task finish_bench();
       $display("checks: %0d errors; AXI reads %0d writes %0d descriptor fetches %0d RREADY gaps %0d",
--- a/tb/bergamot_sdhc_tb_models.sv
+++ b/tb/bergamot_sdhc_tb_models.sv
@@ -81,6 +81,8 @@
     bit     abort_expected = 0;
     bit     respond [64];
     bit     mute = 0;              // answers no command, data commands included
+    bit     keep_window = 0;       // a command lets the read window on the wire run to its last EOP
+    bit     withhold_window = 0;   // takes the host's FCRDY and sends no window
 
     // Injection requests, each used once
     bit     inject_res_crc7 = 0;
@@ -88,6 +90,8 @@
     bit     inject_res_bad_symbol = 0;
     int     inject_data_crc16_block = -1;
     int     inject_data_bad_symbol_block = -1;
+    int     inject_data_false_eop_block = -1;
+    logic [9:0] false_eop_code = 10'h000;  // sent raw ahead of that block's EOP
     bit     inject_double_grant = 0;
     bit     grant_at_turn = 0;     // FCRDY on the first word of the next turn, as early as the host allows
     word_t  stray_words [$];       // sent in the words right after the card's next DIRSW
@@ -399,6 +403,19 @@
           inject_data_bad_symbol_block = -1;
         end
         queue_packet(body, bad_index, MARK_READ);
+        if (block == inject_data_false_eop_block) begin
+          word_t eop = transmit_queue.pop_back();
+          word_t false_eop = eop;
+          if (!full_duplex) begin
+            false_eop.lane0.raw = 1;
+            false_eop.lane0.code = false_eop_code;
+          end
+          false_eop.lane1.raw = 1;
+          false_eop.lane1.code = false_eop_code;
+          transmit_queue.push_back(false_eop);
+          transmit_queue.push_back(eop);
+          inject_data_false_eop_block = -1;
+        end
       end
       read_queued += blocks;
       read_windows_sent++;
@@ -487,7 +504,8 @@
       // Every command ends the card's transfer, with its grants and the rest of a read window
       if (data_follows && (write_active || read_active) && !abort_expected)
         fail("data command while a transfer is open");
-      cut_read_window();
+      if (!keep_window)
+        cut_read_window();
       clear_transfer();
 
       if (data_follows && write) begin
@@ -684,7 +702,7 @@
           if (!read_active || read_pending) begin
             if (!abort_expected)
               fail("FCRDY from the host with no read window owed");
-          end else begin
+          end else if (!withhold_window) begin
             read_pending = 1;
             read_due = cycle + rng.range(read_delay_min, read_delay_max);
           end
@@ -755,11 +773,21 @@
       int status0;
       int status1;
 
+      // A turn change on its way when the host's gate closes still completes at the pins, so the card
+      // takes a DIRSW and the lanes coming back while it ignores everything else.
       if (!host_enabled) begin
         rx_locked[0] = 0;
         rx_locked[1] = 0;
         dir_synced = 0;
         grace_until = cycle + 16;
+        if (!full_duplex && owner == OWN_HOST && lane_dir === 2'b11) begin
+          bit positive = 0;
+          if (acquire_8b10b(tx_sym0, positive, k0, value0) && acquire_8b10b(tx_sym1, positive, k1, value1) &&
+              k0 && k1 && value0 == K_DIRSW && value1 == K_DIRSW && !in_packet)
+            handle_control(K_DIRSW);
+        end
+        if (!full_duplex && owner == OWN_RETURNING && cycle > card_dirsw_cycle && lane_dir === 2'b11)
+          owner = OWN_HOST;
         return;
       end
 
--- a/tb/bergamot_sdhc_tb_pkg.sv
+++ b/tb/bergamot_sdhc_tb_pkg.sv
@@ -67,7 +67,9 @@
   localparam int ERR_TIMEOUT     = 7;
 
   localparam int RESPONSE_TIMEOUT_CLOCKS = 65536;
-  localparam int TIMEOUT_TAKE_CLOCKS = 64;      // CMD write to the core side's timer start, and the interrupt
+  localparam int TIMEOUT_TAKE_CLOCKS = 64;      // EOP of the command at the card to the interrupt
+  localparam int COMMAND_LEAD_CLOCKS = 48;      // command's last entry read up to three half-rate word clocks before that EOP
+  localparam int GRANT_LEAD_CLOCKS = 64;        // window grant to its FCRDY at the card, at full rate
 
   localparam logic [1:0] RSP_OKAY   = 2'b00;
   localparam logic [1:0] RSP_SLVERR = 2'b10;
@@ -243,6 +245,20 @@
     return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
   endfunction
 
+  // K.x.7 with the 6b block of one disparity and the 4b block of the other, invalid at both disparities.
+  // K27 comes last, so that a packet wrongly opened by one of its forms runs into the next real packet.
+  localparam int MIXED_K7_X [4] = '{23, 29, 30, 27};
+
+  function automatic logic [9:0] mixed_k7_code(int x, bit positive_six);
+    logic [5:0] six = code6_negative(x);
+    logic [3:0] four = 4'b0111;
+    if (positive_six) begin
+      six = ~six;
+      four = 4'b1000;
+    end
+    return {four[0], four[1], four[2], four[3], six[0], six[1], six[2], six[3], six[4], six[5]};
+  endfunction
+
   // Decode table: per code, whether it is legal at each disparity, its value and the disparity after it.
   typedef struct packed {
     logic       valid_negative;
@@ -443,6 +459,8 @@
     code = encode_8b10b(K_IDL, 1, positive);
     if (code != 10'h283 || positive)
       tb_error($sformatf("model: K28.5 at RD+ is %03x", code));
+    if (mixed_k7_code(27, 1) != 10'h064 || mixed_k7_code(27, 0) != 10'h39B)
+      tb_error($sformatf("model: mixed K27.7 codes %03x and %03x", mixed_k7_code(27, 1), mixed_k7_code(27, 0)));
     positive = 0;
     code = encode_8b10b(8'hB5, 0, positive);
     if (code != 10'h155 || positive)
@@ -466,6 +484,12 @@
         end
       end
     end
+    foreach (MIXED_K7_X[i])
+      for (int form = 0; form < 2; form++) begin
+        code = mixed_k7_code(MIXED_K7_X[i], form[0]);
+        if (decode_table[code].valid_negative || decode_table[code].valid_positive)
+          tb_error($sformatf("model: mixed K%0d.7 code %03x decodes", MIXED_K7_X[i], code));
+      end
   endfunction
 
 endpackage
