diff --git a/tb/bergamot_sdhc_tb.sv b/tb/bergamot_sdhc_tb.sv
index 83c2cd6..2599d30 100644
--- a/tb/bergamot_sdhc_tb.sv
+++ b/tb/bergamot_sdhc_tb.sv
@@ -153,12 +153,19 @@ module bergamot_sdhc_tb;
     forever #6.41 phy0_clk_half = ~phy0_clk_half;
   end
 
-  // An unused slot's PHY may leave both of its clocks stopped low
+  // An unused slot's PHY may leave both of its clocks stopped low. Either PHY 1 clock can also stop on its
+  // own, by skipping its rising edges, so that a stop never shortens a phase.
   initial begin
     #2.459;
     forever begin
       #3.205;
-      phy1_clk_full = tif.phy1_clocks_stopped ? 1'b0 : ~phy1_clk_full;
+      if (tif.phy1_clocks_stopped)
+        phy1_clk_full = 1'b0;
+      else if (phy1_clk_full || !tif.phy1_full_stopped) begin
+        phy1_clk_full = ~phy1_clk_full;
+        if (phy1_clk_full)
+          tif.phy1_full_rises++;
+      end
     end
   end
 
@@ -166,7 +173,13 @@ module bergamot_sdhc_tb;
     #0.871;
     forever begin
       #6.41;
-      phy1_clk_half = tif.phy1_clocks_stopped ? 1'b0 : ~phy1_clk_half;
+      if (tif.phy1_clocks_stopped)
+        phy1_clk_half = 1'b0;
+      else if (phy1_clk_half || !tif.phy1_half_stopped) begin
+        phy1_clk_half = ~phy1_clk_half;
+        if (phy1_clk_half)
+          tif.phy1_half_rises++;
+      end
     end
   end
 
diff --git a/tb/bergamot_sdhc_tb_bench.sv b/tb/bergamot_sdhc_tb_bench.sv
index 92a4399..d5b9cdc 100644
--- a/tb/bergamot_sdhc_tb_bench.sv
+++ b/tb/bergamot_sdhc_tb_bench.sv
@@ -26,6 +26,9 @@ package bergamot_sdhc_tb_bench;
     bit          cfg_busy = 0;
     logic [5:0]  next_tag = 0;
     logic [32:0] rsp_flits [$];
+    longint      rsp_cycles [$];       // edge that took each response flit
+    longint      last_rsp_cycle = 0;
+    realtime     negedge_time = 0;
     logic        sampled_req_valid = 0;
     logic        sampled_req_ready = 0;
     logic        sampled_req_last = 0;
@@ -51,9 +54,11 @@ package bergamot_sdhc_tb_bench;
       forever begin
         @(negedge vif.core_clk);
         core_cycle++;
+        negedge_time = $realtime;
         if (vif.core_rst_n !== 1'b1) begin
           vif.cfg_rsp_ready = 0;
           rsp_flits = {};
+          rsp_cycles = {};
           in_request = 0;
           requests_done = 0;
           responses_done = 0;
@@ -73,6 +78,7 @@ package bergamot_sdhc_tb_bench;
           end
           if (sampled_rsp_valid === 1'b1 && vif.cfg_rsp_ready) begin
             rsp_flits.push_back({sampled_rsp_last, sampled_rsp_data});
+            rsp_cycles.push_back(core_cycle);
             if (sampled_rsp_last)
               responses_done++;
             if (responses_done > requests_done)
@@ -151,6 +157,7 @@ package bergamot_sdhc_tb_bench;
         end
       end
       {last, data} = rsp_flits.pop_front();
+      last_rsp_cycle = rsp_cycles.pop_front();
     endtask
 
     task lock_cfg();
@@ -873,6 +880,671 @@ package bergamot_sdhc_tb_bench;
       end
     endfunction
 
+    // RATE SWITCH
+    // Requests here are timed by the clock edges that took their flits. A write takes effect, and a read
+    // samples, between the edge that took its last request flit and the edge before its response was
+    // taken, so every expectation below holds whatever the port's latency is.
+    typedef struct {
+      logic [1:0]  status;
+      logic [31:0] data;
+      longint      header;    // edge that took the header flit
+      longint      taken;     // edge that took the last request flit
+      longint      answered;  // edge that took the last response flit
+    } timed_t;
+
+    localparam int SWITCH_IDLE = 0;
+    localparam int SWITCH_OPEN = 1;
+    localparam int SWITCH_UNKNOWN = 2;
+
+    typedef struct {
+      int     state;
+      longint taken;      // the changing write
+      longint answered;
+      bit     reported;   // a read inside this switch already missed it
+    } switch_t;
+
+    switch_t     switch_state [2];
+    logic [31:0] ctrl_model [2];
+
+    task drive_flit(logic [31:0] data, bit last, output longint taken);
+      bit ready;
+      int waited = 0;
+      vif.cfg_req_valid = 1;
+      vif.cfg_req_data = data;
+      vif.cfg_req_last = last;
+      forever begin
+        #0.05;
+        ready = vif.cfg_req_ready === 1'b1 && vif.core_rst_n === 1'b1;
+        @(negedge vif.core_clk);
+        #0.002;
+        if (ready)
+          break;
+        waited++;
+        if (waited > 200000) begin
+          tb_error("cfg: request flit never accepted");
+          break;
+        end
+      end
+      taken = core_cycle;
+      vif.cfg_req_valid = 0;
+      vif.cfg_req_data = rng.next();
+      vif.cfg_req_last = rng.chance(50);
+    endtask
+
+    // Returns just after the falling edge that ends cycle, or after the next one if that has passed
+    task wait_edge(longint cycle);
+      #0.001;
+      if ($realtime - negedge_time > 0.005) begin
+        @(negedge vif.core_clk);
+        #0.002;
+      end
+      while (core_cycle < cycle) begin
+        @(negedge vif.core_clk);
+        #0.002;
+      end
+    endtask
+
+    // The header goes out at the falling edge that ends cycle launch, or at once if that has passed.
+    task timed_access(bit write, logic [11:0] address, logic [31:0] value, longint launch, output timed_t result);
+      logic [31:0] header;
+      logic [31:0] flit;
+      logic [31:0] data;
+      longint      header_edge;
+      longint      taken_edge;
+      logic [5:0]  tag;
+      bit          last;
+
+      lock_cfg();
+      tag = next_tag;
+      next_tag++;
+      wait_edge(launch);
+      header = {write ? 2'b10 : 2'b01, tag, 12'h000, address[11:2], 2'(rng.next())};
+      drive_flit(header, !write, header_edge);
+      taken_edge = header_edge;
+      if (write)
+        drive_flit(value, 1, taken_edge);
+      get_flit(flit, last);
+      check_response_header(flit, header[31:30], tag);
+      data = 0;
+      if (write && !last)
+        tb_error($sformatf("cfg: write response to %h has more than one flit", address));
+      if (!write) begin
+        if (last)
+          tb_error($sformatf("cfg: read response to %h has no data flit", address));
+        else
+          get_flit(data, last);
+      end
+      unlock_cfg();
+      result.status = flit[1:0];
+      result.data = data;
+      result.header = header_edge;
+      result.taken = taken_edge;
+      result.answered = last_rsp_cycle;
+    endtask
+
+    // 1: must see the switch, 0: must not, -1: either. Offsets up to 63 clocks after RATE_FULL changed
+    // are inside the switch and 65 on are past it with both PHY clocks running. The window's wording
+    // leaves clock 64 open.
+    function int switch_expect(int slot, longint first, longint last);
+      if (switch_state[slot].state == SWITCH_IDLE)
+        return 0;
+      if (switch_state[slot].state == SWITCH_UNKNOWN)
+        return -1;
+      if (last - 1 - switch_state[slot].taken <= 63)
+        return 1;
+      if (first - (switch_state[slot].answered - 1) >= 65)
+        return 0;
+      return -1;
+    endfunction
+
+    function longint switch_offset(int slot, longint taken);
+      return switch_state[slot].state == SWITCH_OPEN ? taken - switch_state[slot].taken : -1;
+    endfunction
+
+    task switch_write(int slot, logic [31:0] value, longint launch, output timed_t result, output int expected);
+      bit change = value[CTRL_RATE_FULL] != ctrl_model[slot][CTRL_RATE_FULL];
+      longint offset;
+
+      timed_access(1, slot_reg(slot, REG_CTRL), value, launch, result);
+      offset = switch_offset(slot, result.taken);
+      expected = change ? switch_expect(slot, result.taken, result.answered) : 0;
+      if (result.status != RSP_OKAY && result.status != RSP_SLVERR)
+        tb_error($sformatf("slot %0d: CTRL write %h answered %s", slot, value, status_name(result.status)));
+      else if (expected == 1 && result.status != RSP_SLVERR)
+        tb_error($sformatf("slot %0d: CTRL write %h changing RATE_FULL %0d clocks after the switching write answered OKAY, expected SLVERR",
+                           slot, value, offset));
+      else if (expected == 0 && result.status != RSP_OKAY)
+        tb_error($sformatf("slot %0d: CTRL write %h %s RATE_FULL %s answered SLVERR, expected OKAY", slot, value,
+                           change ? "changing" : "keeping", offset < 0 ? "with no switch in progress" :
+                           $sformatf("%0d clocks after the switching write", offset)));
+      // A write that must be refused leaves the model as it was, so the CTRL read-back checks it too.
+      if (expected != 1 && result.status == RSP_OKAY) begin
+        ctrl_model[slot] = value & 32'h7;
+        if (change) begin
+          switch_state[slot].state = SWITCH_OPEN;
+          switch_state[slot].taken = result.taken;
+          switch_state[slot].answered = result.answered;
+          switch_state[slot].reported = 0;
+        end
+      end
+    endtask
+
+    task switch_status(int slot, longint launch, output timed_t result);
+      int expected;
+      bit switching;
+
+      timed_access(0, slot_reg(slot, REG_STATUS), 0, launch, result);
+      expected = switch_expect(slot, result.header, result.answered);
+      switching = result.data[ST_SWITCHING];
+      if (result.status != RSP_OKAY)
+        tb_error($sformatf("slot %0d: STATUS read answered %s", slot, status_name(result.status)));
+      else if (expected == 1 && !switching && !switch_state[slot].reported) begin
+        tb_error($sformatf("slot %0d: RATE_SWITCHING reads 0 at most %0d clocks after the switching write", slot,
+                           result.answered - 1 - switch_state[slot].taken));
+        switch_state[slot].reported = 1;
+      end
+      else if (expected == 0 && switching)
+        tb_error($sformatf("slot %0d: RATE_SWITCHING reads 1 %s", slot, switch_state[slot].state == SWITCH_IDLE ?
+                           "with no switch in progress" : $sformatf("at least %0d clocks after the switching write",
+                           result.header - switch_state[slot].answered + 1)));
+      if (!switching && expected != 1 && switch_state[slot].state != SWITCH_IDLE) begin
+        switch_state[slot].state = SWITCH_IDLE;
+        if (result.data[ST_RATE_FULL] !== ctrl_model[slot][CTRL_RATE_FULL])
+          tb_error($sformatf("slot %0d: switch over with RATE_IS_FULL %b and RATE_FULL %b", slot, result.data[ST_RATE_FULL],
+                             ctrl_model[slot][CTRL_RATE_FULL]));
+      end
+    endtask
+
+    task switch_ctrl_check(int slot, string what);
+      timed_t result;
+      timed_access(0, slot_reg(slot, REG_CTRL), 0, 0, result);
+      if (result.status != RSP_OKAY || result.data[3:0] !== ctrl_model[slot][3:0])
+        tb_error($sformatf("slot %0d %s: CTRL reads %h (%s), expected %h", slot, what, result.data,
+                           status_name(result.status), ctrl_model[slot][3:0]));
+    endtask
+
+    // Reads STATUS until the switch is seen to be over
+    task switch_settle(int slot);
+      timed_t result;
+      longint start = core_cycle;
+      do begin
+        switch_status(slot, 0, result);
+        if (result.header - start > 20000) begin
+          tb_error($sformatf("slot %0d: RATE_SWITCHING never fell", slot));
+          switch_state[slot].state = SWITCH_IDLE;
+          break;
+        end
+      end while (switch_state[slot].state != SWITCH_IDLE || result.data[ST_SWITCHING]);
+    endtask
+
+    // Takes over from routine accesses, which leave the switch state unknown
+    task switch_begin(int slot);
+      timed_t result;
+      timed_access(0, slot_reg(slot, REG_CTRL), 0, 0, result);
+      ctrl_model[slot] = result.data & 32'h7;
+      switch_state[slot].state = SWITCH_UNKNOWN;
+      switch_settle(slot);
+    endtask
+
+    // Brings the slot to CTRL value with no switch in progress
+    task switch_prepare(int slot, logic [31:0] value);
+      timed_t result;
+      int expected;
+      switch_settle(slot);
+      if (ctrl_model[slot] != value) begin
+        switch_write(slot, value, 0, result, expected);
+        switch_settle(slot);
+      end
+    endtask
+
+    // A change, then its reversal at every offset the port allows, until the reversal falls past the window.
+    // The reversal also carries changes of other fields, which a refusal must leave out.
+    // Reset by a function call, because the two-state simulator carries values assigned right before a
+    // suspending loop past the loop as constants.
+    bit     sweep_covered [longint];
+    longint sweep_lowest;
+    longint sweep_highest;
+    longint sweep_refused;
+    longint sweep_accepted;
+    int     sweep_past;
+    int     sweep_trials;
+    longint sweep_band_low;    // reversals that the bounds leave open
+    longint sweep_band_high;
+
+    function void sweep_clear();
+      sweep_band_low = -1;
+      sweep_band_high = -1;
+      sweep_covered.delete();
+      sweep_lowest = 0;
+      sweep_highest = 0;
+      sweep_refused = -1;
+      sweep_accepted = -1;
+      sweep_past = 0;
+      sweep_trials = 0;
+    endfunction
+
+    task reversal_sweep(int slot, bit from_full);
+      logic [31:0] base = ctrl_model[slot];
+
+      base[CTRL_RATE_FULL] = from_full;
+      sweep_clear();
+      for (int target = 1; target < 300 && sweep_past < 2; target++) begin
+        timed_t change;
+        timed_t reversal;
+        timed_t status;
+        logic [31:0] second;
+        int expected;
+        longint offset;
+
+        switch_prepare(slot, base);
+        switch_write(slot, base ^ 32'h2, 0, change, expected);
+        if (change.status == RSP_OKAY) begin
+          case (target % 4)
+            0: second = base;
+            1: second = base ^ 32'h4;
+            2: second = base | 32'h8;
+            default: second = (base ^ 32'h4 | 32'h8) & ~32'h1;
+          endcase
+          switch_write(slot, second, change.taken + target - 2, reversal, expected);
+          offset = reversal.taken - change.taken;
+          if (sweep_trials == 0 || offset < sweep_lowest)
+            sweep_lowest = offset;
+          if (offset > sweep_highest)
+            sweep_highest = offset;
+          sweep_covered[offset] = 1;
+          sweep_trials++;
+          if (expected == 0)
+            sweep_past++;
+          if (expected < 0 && sweep_band_low < 0)
+            sweep_band_low = offset;
+          if (expected < 0)
+            sweep_band_high = offset;
+          if (reversal.status == RSP_SLVERR && offset > sweep_refused)
+            sweep_refused = offset;
+          if (reversal.status == RSP_OKAY && (sweep_accepted < 0 || offset < sweep_accepted))
+            sweep_accepted = offset;
+          switch_status(slot, 0, status);
+          switch_ctrl_check(slot, $sformatf("after a reversal %0d clocks into the switch", offset));
+
+          // First reversal once RATE_SWITCHING has fallen
+          if (reversal.status == RSP_SLVERR) begin
+            switch_settle(slot);
+            switch_write(slot, second, 0, reversal, expected);
+            switch_ctrl_check(slot, "after the reversal past the switch");
+          end
+          switch_settle(slot);
+        end
+      end
+      for (longint offset = sweep_lowest; offset <= sweep_highest; offset++)
+        if (!sweep_covered.exists(offset))
+          tb_error($sformatf("slot %0d: no reversal landed %0d clocks after the change", slot, offset));
+      if (sweep_past < 2)
+        tb_error($sformatf("slot %0d: reversals never reached past the switch", slot));
+      tb_note($sformatf("slot %0d from %s rate: %0d reversals at offsets %0d to %0d, last refused %0d, first accepted %0d, bounds open from %0d to %0d",
+                        slot, from_full ? "full" : "half", sweep_trials, sweep_lowest, sweep_highest, sweep_refused, sweep_accepted,
+                        sweep_band_low, sweep_band_high));
+    endtask
+
+    // Writes that keep RATE_FULL go through during the switch and do not extend it
+    task keep_writes(int slot);
+      logic [31:0] base = ctrl_model[slot] & ~32'h1;
+      timed_t result;
+      int expected;
+
+      switch_prepare(slot, base);
+      switch_write(slot, base ^ 32'h2, 0, result, expected);
+      switch_write(slot, ctrl_model[slot] | 32'h1, 0, result, expected);
+      switch_ctrl_check(slot, "after ENABLE set in the switch");
+      switch_write(slot, ctrl_model[slot] ^ 32'h4 | 32'h8, 0, result, expected);
+      switch_ctrl_check(slot, "after FULL_DUPLEX changed in the switch");
+      switch_status(slot, 0, result);
+      switch_write(slot, ctrl_model[slot] ^ 32'h2, 0, result, expected);
+      switch_ctrl_check(slot, "after a reversal behind writes that kept RATE_FULL");
+      switch_settle(slot);
+      switch_prepare(slot, base);
+    endtask
+
+    // One slot switches while the other takes a change at a range of offsets
+    task other_slot_sweep(int slot);
+      int other = 1 - slot;
+      logic [31:0] base [2];
+      base[0] = ctrl_model[0];
+      base[1] = ctrl_model[1];
+      for (int target = 1; target <= 72; target += 3) begin
+        timed_t change;
+        timed_t result;
+        int expected;
+
+        switch_prepare(slot, base[slot]);
+        switch_prepare(other, base[other]);
+        switch_write(slot, base[slot] ^ 32'h2, 0, change, expected);
+        switch_write(other, base[other] ^ 32'h2, change.taken + target - 2, result, expected);
+        switch_write(slot, ctrl_model[slot] ^ 32'h2, 0, result, expected);
+        switch_status(other, 0, result);
+        switch_settle(slot);
+        switch_settle(other);
+      end
+      switch_prepare(slot, base[slot]);
+      switch_prepare(other, base[other]);
+    endtask
+
+    task both_slots_switch();
+      timed_t result;
+      int expected;
+      switch_prepare(0, ctrl_model[0]);
+      switch_prepare(1, ctrl_model[1]);
+      switch_write(0, ctrl_model[0] ^ 32'h2, 0, result, expected);
+      switch_write(1, ctrl_model[1] ^ 32'h2, 0, result, expected);
+      switch_write(0, ctrl_model[0] ^ 32'h2, 0, result, expected);
+      switch_write(1, ctrl_model[1] ^ 32'h2, 0, result, expected);
+      switch_write(0, ctrl_model[0] ^ 32'h4, 0, result, expected);
+      switch_write(1, ctrl_model[1] ^ 32'h4, 0, result, expected);
+      switch_status(0, 0, result);
+      switch_status(1, 0, result);
+      switch_ctrl_check(0, "with both slots switching");
+      switch_ctrl_check(1, "with both slots switching");
+      switch_settle(0);
+      switch_settle(1);
+      switch_write(0, ctrl_model[0] ^ 32'h6, 0, result, expected);
+      switch_write(1, ctrl_model[1] ^ 32'h6, 0, result, expected);
+      switch_settle(0);
+      switch_settle(1);
+      switch_ctrl_check(0, "after both switches");
+      switch_ctrl_check(1, "after both switches");
+    endtask
+
+    // Pulses core_rst_n from the end of cycle launch. A STATUS read of the slot waits at the pins through the
+    // pulse and goes in on the first cycle that cfg_req_ready allows. RATE_FULL is 1 and the count 0 from the
+    // release, so RATE_SWITCHING must follow RATE_IS_FULL alone.
+    task switch_reset_pulse(int slot, longint launch, int pulse_cycles, string what, output bit open);
+      logic [11:0] address = slot_reg(slot, REG_STATUS);
+      logic [31:0] flit;
+      logic [31:0] data;
+      logic [5:0] tag;
+      int waited = 0;
+      bit last;
+
+      lock_cfg();
+      tag = next_tag;
+      wait_edge(launch);
+      vif.core_rst_n = 0;
+      cards[0].host_enabled = 0;
+      cards[1].host_enabled = 0;
+      vif.cfg_req_valid = 1;
+      vif.cfg_req_data = {2'b01, tag, 12'h000, address[11:2], 2'b00};
+      vif.cfg_req_last = 1;
+      wait_edge(launch + pulse_cycles);
+      vif.core_rst_n = 1;
+      forever begin
+        #0.05;
+        last = vif.cfg_req_ready === 1'b1;
+        @(negedge vif.core_clk);
+        if (last)
+          break;
+        waited++;
+        if (waited > 20000) begin
+          tb_error($sformatf("%s: cfg_req_ready never returned", what));
+          break;
+        end
+      end
+      vif.cfg_req_valid = 0;
+      get_flit(flit, last);
+      check_response_header(flit, 2'b01, tag);
+      get_flit(data, last);
+      next_tag = tag + 1;
+      unlock_cfg();
+
+      // The other slot may now switch back to full rate
+      ctrl_model[0] = 32'h2;
+      ctrl_model[1] = 32'h2;
+      switch_state[0].state = SWITCH_UNKNOWN;
+      switch_state[1].state = SWITCH_UNKNOWN;
+      open = data[ST_SWITCHING];
+      if (flit[1:0] != RSP_OKAY || data[ST_SWITCHING] !== !data[ST_RATE_FULL])
+        tb_error($sformatf("%s: first STATUS read %s %h, RATE_SWITCHING expected %b with RATE_IS_FULL %b and RATE_FULL 1",
+                           what, status_name(flit[1:0]), data, !data[ST_RATE_FULL], data[ST_RATE_FULL]));
+      switch_ctrl_check(slot, {what, ", first CTRL read"});
+    endtask
+
+    // Checks one STATUS read taken after a core reset and before any accepted change of RATE_FULL
+    task switch_reset_status(int slot, string what, output bit open);
+      timed_t result;
+      timed_access(0, slot_reg(slot, REG_STATUS), 0, 0, result);
+      open = result.data[ST_SWITCHING];
+      if (result.status != RSP_OKAY || result.data[ST_SWITCHING] !== !result.data[ST_RATE_FULL])
+        tb_error($sformatf("slot %0d %s: STATUS reads %s %h, RATE_SWITCHING expected %b with RATE_IS_FULL %b and RATE_FULL 1",
+                           slot, what, status_name(result.status), result.data, !result.data[ST_RATE_FULL],
+                           result.data[ST_RATE_FULL]));
+    endtask
+
+    // Changes of RATE_FULL between STATUS reads, until one is accepted. A change that follows a read of 0 must be
+    // accepted. One accepted right after a read of 1 may have met the fall of RATE_SWITCHING, so it is only noted.
+    // The count is a member cleared by a function call, because the two-state simulator would carry a local
+    // initial value past the loop as a constant.
+    int reset_refused;
+
+    function void reset_refused_clear();
+      reset_refused = 0;
+    endfunction
+
+    task switch_after_reset(int slot, bit open, string what);
+      timed_t change;
+      longint start = core_cycle;
+
+      reset_refused_clear();
+      forever begin
+        timed_access(1, slot_reg(slot, REG_CTRL), 32'h4, 0, change);
+        if (change.status == RSP_OKAY)
+          break;
+        if (change.status != RSP_SLVERR) begin
+          tb_error($sformatf("slot %0d %s: CTRL write answered %s", slot, what, status_name(change.status)));
+          break;
+        end
+        if (!open)
+          tb_error($sformatf("slot %0d %s: change of RATE_FULL refused after RATE_SWITCHING read 0", slot, what));
+        if (reset_refused == 0)
+          switch_ctrl_check(slot, {what, ", after a refused change"});
+        reset_refused++;
+        switch_reset_status(slot, what, open);
+        if (core_cycle - start > 20000) begin
+          tb_error($sformatf("slot %0d %s: RATE_SWITCHING never fell", slot, what));
+          break;
+        end
+      end
+
+      if (change.status == RSP_OKAY) begin
+        ctrl_model[slot] = 32'h4;
+        switch_state[slot].state = SWITCH_OPEN;
+        switch_state[slot].taken = change.taken;
+        switch_state[slot].answered = change.answered;
+        switch_state[slot].reported = 0;
+      end
+      tb_note($sformatf("slot %0d %s: %0d changes refused, then one accepted after a STATUS read of %0d", slot, what,
+                        reset_refused, open));
+      switch_ctrl_check(slot, {what, ", after the accepted change"});
+      switch_settle(slot);
+    endtask
+
+    // Core reset while slot 0 switches
+    task switch_core_reset(bit from_full, int offset, int pulse_cycles);
+      string what = $sformatf("core reset of %0d clocks, %0d clocks into a switch from %s rate", pulse_cycles, offset,
+                              from_full ? "full" : "half");
+      timed_t change;
+      int expected;
+      bit open;
+      bit ok;
+
+      tb_note(what);
+      switch_prepare(0, {30'd0, from_full, 1'b1});
+      switch_write(0, ctrl_model[0] ^ 32'h2, 0, change, expected);
+      switch_reset_pulse(0, change.taken + offset, pulse_cycles, what, open);
+      switch_after_reset(0, open, what);
+      poll_status(0, ST_LINK_READY, 1, 5000.0, "link 0 after a core reset in a switch", ok);
+      poll_status(1, ST_LINK_READY, 1, 5000.0, "link 1 after a core reset in a switch", ok);
+    endtask
+
+    // STOPPED SOURCE
+    function int unsigned phy1_rises(bit full);
+      return full ? vif.phy1_full_rises : vif.phy1_half_rises;
+    endfunction
+
+    function void phy1_stop(bit full, bit stopped);
+      if (full)
+        vif.phy1_full_stopped = stopped;
+      else
+        vif.phy1_half_stopped = stopped;
+    endfunction
+
+    function string source_name(bit full);
+      return full ? "full-rate" : "half-rate";
+    endfunction
+
+    // Starts a switch of slot 1 and stops one of its word clocks once the write has been answered. The write
+    // goes out just after a rising edge of the old source and is tried again if another one came before the
+    // stop. The old leg then cannot have turned off, and the new leg cannot have turned on.
+    task switch_stop_source(bit from_full, bit stop_full, output timed_t change);
+      logic [31:0] base = {ctrl_model[1][31:2], from_full, ctrl_model[1][0]};
+
+      for (int attempt = 0; attempt < 8; attempt++) begin
+        int unsigned rises;
+        int expected;
+
+        switch_prepare(1, base);
+        rises = phy1_rises(from_full);
+        while (phy1_rises(from_full) == rises)
+          @(negedge vif.core_clk);
+        rises = phy1_rises(from_full);
+        switch_write(1, base ^ 32'h2, core_cycle, change, expected);
+        phy1_stop(stop_full, 1);
+        if (change.status == RSP_OKAY && phy1_rises(from_full) == rises)
+          return;
+
+        phy1_stop(stop_full, 0);
+        switch_state[1].state = SWITCH_UNKNOWN;
+        switch_settle(1);
+      end
+      tb_error($sformatf("slot 1: could not stop the %s source inside a switch from %s rate", source_name(stop_full),
+                         from_full ? "full" : "half"));
+    endtask
+
+    // The switch stays open past the count while the source is stopped, and a reversal is refused. Once the
+    // source runs again the switch completes, and the next change is accepted.
+    task switch_stopped_source(bit from_full, bit stop_full);
+      string what = $sformatf("%s source stopped in a switch from %s rate", source_name(stop_full),
+                              from_full ? "full" : "half");
+      timed_t change;
+      timed_t result;
+      int expected;
+
+      tb_note({"slot 1: ", what});
+      switch_stop_source(from_full, stop_full, change);
+      wait_edge(change.taken + 128);
+      for (int read = 0; read < 2; read++) begin
+        timed_access(0, slot_reg(1, REG_STATUS), 0, 0, result);
+        if (result.status != RSP_OKAY || result.data[ST_SWITCHING] !== 1'b1 || result.data[ST_RATE_FULL] !== from_full)
+          tb_error($sformatf("slot 1 %s: STATUS reads %s %h %0d clocks after the change, expected RATE_SWITCHING 1 and RATE_IS_FULL %b",
+                             what, status_name(result.status), result.data, result.header - change.taken, from_full));
+        if (read == 0) begin
+          timed_access(1, slot_reg(1, REG_CTRL), ctrl_model[1] ^ 32'h6, 0, result);
+          if (result.status != RSP_SLVERR)
+            tb_error($sformatf("slot 1 %s: reversal %0d clocks after the change answered %s, expected SLVERR", what,
+                               result.taken - change.taken, status_name(result.status)));
+          switch_ctrl_check(1, {what, ", after the reversal"});
+        end
+      end
+
+      phy1_stop(stop_full, 0);
+      switch_state[1].state = SWITCH_UNKNOWN;
+      switch_settle(1);
+      switch_write(1, ctrl_model[1] ^ 32'h2, 0, result, expected);
+      switch_ctrl_check(1, {what, ", after the source ran again and a change"});
+      switch_settle(1);
+    endtask
+
+    // Core reset while a PHY 1 source is stopped in a switch. With the full-rate source stopped in a switch to
+    // full rate, RATE_IS_FULL holds at 0, so every change is refused until the source runs again. With the old
+    // full-rate source stopped in a switch to half rate, RATE_IS_FULL holds at 1 and the reset ends the switch.
+    task switch_stopped_core_reset(bit from_full);
+      string what = $sformatf("core reset with the full-rate source stopped in a switch from %s rate",
+                              from_full ? "full" : "half");
+      timed_t change;
+      timed_t result;
+      bit open;
+      bit ok;
+
+      tb_note({"slot 1: ", what});
+      switch_stop_source(from_full, 1, change);
+      switch_reset_pulse(1, change.taken + 100, 3, what, open);
+      if (open === from_full)
+        tb_error($sformatf("slot 1 %s: RATE_SWITCHING reads %b after the release", what, open));
+      if (open) begin
+        timed_access(1, slot_reg(1, REG_CTRL), 32'h4, 0, result);
+        if (result.status != RSP_SLVERR)
+          tb_error($sformatf("slot 1 %s: change of RATE_FULL answered %s with the source stopped, expected SLVERR", what,
+                             status_name(result.status)));
+        switch_ctrl_check(1, {what, ", after a change with the source stopped"});
+        switch_reset_status(1, {what, ", source stopped"}, open);
+        if (!open)
+          tb_error($sformatf("slot 1 %s: RATE_SWITCHING fell with the source stopped", what));
+      end
+
+      phy1_stop(1, 0);
+      switch_after_reset(1, open, what);
+      poll_status(0, ST_LINK_READY, 1, 5000.0, "link 0 after a core reset with a PHY 1 source stopped", ok);
+      poll_status(1, ST_LINK_READY, 1, 5000.0, "link 1 after a core reset with its source stopped", ok);
+    endtask
+
+    // Link reset while the slot switches, with a reversal in the first cycle after the release
+    task switch_link_reset(int slot, bit from_full, int offset, int pulse_cycles);
+      logic [31:0] base = {ctrl_model[slot][31:2], from_full, ctrl_model[slot][0]};
+      timed_t change;
+      timed_t result;
+      int expected;
+      bit ok;
+
+      switch_prepare(slot, base);
+      clear_interrupts(slot);
+      switch_write(slot, base ^ 32'h2, 0, change, expected);
+      wait_edge(change.taken + offset);
+      if (slot == 0)
+        vif.phy0_rst_n = 0;
+      else
+        vif.phy1_rst_n = 0;
+      wait_edge(change.taken + offset + pulse_cycles);
+      if (slot == 0)
+        vif.phy0_rst_n = 1;
+      else
+        vif.phy1_rst_n = 1;
+      switch_write(slot, base, core_cycle, result, expected);
+      tb_note($sformatf("slot %0d: link reset %0d to %0d clocks into a switch from %s rate, reversal taken %0d clocks after the release and answered %s",
+                        slot, offset, offset + pulse_cycles, from_full ? "full" : "half",
+                        result.header - (change.taken + offset + pulse_cycles), status_name(result.status)));
+      switch_ctrl_check(slot, "after a link reset in the switch");
+      switch_status(slot, 0, result);
+      if (result.data[ST_SWITCHING]) begin
+        switch_settle(slot);
+        switch_write(slot, base, 0, result, expected);
+      end
+      switch_settle(slot);
+      poll_status(slot, ST_LINK_READY, 1, 5000.0, "link after a reset in a switch", ok);
+      reg_expect(slot_reg(slot, REG_INT_STATUS), 32'h10, 32'h18, "LINK_RESET without ABORTED after a link reset in a switch");
+      clear_interrupts(slot);
+    endtask
+
+    // Card checks are off while the link changes rate and direction under it
+    task switch_quiet_cards();
+      cards[0].host_enabled = 0;
+      cards[1].host_enabled = 0;
+      rsp_ready_percent = 100;
+    endtask
+
+    task switch_restore(int slot, bit full_duplex, bit rate_full);
+      rsp_ready_percent = 85;
+      cards[slot].clear_streams();
+      clear_interrupts(slot);
+      configure_slot(slot, full_duplex, rate_full);
+    endtask
+
     // TESTS
     task test_workload();
       transfer sets [$];
@@ -1023,6 +1695,32 @@ package bergamot_sdhc_tb_bench;
       tb_note("slot 1 back to full rate");
       configure_slot(1, 1, 1);
       run_one(1, 1, 1);
+
+      tb_note("reversals inside the rate switch");
+      switch_quiet_cards();
+      switch_begin(0);
+      switch_begin(1);
+      for (int slot = 0; slot < 2; slot++) begin
+        reversal_sweep(slot, 1);
+        reversal_sweep(slot, 0);
+        keep_writes(slot);
+      end
+      both_slots_switch();
+      other_slot_sweep(0);
+      other_slot_sweep(1);
+
+      tb_note("PHY 1 sources stopped inside the rate switch");
+      switch_stopped_source(1, 1);
+      switch_stopped_source(0, 0);
+      switch_stopped_source(0, 1);
+
+      // Both links still carry data
+      switch_restore(0, 0, 0);
+      switch_restore(1, 1, 1);
+      fork
+        run_one(0, 1, 2);
+        run_one(1, 0, 2);
+      join
     endtask
 
     // The request held at the pins through the pulse goes in on the first cycle that cfg_req_ready allows.
@@ -1154,6 +1852,9 @@ package bergamot_sdhc_tb_bench;
       end
     endtask
 
+    // Clocks into the switch and length of the pulse
+    int switch_resets [5][2] = '{'{2, 3}, '{12, 3}, '{24, 3}, '{40, 3}, '{12, 64}};
+
     task test_core_reset();
       transfer write_set;
       transfer read_set;
@@ -1206,7 +1907,7 @@ package bergamot_sdhc_tb_bench;
         reg_expect(slot_reg(slot, REG_RESP_INDEX), 0, 32'h3F, "RESP_INDEX after core reset");
         reg_expect(slot_reg(slot, REG_XFER_BLOCKS), 0, 32'hFFFF, "XFER_BLOCKS after core reset");
         poll_status(slot, ST_LINK_READY, 1, 5000.0, "link after core reset", ok);
-        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'h3F, "STATUS after core reset");
+        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'h7F, "STATUS after core reset");
       end
       if (vif.cfg_irq !== 2'b00)
         tb_error("core reset: cfg_irq high after reset");
@@ -1237,6 +1938,29 @@ package bergamot_sdhc_tb_bench;
 
       unused_slot_core_reset(0, ready_cycles);
       unused_slot_core_reset(1, ready_cycles);
+
+      tb_note("core reset inside the rate switch");
+      switch_quiet_cards();
+      switch_begin(0);
+      switch_begin(1);
+      foreach (switch_resets[i]) begin
+        switch_core_reset(1, switch_resets[i][0], switch_resets[i][1]);
+        switch_core_reset(0, switch_resets[i][0], switch_resets[i][1]);
+      end
+      switch_stopped_core_reset(0);
+      switch_stopped_core_reset(1);
+
+      // Both links still carry data
+      cards[0].set_duplex(0);
+      cards[1].set_duplex(0);
+      enable_interrupts(0);
+      enable_interrupts(1);
+      switch_restore(0, 0, 1);
+      switch_restore(1, 1, 0);
+      fork
+        run_one(0, 0, 2);
+        run_one(1, 1, 2);
+      join
     endtask
 
     task test_link_reset(int slot);
@@ -1347,6 +2071,19 @@ package bergamot_sdhc_tb_bench;
           end
         end
       join
+
+      tb_note($sformatf("phy%0d_rst_n inside the rate switch", slot));
+      switch_quiet_cards();
+      switch_begin(slot);
+      for (int from_full = 1; from_full >= 0; from_full--) begin
+        switch_link_reset(slot, from_full, 3, 6);
+        switch_link_reset(slot, from_full, 24, 16);
+        switch_link_reset(slot, from_full, 30, 120);
+      end
+
+      // The link still carries data
+      switch_restore(slot, slot == 1, 1);
+      run_one(slot, slot == 0, 2);
     endtask
 
     task test_errors();
@@ -2160,7 +2897,7 @@ package bergamot_sdhc_tb_bench;
       reg_expect(REG_IRQ, 0, 32'h3, "IRQ");
       for (int slot = 0; slot < 2; slot++) begin
         reg_expect(slot_reg(slot, REG_CTRL), 32'h2, 32'hF, "CTRL reset");
-        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'hF3F, "STATUS reset");
+        reg_expect(slot_reg(slot, REG_STATUS), 32'h0D, 32'hF7F, "STATUS reset");
         reg_expect(slot_reg(slot, REG_INT_STATUS), 0, 32'h1F, "INT_STATUS reset");
         reg_expect(slot_reg(slot, REG_INT_ENABLE), 32'h0D, 32'h1F, "INT_ENABLE as set");
         reg_expect(slot_reg(slot, REG_ERR_STATUS), 0, 32'hFF, "ERR_STATUS reset");
diff --git a/tb/bergamot_sdhc_tb_if.sv b/tb/bergamot_sdhc_tb_if.sv
index 22e599c..6013cf1 100644
--- a/tb/bergamot_sdhc_tb_if.sv
+++ b/tb/bergamot_sdhc_tb_if.sv
@@ -14,6 +14,10 @@ interface bergamot_sdhc_tb_if;
   logic        cfg_req_last = 0;
   logic        cfg_rsp_ready = 0;
   logic        phy1_clocks_stopped = 0;  // both PHY 1 word clocks held low
+  logic        phy1_full_stopped = 0;    // held low from its next rising edge
+  logic        phy1_half_stopped = 0;
+  int unsigned phy1_full_rises = 0;
+  int unsigned phy1_half_rises = 0;
 
   // SAMPLED OUTPUTS
   logic        cfg_req_ready;
diff --git a/tb/bergamot_sdhc_tb_pkg.sv b/tb/bergamot_sdhc_tb_pkg.sv
index 5b43b4c..eaa8231 100644
--- a/tb/bergamot_sdhc_tb_pkg.sv
+++ b/tb/bergamot_sdhc_tb_pkg.sv
@@ -49,6 +49,7 @@ package bergamot_sdhc_tb_pkg;
   localparam int ST_HOST_OWNS  = 3;
   localparam int ST_ABORTING   = 4;
   localparam int ST_CMD_OPEN   = 5;
+  localparam int ST_SWITCHING  = 6;
 
   localparam int INT_XFER_DONE  = 0;
   localparam int INT_CMD_DONE   = 1;
