--- a/tb/keighley_trc_tb.sv
+++ b/tb/keighley_trc_tb.sv
@@ -22,10 +22,11 @@
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
 
-  localparam logic [3:0] IRQ_TRIG = 4'b0001;
-  localparam logic [3:0] IRQ_DONE = 4'b0010;
-  localparam logic [3:0] IRQ_FULL = 4'b0100;
-  localparam logic [3:0] IRQ_HALT = 4'b1000;
+  localparam logic [4:0] IRQ_TRIG = 5'b00001;
+  localparam logic [4:0] IRQ_DONE = 5'b00010;
+  localparam logic [4:0] IRQ_FULL = 5'b00100;
+  localparam logic [4:0] IRQ_HALT = 5'b01000;
+  localparam logic [4:0] IRQ_WRAP = 5'b10000;
 
   // The model takes each bundle three cycles after the pins, once its xtrig_in event is known.
   localparam int LAG = 3;
@@ -433,6 +434,9 @@
     int xtrig_out_pulses;
     bit irq_may_be_high;
     bit xtrig_out_previous;
+    bit irq_previous;
+    int irq_rises;
+    longint unsigned irq_rise_time;
 
     task monitor_core();
       forever begin
@@ -491,6 +495,7 @@
             fail($sformatf("AXI ready/valid, irq or xtrig_out not 0 in configuration reset (%b)",
                            {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, irq, xtrig_out}));
           xtrig_out_previous = 0;
+          irq_previous = 0;
         end else if (cfg_active) begin
           if (xtrig_out === 1'b1) begin
             if (!xtrig_out_previous) xtrig_out_pulses++;
@@ -500,6 +505,13 @@
           xtrig_out_previous = xtrig_out === 1'b1;
           if (irq === 1'b1 && !irq_may_be_high) fail("irq high while IRQ_ENABLE is 0");
           if (irq !== 1'b0 && irq !== 1'b1) fail("irq is not 0 or 1");
+
+          // Note the clk_cfg edge at which irq rose
+          if (irq === 1'b1 && !irq_previous) begin
+            irq_rises++;
+            irq_rise_time = cfg_edge_time;
+          end
+          irq_previous = irq === 1'b1;
         end
       end
     endtask
@@ -521,6 +533,7 @@
     bit axi_jitter;
     longint unsigned axi_handshake_time;
     longint unsigned bvalid_edge_time;
+    longint unsigned rvalid_edge_time;
     longint unsigned axi_response_time;
 
     task axi_acquire();
@@ -637,11 +650,13 @@
       bit ar_handshake;
       bit r_handshake;
       bit r_waiting;
+      bit r_seen;
       logic [33:0] r_held;
       int cycles;
       axi_acquire();
       aborted = 0;
       r_waiting = 0;
+      r_seen = 0;
       r_held = 0;
       data = 'x;
       response = 2'bxx;
@@ -657,6 +672,10 @@
         ar_handshake = s_axi_arvalid && s_axi_arready === 1'b1;
         r_handshake = s_axi_rready && s_axi_rvalid === 1'b1;
         if (s_axi_rvalid === 1'b1 && !ar_done) fail("RVALID before the read address handshake");
+        if (s_axi_rvalid === 1'b1 && !r_seen) begin
+          r_seen = 1;
+          rvalid_edge_time = cfg_edge_time;
+        end
         if (r_waiting && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_held))
           fail("RVALID, RRESP or RDATA changed before RREADY");
         r_waiting = s_axi_rvalid === 1'b1 && !s_axi_rready;
@@ -732,15 +751,21 @@
       end
     endtask
 
-    // Follow IRQ_ENABLE: irq may be high from the start of a nonzero write to the end of a zero one
+    // Follow IRQ_ENABLE: irq may be high from the start of a nonzero write to the end of a zero one.
+    // A taken write of IRQ_STATUS clears its bits in the model too, unless the test orders the
+    // clear against a set itself.
+    bit model_follows_clears;
+
     task axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                    output logic [1:0] response, output bit aborted);
       logic [31:0] unused;
       bit irq_enable_write;
       irq_enable_write = {address[15:2], 2'b00} == REG_IRQ_ENABLE;
-      if (irq_enable_write && data[3:0] != 0) irq_may_be_high = 1;
+      if (irq_enable_write && data[4:0] != 0) irq_may_be_high = 1;
       axi_request(1, address, data, strobe, 0, unused, response, aborted);
-      if (irq_enable_write && data[3:0] == 0 && response === OKAY && !aborted) irq_may_be_high = 0;
+      if (irq_enable_write && data[4:0] == 0 && response === OKAY && !aborted) irq_may_be_high = 0;
+      if ({address[15:2], 2'b00} == REG_IRQ_STATUS && response === OKAY && !aborted && model_follows_clears)
+        model.clear_interrupts(data[4:0]);
     endtask
 
     task axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response,
@@ -1099,19 +1124,37 @@
       wait_out_of_reset();
       cfg_align();
       read_reg(REG_ID, id);
-      if (id[31:16] !== 16'h5452 || id[15:8] !== 8'd1) fail($sformatf("ID reads %08h", id));
+      if (id[31:16] !== 16'h5452 || id[15:8] !== 8'(VERSION)) fail($sformatf("ID reads %08h, version %0d expected", id, VERSION));
       num_comparators = id[4:0];
       model.num_comparators = num_comparators;
       if (num_comparators < 4 || num_comparators > 12) fail($sformatf("NUM_COMPARATORS %0d out of range", num_comparators));
       note($sformatf("out of reset, %0d comparators", num_comparators));
     endtask
 
-    task expect_irq(logic [3:0] bits, string what);
-      expect_reg(REG_IRQ_STATUS, 32'(bits), what);
+    // The caller gives the four event causes, and WRAP comes from the model.
+    task expect_irq(logic [4:0] bits, string what);
+      expect_reg(REG_IRQ_STATUS, 32'({model.irq_status[CAUSE_WRAP], bits[3:0]}), what);
     endtask
 
     task clear_irq();
-      write_reg(REG_IRQ_STATUS, 32'hF);
+      write_reg(REG_IRQ_STATUS, 32'h1F);
+    endtask
+
+    // Check WRAP against the case's outcome, in the model and at the block
+    task expect_wrap(bit expected, string what);
+      logic [31:0] value;
+      read_reg(REG_IRQ_STATUS, value);
+      if (model.irq_status[CAUSE_WRAP] != expected)
+        fail($sformatf("%s: the model has WRAP at %0d, the case gives %0d", what, model.irq_status[CAUSE_WRAP], expected));
+      if (value[4] !== expected) fail($sformatf("%s: IRQ_STATUS reads %08h, WRAP expected at %0d", what, value, expected));
+    endtask
+
+    task expect_wrapped(bit expected, string what);
+      logic [31:0] status;
+      read_status(status);
+      if (model.wrapped != expected)
+        fail($sformatf("%s: the model has WRAPPED at %0d, the case gives %0d", what, model.wrapped, expected));
+      if (status[4] !== expected) fail($sformatf("%s: STATUS reads %08h, WRAPPED expected at %0d", what, status, expected));
     endtask
 
     // Comparators 0, 1 and 2 start, stop and trigger on the top nibble of the PC.
@@ -1151,6 +1194,32 @@
       if (irq !== 1'b0) fail($sformatf("%s: irq still %b after clearing", name, irq));
     endtask
 
+    // Every slot issues, so each record is 152 bits and the ring wraps after about 862 bundles.
+    function logic [159:0] full_bundle(int index);
+      return make_bundle(32'h0002_0000 + 32'(16 * index), 8'hFF, 8'hFF, random_opclass(), 16'd0);
+    endfunction
+
+    function void wrap_script(int length, ref logic [159:0] bundles[$]);
+      bundles.delete();
+      bundles.push_back(marker_bundle(4'hA));
+      for (int b = 0; b < length; b++) bundles.push_back(full_bundle(b));
+      bundles.push_back(marker_bundle(4'hB));
+    endfunction
+
+    // Trace in ring mode past the first wrap and stop on the marker
+    task wrap_ring(string name);
+      logic [159:0] bundles[$];
+      longint unsigned first;
+      arm(0);
+      wrap_script(1000, bundles);
+      play(bundles, first);
+      wait_script();
+      wait_state(STATE_DONE);
+      core_wait(8);
+      if (!model.wrapped) fail($sformatf("%s: the capture did not wrap", name));
+      note($sformatf("%s: ring wrapped, %0d words written", name, model.words_written));
+    endtask
+
     // Shape the random stream
     function void full_rate(int full_share = 70, int run_share = 2, int run_longest = 12);
       full_percent = full_share;
@@ -1246,6 +1315,7 @@
       expect_reg(cnt_count_reg(0), model.cnt_count[0], "bundles with issue");
       expect_reg(cnt_count_reg(1), model.cnt_count[1], "stalled bundles");
       expect_irq(IRQ_TRIG | IRQ_DONE, "workload interrupt status");
+      expect_wrap(1, "workload after many wraps");
       if (irq !== 1'b1) fail("irq low with TRIG and DONE pending");
       if (xtrig_out_pulses != 1) fail($sformatf("%0d xtrig_out pulses, expected 1", xtrig_out_pulses));
 
@@ -1711,7 +1781,7 @@
       int drop_index;
       logic [31:0] value;
 
-      write_reg(REG_IRQ_ENABLE, 32'hF);
+      write_reg(REG_IRQ_ENABLE, 32'h1F);
       setup_markers();
 
       // In the first round the stop marker sits on the bundle whose record is dropped. The third
@@ -1758,10 +1828,26 @@
         expect_irq(IRQ_FULL | IRQ_DONE, "full and done");
         if (model.records[model.records.size() - 1].stamp >= first + drop_index)
           fail("a bundle after the dropped one was traced");
+
+        // A stop-mode capture sets no WRAP, even when it ends in word 1,023
+        expect_wrap(0, $sformatf("stop mode round %0d", round));
+        if (round == 2) begin
+          expect_wrapped(1, "stop mode ending in word 1,023");
+          expect_reg(REG_WRITE_PTR, 0, "WRITE_PTR after a stop in word 1,023");
+        end
         clear_irq();
         disable_capture(1);
       end
 
+      // Clear STOP_WHEN_FULL while WRAPPED is still 1
+      write_reg(REG_CTRL, 32'h0);
+      model.stop_when_full = 0;
+      cfg_wait(4);
+      expect_wrapped(1, "STOP_WHEN_FULL cleared after a stop in word 1,023");
+      expect_wrap(0, "STOP_WHEN_FULL cleared after a stop in word 1,023");
+      if (irq !== 1'b0) fail("irq high after STOP_WHEN_FULL was cleared with WRAPPED at 1");
+      note("stop mode ending in word 1,023: WRAPPED set, WRAP clear");
+
       // Check that arming clears
       arm(0);
       read_status(value);
@@ -2128,6 +2214,195 @@
       disable_capture();
       clear_irq();
       clear_settings();
+      test_wrap_interrupt();
+    endtask
+
+    // Poll STATUS across the first wrap with only WRAP enabled. A read returns WRAPPED as the
+    // edge at which its RVALID rises sees it, so irq must rise after that edge of the last read
+    // that returned 0 and no later than that edge of the first that returned 1.
+    task watch_wrap(string name, output longint unsigned set_edge);
+      logic [31:0] status;
+      longint unsigned zero_edge;
+      int rises;
+      int reads;
+      rises = irq_rises;
+      zero_edge = 0;
+      set_edge = 0;
+      for (reads = 0; reads < 1000; reads++) begin
+        read_status(status);
+        if (status[4]) break;
+        zero_edge = rvalid_edge_time;
+      end
+      if (!status[4] || zero_edge == 0) begin
+        fail($sformatf("%s: STATUS.WRAPPED never rose under %0d reads", name, reads));
+        return;
+      end
+      if (irq_rises != rises + 1) begin
+        fail($sformatf("%s: irq rose %0d times by the read that saw WRAPPED at 1", name, irq_rises - rises));
+        return;
+      end
+      set_edge = irq_rise_time;
+      note($sformatf("%s: WRAPPED read 0 with RVALID at %0d and 1 with RVALID at %0d, irq rose at %0d", name, zero_edge,
+                     rvalid_edge_time, set_edge));
+      if (set_edge <= zero_edge || set_edge > rvalid_edge_time)
+        fail($sformatf("%s: irq rose at %0d, not after %0d and by %0d, where WRAPPED first read 1", name, set_edge,
+                       zero_edge, rvalid_edge_time));
+    endtask
+
+    // The first capture finds the edge that sets WRAP, and wraps once more after WRAP is cleared.
+    // Each later capture plays the same bundles from the same clk_cfg phase, so its wrap falls on
+    // the same edge, and moves its one clear of WRAP by a clk_cfg cycle across that edge.
+    task test_wrap_interrupt();
+      logic [159:0] bundles[$];
+      longint unsigned first;
+      longint unsigned set_edge;
+      longint unsigned set_offset;
+      longint unsigned issue_time;
+      longint unsigned write_edge;
+      longint unsigned latency;
+      longint target;
+      int offsets[$];
+      int rises;
+      int same_edge;
+      bit cleared;
+      string outcome;
+      logic [31:0] value;
+      logic [15:0] read_address[2];
+      longint offset;
+      longint first_one[2];
+      longint last_zero[2];
+
+      note("wrap interrupt");
+      setup_markers();
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      clear_irq();
+      rises = irq_rises;
+
+      // Find the edge
+      arm(0);
+      cfg_align();
+      wrap_script(1800, bundles);
+      play(bundles, first);
+      watch_wrap("first wrap", set_edge);
+      set_offset = set_edge - first;
+      expect_wrap(1, "first wrap");
+
+      // Clear WRAP while WRAPPED stays 1, and see the second wrap set nothing
+      cfg_align();
+      issue_time = core_time;
+      write_reg(REG_IRQ_STATUS, 32'(IRQ_WRAP));
+      latency = bvalid_edge_time - issue_time;
+      expect_wrap(0, "WRAP cleared after the first wrap");
+      if (irq !== 1'b0) fail("irq high after WRAP was cleared");
+      wait_script();
+      wait_state(STATE_DONE);
+      core_wait(8);
+      if (model.words_written < 2 * BUFFER_WORDS) fail($sformatf("only %0d words written, so no second wrap", model.words_written));
+      expect_wrapped(1, "after the second wrap");
+      expect_wrap(0, "after the second wrap");
+      if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times in a capture that wrapped twice", irq_rises - rises));
+      disable_capture();
+
+      // Sweep the clear across the edge, arming again after each wrap
+      offsets = '{-2, -1, 0, 1, 2};
+      same_edge = 0;
+      foreach (offsets[n]) begin
+        clear_irq();
+        rises = irq_rises;
+        arm(0);
+        cfg_align();
+        wrap_script(1000, bundles);
+        play(bundles, first);
+        model_follows_clears = 0;
+        target = longint'(first + set_offset) + 2 * offsets[n];
+        while (longint'(core_time + latency) < target) cfg_align();
+        write_reg(REG_IRQ_STATUS, 32'(IRQ_WRAP));
+        write_edge = bvalid_edge_time;
+        wait_script();
+        wait_state(STATE_DONE);
+        cfg_wait(2);
+        model_follows_clears = 1;
+        if (irq_rises != rises + 1) begin
+          fail($sformatf("WRAP cleared %0d clk_cfg cycles from its edge: irq rose %0d times, so WRAP was not set once",
+                         offsets[n], irq_rises - rises));
+          disable_capture();
+          continue;
+        end
+        if (irq_rise_time != first + set_offset)
+          fail($sformatf("WRAP set %0d cycles after the start bundle, %0d in the first capture", irq_rise_time - first,
+                         set_offset));
+
+        // The clear wins only at a later edge
+        cleared = write_edge > irq_rise_time;
+        if (cleared) begin
+          model.clear_interrupts(IRQ_WRAP);
+          outcome = "cleared";
+        end else begin
+          outcome = "set";
+        end
+        if (write_edge == irq_rise_time) same_edge++;
+        note($sformatf("clear of WRAP %0d cycles from the edge that sets it: WRAP %s", longint'(write_edge) - longint'(irq_rise_time),
+                       outcome));
+        expect_wrap(!cleared, $sformatf("WRAP cleared %0d cycles from the edge that sets it",
+                                        longint'(write_edge) - longint'(irq_rise_time)));
+        if (irq !== !cleared) fail($sformatf("irq is %b after WRAP was %s", irq, outcome));
+
+        // Mask and unmask WRAP, with DONE cleared
+        if (!cleared) begin
+          write_reg(REG_IRQ_STATUS, 32'hF);
+          expect_wrap(1, "WRAP after a write of ones to the other causes");
+          write_reg(REG_IRQ_ENABLE, 32'hF);
+          if (irq !== 1'b0) fail("irq high with WRAP pending but masked");
+          write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+          if (irq !== 1'b1) fail("irq low with WRAP pending and enabled again");
+        end
+        disable_capture();
+      end
+      if (same_edge == 0) fail("the sweep never cleared WRAP at the edge that sets it");
+
+      // Read WRAPPED, then WRAP, one read a capture, with RVALID stepped across the edge. A read
+      // returns the value held in the cycle that ends at its RVALID edge, so the first read of
+      // WRAPPED at 1 has RVALID at the edge that sets WRAP, and WRAP reads 1 one clk_cfg cycle later.
+      read_address = '{REG_STATUS, REG_IRQ_STATUS};
+      for (int r = 0; r < 2; r++) begin
+        cfg_align();
+        issue_time = core_time;
+        read_reg(read_address[r], value);
+        latency = rvalid_edge_time - issue_time;
+        first_one[r] = 1000;
+        last_zero[r] = -1000;
+        for (int step = -3; step <= 3; step++) begin
+          clear_irq();
+          rises = irq_rises;
+          arm(0);
+          cfg_align();
+          wrap_script(1000, bundles);
+          play(bundles, first);
+          target = longint'(first + set_offset) + 2 * step;
+          while (longint'(core_time + latency) < target) cfg_align();
+          read_reg(read_address[r], value);
+          offset = longint'(rvalid_edge_time) - longint'(first + set_offset);
+          if (value[4] && offset < first_one[r]) first_one[r] = offset;
+          if (!value[4] && offset > last_zero[r]) last_zero[r] = offset;
+          wait_script();
+          wait_state(STATE_DONE);
+          if (irq_rises != rises + 1 || irq_rise_time != first + set_offset)
+            fail($sformatf("WRAP not set once at its edge in a capture that reads register %04h", read_address[r]));
+          disable_capture();
+        end
+        note($sformatf("register %04h: bit 4 reads 0 with RVALID up to %0d cycles from the edge that sets WRAP, 1 from %0d",
+                       read_address[r], last_zero[r], first_one[r]));
+        if (first_one[r] - last_zero[r] != 2)
+          fail($sformatf("register %04h: the read sweep does not pin the edge at which bit 4 first reads 1", read_address[r]));
+      end
+      if (first_one[0] != 0)
+        fail($sformatf("WRAPPED first reads 1 with RVALID %0d cycles from the edge that sets WRAP, which must be the first edge to see it",
+                       first_one[0]));
+      if (first_one[1] - first_one[0] != 2)
+        fail($sformatf("WRAP first reads 1 %0d cycles after WRAPPED does, one clk_cfg cycle expected", first_one[1] - first_one[0]));
+      clear_irq();
+      write_reg(REG_IRQ_ENABLE, 0);
+      clear_settings();
     endtask
 
     // Wait for the first clk_cfg cycle
@@ -2285,6 +2560,10 @@
       end
       if (!reached) fail($sformatf("%s: the bundle of cycle %0d never reached the model", name, last_stamp));
       model.disable_now();
+
+      // Clear the interrupt causes after the flush, because the configuration domain is still in
+      // reset when the flush writes its last word
+      model.config_reset();
       pending.delete();
       arm_request = 0;
       feed_hold = 0;
@@ -2306,6 +2585,128 @@
       smoke_capture({"after a ", name});
     endtask
 
+    // Wait for a clk_cfg edge after which a capture that starts with the next bundle meets no
+    // 4,096-cycle boundary, which forces a timestamp, in its first span cycles. Captures of the
+    // same bundles from such starts write each word after the same bundle.
+    task cfg_align_clear_of_timestamp(int span);
+      cfg_align();
+      while ((core_time + 1) % 4096 + span >= 4096) cfg_align();
+    endtask
+
+    // A wrap while the configuration domain is in reset sets nothing, during the reset or after
+    // it. A reference capture finds the edge that sets WRAP. Each later capture plays the same
+    // bundles from the same clk_cfg phase and asserts rst_cfg_n for its minimum length, so that
+    // the edge is the third to the seventh from the first that samples the pin low: the first at
+    // which the domain is in reset, the last, and the three between. The model checks that the
+    // bundle that completes word 1,023 is traced before the cleared ENABLE ends the capture, and up
+    // to the sixth edge that it is the reference capture's, so the wrap falls on that edge.
+    task test_wrap_in_config_reset();
+      logic [159:0] bundles[$];
+      longint unsigned first;
+      longint unsigned set_offset;
+      longint unsigned word_offset;
+      longint unsigned window_start;
+      longint unsigned assert_edge;
+      int rises;
+      string name;
+
+      note("wrap during a configuration reset");
+      wrap_script(1000, bundles);
+
+      // Find the edge that sets WRAP
+      setup_markers();
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      clear_irq();
+      rises = irq_rises;
+      arm(0);
+      cfg_align_clear_of_timestamp(1024);
+      play(bundles, first);
+      wait_script();
+      wait_state(STATE_DONE);
+      core_wait(8);
+      if (!model.wrapped || irq_rises != rises + 1) begin
+        fail($sformatf("reference capture for a wrap in a configuration reset: model WRAPPED %0d, irq rose %0d times",
+                       model.wrapped, irq_rises - rises));
+        disable_capture();
+        clear_irq();
+        write_reg(REG_IRQ_ENABLE, 0);
+        return;
+      end
+      set_offset = irq_rise_time - first;
+      word_offset = model.mirror_time[BUFFER_WORDS - 1] - first;
+      note($sformatf("reference capture: word 1,023 completed by the bundle %0d cycles after the start bundle, WRAP set %0d cycles after it",
+                     word_offset, set_offset));
+      disable_capture();
+      clear_irq();
+
+      for (int edge_count = 3; edge_count <= 7; edge_count++) begin
+        name = $sformatf("wrap seen at edge %0d of a configuration reset", edge_count);
+        setup_markers();
+        write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+        clear_irq();
+        rises = irq_rises;
+        arm(0);
+        cfg_align_clear_of_timestamp(1024);
+        play(bundles, first);
+
+        // Assert the pin a quarter into the clk_cfg cycle that ends edge_count cycles before the
+        // edge that sets WRAP, so that edge is the edge_count-th from the first to sample it low
+        while (cfg_edge_time + 2 * edge_count < first + set_offset) cfg_align();
+        if (cfg_edge_time + 2 * edge_count != first + set_offset)
+          fail($sformatf("%s: missed the clk_cfg cycle for the reset", name));
+        window_start = core_time;
+        hold_feed(window_start);
+        assert_edge = core_edges;
+        axi_abort = 1;
+        rst_cfg_n = 0;
+        for (int e = 1; e <= 5; e++) begin
+          cfg_align();
+          if (irq !== 1'b0) fail($sformatf("%s: irq is %b after %0d clk_cfg edges of the reset", name, irq, e));
+        end
+        rst_cfg_n = 1;
+        wait_first_cfg_cycle(0, 1, assert_edge);
+        axi_abort = 0;
+        expect_reg(REG_IRQ_STATUS, 0, {name, ": WRAP in the first clk_cfg cycle after the reset"}, 32'(IRQ_WRAP));
+        wait_script();
+        wait_state(STATE_DISABLED);
+        release_feed(window_start, window_start + 14);
+        model.config_reset();
+
+        // The wrap must be the reference capture's. At the seventh edge the reset stops the capture
+        // before the reference's bundle, so the last traced bundle must complete word 1,023 by its
+        // record or by the flush of the partial word, which the domain sees at that same edge.
+        if (!model.wrapped)
+          fail($sformatf("%s: the capture did not wrap in the model", name));
+        else if (edge_count == 7 && (model.mirror_time[BUFFER_WORDS - 1] != model.last_time || model.last_time > first + word_offset))
+          fail($sformatf("%s: word 1,023 completed by the bundle %0d cycles after the start bundle and the last traced %0d after it, reference %0d",
+                         name, longint'(model.mirror_time[BUFFER_WORDS - 1]) - longint'(first),
+                         longint'(model.last_time) - longint'(first), word_offset));
+        else if (edge_count < 7 && (model.mirror_time[BUFFER_WORDS - 1] != first + word_offset || model.last_time <= first + word_offset))
+          fail($sformatf("%s: word 1,023 completed by the bundle %0d cycles after the start bundle and the last traced %0d after it, reference %0d",
+                         name, longint'(model.mirror_time[BUFFER_WORDS - 1]) - longint'(first),
+                         longint'(model.last_time) - longint'(first), word_offset));
+        expect_wrapped(1, name);
+        expect_wrap(0, name);
+        write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+        cfg_wait(2);
+        if (irq !== 1'b0 || irq_rises != rises)
+          fail($sformatf("%s: irq is %b with WRAP enabled after the reset, and rose %0d times", name, irq, irq_rises - rises));
+        note($sformatf("%s: WRAPPED 1, WRAP 0, irq 0", name));
+      end
+
+      // WRAP stays 0 until a wrap after the next arming
+      setup_markers();
+      wrap_ring("first wrap after a wrap in a configuration reset");
+      expect_wrap(1, "first wrap after a wrap in a configuration reset");
+      if (irq !== 1'b1 || irq_rises != rises + 1)
+        fail($sformatf("irq is %b and rose %0d times after the first wrap that followed a wrap in a configuration reset",
+                       irq, irq_rises - rises));
+      disable_capture();
+      clear_irq();
+      write_reg(REG_IRQ_ENABLE, 0);
+      clear_settings();
+    endtask
+
     task test_resets();
       logic [31:0] data;
       logic [31:0] status;
@@ -2320,7 +2721,7 @@
       note("core reset during capture");
       setup_markers(32'h8);
       set_marker(3, 4'hD);
-      write_reg(REG_IRQ_ENABLE, 32'hF);
+      write_reg(REG_IRQ_ENABLE, 32'h1F);
       arm(0);
       play_one(marker_bundle(4'hA));
       play_one(marker_bundle(4'hD));
@@ -2328,6 +2729,7 @@
       full_rate(75, 2, 8);
       core_wait(1300);
       if (core_halt !== 1'b1) fail("core_halt low before the core reset");
+      expect_wrap(1, "ring capture before the core reset");
       keep = (model.write_ptr + 512) % BUFFER_WORDS;
       keep_data = model.mirror[keep];
       if (!model.mirror_known[keep]) fail("no stored word to keep across the reset");
@@ -2355,6 +2757,7 @@
       read_reg(buffer_reg(keep, 2), data);
       if (data !== keep_data[95:64]) fail($sformatf("word %0d after the core reset reads %08h, kept %08h", keep, data, keep_data[95:64]));
       expect_core_cleared("after the core reset");
+      expect_wrap(1, "WRAP kept through a core reset alone");
       play_one(marker_bundle(4'hA));
       play_one(marker_bundle(4'hD));
       cfg_wait(8);
@@ -2365,6 +2768,15 @@
       write_reg(REG_COND_HALT, 0);
       smoke_capture("after a core reset during capture");
 
+      // The next wrap after a core reset sets WRAP again
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      wrap_ring("first wrap after a core reset");
+      expect_wrap(1, "first wrap after a core reset");
+      if (irq !== 1'b1) fail("irq low with WRAP pending and enabled after a core reset");
+      disable_capture();
+      clear_irq();
+      write_reg(REG_IRQ_ENABLE, 0);
+
       // Reset the core during a read
       note("core reset during a buffer read");
       // End the reset only after the read, so that the bus is free in the first cycle
@@ -2419,12 +2831,47 @@
       random_stream = 0;
       wait_state(STATE_DISABLED);
       release_feed(window_start, window_start + 14);
-      model.clear_settings();
+      model.config_reset();
       expect_settings_cleared("after the configuration reset");
       check_capture("capture stopped by the configuration reset", 0);
       smoke_capture("after a configuration reset");
       config_reset_near_full();
 
+      // Reset the configuration domain during a ring capture that has wrapped. The wrap before
+      // the reset must set no WRAP after it, although WRAPPED is still 1.
+      note("configuration reset after a wrap");
+      setup_markers();
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      arm(0);
+      play_one(marker_bundle(4'hA));
+      for (int b = 0; b < 1400; b++) play_one(full_bundle(b));
+      while (!model.wrapped) core_wait(32);
+      core_wait(40);
+      expect_wrap(1, "ring capture before the configuration reset");
+      if (irq !== 1'b1) fail("irq low with WRAP pending and enabled before the configuration reset");
+      assert_edge = core_edges;
+      window_start = core_time;
+      hold_feed(window_start);
+      apply_resets(0, 1);
+      axi_abort = 0;
+      wait_first_cfg_cycle(0, 1, assert_edge);
+      expect_reg(REG_IRQ_STATUS, 0, "WRAP in the first clk_cfg cycle after a configuration reset alone", 32'(IRQ_WRAP));
+      wait_script();
+      wait_state(STATE_DISABLED);
+      release_feed(window_start, window_start + 14);
+      model.config_reset();
+      cfg_wait(4);
+      expect_wrapped(1, "after a configuration reset alone");
+      expect_wrap(0, "no new WRAP after a configuration reset alone");
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      cfg_wait(2);
+      if (irq !== 1'b0) fail("irq high after a configuration reset alone with WRAP enabled");
+      write_reg(REG_IRQ_ENABLE, 0);
+      smoke_capture("after a configuration reset that followed a wrap");
+
+      // Wrap while the configuration domain is in reset
+      test_wrap_in_config_reset();
+
       // Reset the core alone for its minimum length while halted, at both clk_cfg phases. core_halt
       // must be 0 from the third edge that samples the pin low, and stay 0 after the reset.
       note("minimum core reset while halted");
@@ -2454,6 +2901,29 @@
       end
       clear_irq();
 
+      // Reset both domains after a wrap, then wrap again
+      note("both resets after a wrap");
+      setup_markers();
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      wrap_ring("before both resets");
+      expect_wrap(1, "ring capture before both resets");
+      if (irq !== 1'b1) fail("irq low with WRAP pending and enabled before both resets");
+      apply_resets(1, 1);
+      wait_out_of_reset();
+      model.config_reset();
+      cfg_wait(4);
+      expect_wrapped(0, "after both resets");
+      expect_wrap(0, "after both resets");
+      expect_reg(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after both resets");
+      setup_markers();
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      wrap_ring("first wrap after both resets");
+      expect_wrap(1, "first wrap after both resets");
+      if (irq !== 1'b1) fail("irq low with WRAP pending and enabled after both resets");
+      disable_capture();
+      clear_irq();
+      write_reg(REG_IRQ_ENABLE, 0);
+
       // Check that each output keeps its value up to the third edge that samples its reset low
       note("edges at which the resets act");
       set_conditions(0, 0, 32'h0100_0000, 0);
@@ -2482,7 +2952,7 @@
       rst_core_n = 1;
       rst_cfg_n = 1;
       wait_out_of_reset();
-      model.clear_settings();
+      model.config_reset();
       smoke_capture("after both resets");
     endtask
 
@@ -2544,7 +3014,7 @@
           if (axi_issued == axi_finished) first_cycle_reads++;
           read_reg_any(buffer_reg(2, slice), 0, 0);
           wait (sweep_reads_done == 1);
-          if (cfg_reset) model.clear_settings();
+          if (cfg_reset) model.config_reset();
           if (k % 4 == 3) smoke_capture($sformatf("%s at cycle %0d of a buffer read", kinds[kind], k));
         end
         note($sformatf("%s: %0d of 24 reads after a reset started in its first clk_cfg cycle", kinds[kind],
@@ -2585,7 +3055,7 @@
             if (value[0] && xtrig_out_pulses != pulses + 1) fail("TRIG set without its xtrig_out pulse");
             disable_capture();
           end
-          if (cfg_reset) model.clear_settings();
+          if (cfg_reset) model.config_reset();
           smoke_capture($sformatf("%s at cycle %0d after a trigger", kinds[kind], k));
         end
       end
@@ -2710,7 +3180,7 @@
       logic [31:0] value;
 
       // Check read-write fields
-      fields.push_back('{REG_IRQ_ENABLE, 32'hF});
+      fields.push_back('{REG_IRQ_ENABLE, 32'h1F});
       fields.push_back('{REG_COND_START, 32'hFFFF_FFFF});
       fields.push_back('{REG_COND_STOP, 32'hFFFF_FFFF});
       fields.push_back('{REG_COND_HALT, 32'hFFFF_FFFF});
@@ -2766,7 +3236,7 @@
         write_reg(read_only[n], ~value, SLVERR);
         expect_reg(read_only[n], value, "read-only register after a refused write");
       end
-      expect_reg(REG_ID, {16'h5452, 8'd1, 3'd0, 5'(num_comparators)}, "ID");
+      expect_reg(REG_ID, id_value(num_comparators), "ID");
 
       // Refuse partial strobes
       write_reg(REG_IRQ_ENABLE, 32'h6, SLVERR, 4'b0111);
@@ -2809,7 +3279,7 @@
       // Vary the handshake order
       axi_jitter = 1;
       for (int n = 0; n < 24; n++) begin
-        value = $urandom & 32'hF;
+        value = $urandom & 32'h1F;
         write_reg(REG_IRQ_ENABLE, value);
         expect_reg(REG_IRQ_ENABLE, value, "IRQ_ENABLE with random handshake order");
       end
@@ -2830,6 +3300,31 @@
       disable_capture();
       clear_settings();
 
+      // Refuse writes that would clear or mask WRAP
+      setup_markers();
+      write_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP));
+      wrap_ring("capture for refused writes");
+      expect_wrap(1, "WRAP before refused writes");
+      write_reg(REG_IRQ_STATUS, 32'h1F, SLVERR, 4'b0001);
+      write_reg(REG_IRQ_STATUS, 32'h1F, SLVERR, 4'b1110);
+      write_reg(REG_IRQ_STATUS, 32'h1F, SLVERR, 4'b0000);
+      write_reg(REG_IRQ_ENABLE, 32'h0, SLVERR, 4'b0001);
+      write_reg(REG_IRQ_ENABLE, 32'h0, SLVERR, 4'b0111);
+      expect_wrap(1, "WRAP after refused writes");
+      expect_reg(REG_IRQ_ENABLE, 32'(IRQ_WRAP), "IRQ_ENABLE after refused writes");
+      if (irq !== 1'b1) fail("irq low with WRAP pending and enabled after refused writes");
+
+      // Clear the other causes, then WRAP alone
+      write_reg(REG_IRQ_STATUS, 32'hF);
+      expect_wrap(1, "WRAP after a write of ones to the other causes");
+      expect_reg(REG_IRQ_STATUS, 32'(IRQ_WRAP), "IRQ_STATUS after clearing the other causes");
+      write_reg(REG_IRQ_STATUS, 32'(IRQ_WRAP));
+      expect_wrap(0, "WRAP cleared by a write of 1");
+      if (irq !== 1'b0) fail("irq high after WRAP was cleared");
+      disable_capture();
+      write_reg(REG_IRQ_ENABLE, 0);
+      clear_settings();
+
       // Capture after the traffic
       smoke_capture("capture after register traffic");
     endtask
@@ -2997,6 +3492,10 @@
       xtrig_out_pulses = 0;
       irq_may_be_high = 0;
       xtrig_out_previous = 0;
+      irq_previous = 0;
+      irq_rises = 0;
+      irq_rise_time = 0;
+      model_follows_clears = 1;
       watchdog_cycles = 400_000;
       axi_abort = 0;
       axi_jitter = 0;
@@ -3004,6 +3503,7 @@
       sweep_reads_done = 0;
       axi_handshake_time = 0;
       bvalid_edge_time = 0;
+      rvalid_edge_time = 0;
       axi_response_time = 0;
       axi_requests.delete();
       axi_issued = 0;
