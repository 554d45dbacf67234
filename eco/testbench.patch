--- a/tb/gakyid_cmb_tb.sv
+++ b/tb/gakyid_cmb_tb.sv
@@ -20,6 +20,7 @@
 
   localparam logic [11:0] A_ID = 12'h000;
   localparam logic [11:0] A_CTRL = 12'h004;
+  localparam logic [11:0] A_MARGIN = 12'h008;
   localparam logic [11:0] A_GOOD_LIMIT = 12'h00C;
   localparam logic [11:0] A_PROFILE = 12'h040;
   localparam logic [11:0] A_STATUS = 12'h100;
@@ -104,6 +105,7 @@
   // RUN SETTINGS
   string       test_name;
   string       also_name;                   // test run after the first
+  string       eco_name;                  // ECO test run after the base test
   int unsigned seed;
   real         period_ns;
   longint      watchdog_cycles;
@@ -116,12 +118,14 @@
   logic [15:0] sideband_mem [MAX_LINES];
   logic [43:0] config_mem [MAX_LINES];
   logic [43:0] banks_mem [MAX_LINES];
+  logic [63:0] margin_mem [MAX_LINES];
   logic [31:0] info_mem [8];
   int          word_count [2];
   int          expect_count;
   int          sideband_count;
   int          config_count;
   int          banks_count;
+  int          margin_count;
   int          case_flags;
   int          skew_clear_index;
   int          expect_frames;
@@ -129,6 +133,7 @@
   // APB SIDE MODEL
   logic [31:0] model_ctrl;
   logic [31:0] model_good_limit;
+  logic [31:0] model_margin;
   logic [31:0] model_profile [16];
   int          apb_writes_since_reset;
   bit          apb_busy;
@@ -822,6 +827,7 @@
   function automatic void model_reset();
     model_ctrl = 32'h1;
     model_good_limit = 32'h10;
+    model_margin = 32'h0;
     for (int p = 0; p < 16; p++)
       model_profile[p] = 32'h804;
     apb_writes_since_reset = 0;
@@ -831,6 +837,8 @@
     logic [11:0] a = {address[11:2], 2'b00};
     if (a == A_CTRL)
       model_ctrl = data & 32'h1;
+    else if (a == A_MARGIN)
+      model_margin = data & 32'hFF;
     else if (a == A_GOOD_LIMIT)
       model_good_limit = data & 32'hFFFF;
     else if (a >= A_PROFILE && a < A_PROFILE + 64)
@@ -843,6 +851,8 @@
     logic [11:0] a = {address[11:2], 2'b00};
     if (a == A_CTRL)
       return 32'h1;
+    if (a == A_MARGIN)
+      return 32'hFF;
     if (a == A_GOOD_LIMIT)
       return 32'hFFFF;
     if (a >= A_PROFILE && a < A_PROFILE + 64)
@@ -854,6 +864,8 @@
     logic [11:0] a = {address[11:2], 2'b00};
     if (a == A_CTRL)
       return model_ctrl;
+    if (a == A_MARGIN)
+      return model_margin;
     if (a == A_GOOD_LIMIT)
       return model_good_limit;
     if (a >= A_PROFILE && a < A_PROFILE + 64)
@@ -892,6 +904,7 @@
         sideband_mem[i] = '1;
         config_mem[i] = '1;
         banks_mem[i] = '1;
+        margin_mem[i] = '1;
       end
       for (int i = 0; i < 8; i++)
         info_mem[i] = '0;
@@ -928,6 +941,8 @@
         $readmemh(case_path(name, "config.hex"), config_mem);
       if (file_exists(case_path(name, "banks.hex")))
         $readmemh(case_path(name, "banks.hex"), banks_mem);
+      if (file_exists(case_path(name, "margin.hex")))
+        $readmemh(case_path(name, "margin.hex"), margin_mem);
 
       // counts and end lines
       sideband_count = 0;
@@ -939,6 +954,9 @@
       banks_count = 0;
       while (banks_count < MAX_LINES && banks_mem[banks_count] != '1)
         banks_count++;
+      margin_count = 0;
+      while (margin_count < MAX_LINES && margin_mem[margin_count] != '1)
+        margin_count++;
       check(word_count[0] == 0 || branch0_mem[word_count[0]] == '1, "case", "branch0.hex does not end where info.hex says");
       check(word_count[1] == 0 || branch1_mem[word_count[1]] == '1, "case", "branch1.hex does not end where info.hex says");
       check(expect_count == 0 || expect_mem[expect_count] == '1, "case", "expect.hex does not end where info.hex says");
@@ -1046,6 +1064,8 @@
       logic [31:0] data;
       apb_read(A_CTRL, data);
       check((data & 32'h1) == model_ctrl, "registers", $sformatf("CTRL reads %08h, expected %08h %s", data, model_ctrl, when));
+      apb_read(A_MARGIN, data);
+      check(data == model_margin, "registers", $sformatf("MARGIN reads %08h, expected %08h %s", data, model_margin, when));
       apb_read(A_GOOD_LIMIT, data);
       check((data & 32'hFFFF) == model_good_limit, "registers",
             $sformatf("GOOD_LIMIT reads %08h, expected %08h %s", data, model_good_limit, when));
@@ -1515,7 +1535,7 @@
     endtask
 
     // random words, markers and sideband, and random APB writes to every configuration and core resource
-    task automatic random_start_state(int cycles);
+    task automatic random_start_state(int cycles, bit with_margin = 0);
       string saved = case_name;
       word_count[0] = 4000;
       word_count[1] = 4000;
@@ -1537,8 +1557,10 @@
       lockstep = 0;
       restart_streams(0);
       for (int i = 0; i < cycles / 40; i++) begin
-        int pick = rand_range(0, 5);
-        if (pick == 0)
+        int pick = rand_range(0, with_margin ? 6 : 5);
+        if (pick == 6)
+          apb_write(A_MARGIN, rand32());
+        else if (pick == 0)
           apb_write(A_PROFILE + 12'(4 * rand_range(0, 15)), rand32());
         else if (pick == 1)
           apb_write(A_CTRL, rand32());
@@ -2148,7 +2170,7 @@
       string name = pick_case('{"apb", "gaps", "workload"});
       logic [31:0] data;
       logic [31:0] pattern;
-      logic [11:0] unmapped [$] = '{12'h008, 12'h010, 12'h03C, 12'h080, 12'h0FC, 12'h110, 12'h1FC, 12'h200, 12'h3FC, 12'hC00, 12'hFFC};
+      logic [11:0] unmapped [$] = '{12'h010, 12'h03C, 12'h080, 12'h0FC, 12'h110, 12'h1FC, 12'h200, 12'h3FC, 12'hC00, 12'hFFC};
       if (name == "") begin
         note_error("case", "no case for the APB run");
         return;
@@ -2192,16 +2214,19 @@
       apb_write(A_ID, 32'h0);
       check_id();
       apb_write(A_CTRL, 32'hFFFF_FFFF);
+      apb_write(A_MARGIN, 32'hFFFF_FFFF);
       apb_write(A_GOOD_LIMIT, 32'hFFFF_FFFF);
       for (int p = 0; p < 16; p++)
         apb_write(A_PROFILE + 12'(4 * p), 32'hFFFF_FFFF);
       check_config_registers("after writing ones");
       apb_write(A_CTRL, 32'h0);
+      apb_write(A_MARGIN, 32'h5A5A_A5A5);
       apb_write(A_GOOD_LIMIT, 32'h0);
       for (int p = 0; p < 16; p++)
         apb_write(A_PROFILE + 12'(4 * p), 32'(p * 32'h0101_0101));
       check_config_registers("after writing patterns");
       restore_defaults();
+      apb_write(A_MARGIN, 32'h0);
       check_config_registers("after restoring the reset values");
 
       // case with accesses in traffic
@@ -2256,6 +2281,355 @@
       check(data == 32'h4, "registers", $sformatf("STATUS reads %08h after writing 7", data));
     endtask
 
+    // MARGINAL-DECISION FREEZE
+    // A line of margin.hex gives the first marker words of the frame from which its T applies.
+    // Mode 0 holds those markers until the FIFOs have drained and the write has reached the core.
+    // Mode 1 lets them go lead clk cycles into the write, so that the capture meets the swap; the
+    // case gives the same decisions whichever of the two frames takes the new T.
+    task automatic margin_writes(int lead_low, int lead_high);
+      logic [31:0] data;
+      bit slverr;
+      bit aborted;
+      logic [31:0] value;
+      int mark [2];
+      int mode;
+      int lead;
+      for (int i = 0; i < margin_count; i++) begin
+        mode = int'(margin_mem[i][59:56]);
+        mark[0] = int'(margin_mem[i][55:32]);
+        mark[1] = int'(margin_mem[i][31:8]);
+        value = {24'h0, margin_mem[i][7:0]};
+        while (case_active && (next_index[0] < mark[0] - 256 || next_index[1] < mark[1] - 256)
+               && !stalled("the frame before a MARGIN write"))
+          @(posedge clk);
+        hold_markers = 1;
+        while (case_active && !(next_index[0] == mark[0] && next_index[1] == mark[1]) && !streams_done()
+               && !stalled("markers held for a MARGIN write"))
+          @(posedge clk);
+        if (next_index[0] != mark[0] || next_index[1] != mark[1]) begin
+          note_error("margin", $sformatf("markers not held at words %0d and %0d", mark[0], mark[1]));
+          hold_markers = 0;
+          return;
+        end
+        wait_clk(START_SETTLE);
+        if (mode == 0) begin
+          // every other write follows a CTRL write at once, so it meets that transfer and waits
+          if (i % 2 == 1) begin
+            apb_write(A_CTRL, model_ctrl);
+            apb_transfer(1, A_MARGIN, value | (rand32() & 32'hFFFF_FF00), data, slverr, aborted, 1);
+            check(!slverr && !aborted, "margin", "MARGIN write behind a CTRL write failed");
+          end else begin
+            apb_write(A_MARGIN, value | (rand32() & 32'hFFFF_FF00));
+          end
+          settle_config();
+          trace($sformatf("MARGIN %0d written, markers let go", value));
+          hold_markers = 0;
+        end else begin
+          lead = rand_range(lead_low, lead_high);
+          @(negedge pclk);
+          fork
+            apb_write(A_MARGIN, value);
+            begin
+              repeat (lead) @(posedge clk);
+              @(negedge clk);
+              trace($sformatf("markers let go %0d cycles into a MARGIN write", lead));
+              hold_markers = 0;
+            end
+          join
+        end
+        apb_read(A_MARGIN, data);
+        check(data == value, "margin", $sformatf("MARGIN reads %08h after writing %02h in traffic", data, value));
+      end
+    endtask
+
+    task automatic margin_registers();
+      logic [31:0] data;
+      reset_both(RESET_MIN);
+      repeat (2) @(negedge pclk);
+      apb_read(A_MARGIN, data);
+      check(data == 32'h0, "margin", $sformatf("MARGIN reads %08h after reset", data));
+      apb_write(A_MARGIN, 32'hFFFF_FFFF);
+      apb_read(A_MARGIN, data);
+      check(data == 32'hFF, "margin", $sformatf("MARGIN reads %08h after writing ones", data));
+      apb_read(A_MARGIN | 12'h3, data);
+      check(data == 32'hFF, "margin", $sformatf("MARGIN at byte offset 3 reads %08h", data));
+      apb_write(A_MARGIN | 12'h1, 32'hA5A5_A53C);
+      apb_read(A_MARGIN, data);
+      check(data == 32'h3C, "margin", $sformatf("MARGIN reads %08h after writing A5A5A53C", data));
+      check_config_registers("after MARGIN writes");
+      apb_write(A_MARGIN, 32'h0);
+    endtask
+
+    task automatic run_margin_case(string name, int gaps, int low_pct, int lead_low = 0, int lead_high = 16);
+      load_case(name);
+      gap_pct = gaps;
+      ready_mode = READY_RANDOM;
+      ready_low_pct = low_pct;
+      begin_case(RESET_MIN + rand_range(0, 40));
+      fork
+        margin_writes(lead_low, lead_high);
+        clear_skew_at_index();
+      join_none
+      finish_case();
+    endtask
+
+    task automatic run_margin();
+      string present [$] = existing('{"margin_levels", "margin_full", "margin_window"});
+      margin_registers();
+      foreach (present[i])
+        run_margin_case(present[i], 20, 20);
+      check(present.size() == 3, "case", $sformatf("%0d of the 3 margin cases found", present.size()));
+    endtask
+
+    task automatic run_margin_swap();
+      string name = pick_case('{"margin_swap"});
+      if (name == "") begin
+        note_error("case", "no case for the margin swap run");
+        return;
+      end
+      // the three bands put the capture after, around and before the frame start
+      run_margin_case(name, 10, 10, 0, 3);
+      run_margin_case(name, 10, 10, 4, 8);
+      run_margin_case(name, 10, 10, 9, 16);
+    endtask
+
+    // the case's configuration without its MARGIN line, after both resets
+    task automatic configure_without_margin();
+      reset_both(RESET_MIN);
+      repeat (2) @(negedge pclk);
+      for (int i = 0; i < config_count; i++)
+        if ({config_mem[i][43:34], 2'b00} != A_MARGIN)
+          apb_write(config_mem[i][43:32], config_mem[i][31:0]);
+      settle_config();
+    endtask
+
+    // A MARGIN write right behind a CTRL write waits for the CTRL transfer. rst_n alone in each clk
+    // cycle of that write must let it complete without an error before the release, and the reload
+    // then carries T to the core. presetn alone abandons it, and the core returns to T = 0.
+    task automatic margin_write_resets(string name);
+      string zero_name = pick_case('{"resets"});
+      logic [31:0] data;
+      logic [31:0] value;
+      logic [31:0] written;
+      bit slverr;
+      bit aborted;
+      bit found;
+      bit waiting;
+      int last;
+      int in_wait [2];
+      realtime start;
+      realtime fall;
+      realtime done;
+      realtime alone_ns;
+      realtime behind_ns;
+      if (zero_name == "") begin
+        note_error("case", "no case with T = 0 for presetn during a MARGIN write");
+        return;
+      end
+
+      // T of the case, which must reach the core through the reload
+      load_case(name);
+      found = 0;
+      value = '0;
+      for (int i = 0; i < config_count; i++)
+        if ({config_mem[i][43:34], 2'b00} == A_MARGIN) begin
+          value = config_mem[i][31:0] & 32'hFF;
+          found = 1;
+        end
+      check(found && value != 0, "case", $sformatf("%s has no MARGIN in its configuration", name));
+      gap_pct = 20;
+      ready_mode = READY_RANDOM;
+      ready_low_pct = 20;
+
+      // undisturbed MARGIN writes, alone and behind a CTRL write
+      configure_without_margin();
+      @(negedge pclk);
+      start = $realtime;
+      apb_transfer(1, A_MARGIN, value, data, slverr, aborted, 1);
+      alone_ns = apb_done_time - start;
+      settle_config();
+      apb_write(A_CTRL, model_ctrl);
+      start = $realtime;
+      apb_transfer(1, A_MARGIN, value, data, slverr, aborted, 1);
+      behind_ns = apb_done_time - start;
+      $display("MARGIN write takes %0.1f ns alone and %0.1f ns behind a CTRL write", alone_ns, behind_ns);
+      check(behind_ns > alone_ns, "margin", "MARGIN write behind a CTRL write did not wait");
+      last = int'(behind_ns / period_ns) + 2;
+
+      // rst_n alone in each clk cycle of the write
+      in_wait[0] = 0;
+      for (int offset = 0; offset <= last; offset++) begin
+        configure_without_margin();
+        apb_write(A_CTRL, model_ctrl);
+        written = value | (rand32() & 32'hFFFF_FF00);
+        start = $realtime;
+        fall = 0;
+        fork
+          apb_transfer(1, A_MARGIN, written, data, slverr, aborted, 1);
+          begin
+            repeat (offset) @(posedge clk);
+            #(rand_range(1, 999) * 0.001 * period_ns);
+            fall = $realtime;
+            rst_n = 0;
+            #(RESET_MIN);
+            rst_n = 1;
+          end
+        join
+        done = apb_done_time;
+        waiting = fall > start + alone_ns && fall < done;
+        in_wait[0] += int'(waiting);
+        trace($sformatf("rst_n %0.1f ns into a MARGIN write, done at %0.1f ns", fall - start, done - start));
+        check(!aborted && !slverr, "margin", $sformatf("MARGIN write with rst_n %0.1f ns into it ended with pslverr %0d, aborted %0d",
+                                                       fall - start, slverr, aborted));
+        check(fall > done || done < fall + RESET_MIN, "margin",
+              $sformatf("MARGIN write with rst_n %0.1f ns into it waited until %0.1f ns, after the release", fall - start, done - start));
+        settle_config();
+        apb_read(A_MARGIN, data);
+        check(data == value, "margin", $sformatf("MARGIN reads %08h after rst_n %0.1f ns into a write of %08h", data, fall - start,
+                                                 written));
+        play_part(100, $sformatf("T after rst_n %0.1f ns into a MARGIN write", fall - start));
+      end
+
+      // presetn alone in each clk cycle of the write: the generator checks that T = 40 and T = 20
+      // each change the first decisions of the T = 0 case
+      load_case(zero_name);
+      in_wait[1] = 0;
+      for (int offset = 0; offset <= last; offset++) begin
+        reset_both(RESET_MIN);
+        repeat (2) @(negedge pclk);
+        apb_write(A_MARGIN, 32'd40);
+        settle_config();
+        apb_write(A_CTRL, model_ctrl);
+        start = $realtime;
+        fall = 0;
+        fork
+          apb_transfer(1, A_MARGIN, 32'd20, data, slverr, aborted, 1);
+          begin
+            repeat (offset) @(posedge clk);
+            #(rand_range(1, 999) * 0.001 * period_ns);
+            fall = $realtime;
+            presetn = 0;
+            #(RESET_MIN);
+            presetn = 1;
+          end
+        join
+        model_reset();
+        done = apb_done_time;
+        waiting = fall > start + alone_ns && (aborted || fall < done);
+        in_wait[1] += int'(waiting);
+        trace($sformatf("presetn %0.1f ns into a MARGIN write, aborted %0d", fall - start, aborted));
+        settle_config();
+        apb_read(A_MARGIN, data);
+        check(data == 32'h0, "margin", $sformatf("MARGIN reads %08h after presetn %0.1f ns into a write of 20", data, fall - start));
+        play_part(100, $sformatf("T = 0 after presetn %0.1f ns into a MARGIN write", fall - start));
+      end
+      check_config_registers("after presetn during MARGIN writes");
+      $display("resets in the wait of a MARGIN write: %0d rst_n, %0d presetn", in_wait[0], in_wait[1]);
+      check(in_wait[0] > 0 && in_wait[1] > 0, "margin", "no reset fell while a MARGIN write waited");
+      load_case(name);
+    endtask
+
+    // rst_n alone restores T through the reload, presetn alone clears it until it is written again
+    task automatic run_margin_resets();
+      string name = pick_case('{"margin_resets"});
+      logic [31:0] data;
+      bit slverr;
+      bit aborted;
+      bit found;
+      int part;
+      if (name == "") begin
+        note_error("case", "no case for the margin reset run");
+        return;
+      end
+      load_case(name);
+      part = expect_count - 256 < 1200 ? expect_count - 256 : 1200;
+
+      // rst_n alone after two and after three configuration writes, MARGIN among them
+      for (int writes = 2; writes <= 3; writes++) begin
+        gap_pct = 20;
+        ready_mode = READY_RANDOM;
+        ready_low_pct = 20;
+        reset_both(RESET_MIN);
+        repeat (2) @(negedge pclk);
+        configure(0, writes);
+        settle_config();
+        pulse_reset(1, 0, RESET_MIN, 1);
+        first_cycle_access(1, 0);
+        configure(writes, config_count);
+        settle_config();
+        check_config_registers($sformatf("after rst_n alone following %0d writes", writes));
+        play_part(part / 2, $sformatf("rst_n after %0d writes with MARGIN set", writes));
+        check_counters($sformatf("after rst_n following %0d writes", writes));
+      end
+
+      // rst_n alone in mid-traffic
+      restart_streams();
+      wait_decisions(rand_range(100, part / 2), "traffic before rst_n");
+      pulse_reset(1, 0, RESET_MIN + rand_range(1, 200), 0);
+      play_part(part / 2, "rst_n in mid-traffic with MARGIN set");
+      check_counters("after rst_n in mid-traffic");
+
+      // presetn alone in mid-traffic: markers are held until the configuration is rewritten
+      begin_case(RESET_MIN);
+      found = 0;
+      while (!found && !streams_done() && !stalled("a point for presetn")) begin
+        @(posedge clk);
+        found = expect_index > 300 && (since_marker[0] >= 300 || next_index[0] >= word_count[0])
+                && (since_marker[1] >= 300 || next_index[1] >= word_count[1]) && frames_written > 0;
+      end
+      check(found, "resets", "no point in the case without a frame start in the FIFOs for presetn");
+      hold_markers = 1;
+      pulse_reset(0, 1, RESET_MIN, 1);
+      apb_transfer(1, A_MARGIN, 32'h0000_00C3, data, slverr, aborted);
+      check(!aborted && !slverr, "resets", "MARGIN write in the first cycle after presetn failed");
+      apb_read(A_MARGIN, data);
+      check(data == 32'hC3, "resets", $sformatf("MARGIN reads %08h after a write in the first cycle after presetn", data));
+      pulse_reset(0, 1, RESET_MIN, 1);
+      check_config_registers("after presetn alone");
+      configure(0, config_count);
+      settle_config();
+      hold_markers = 0;
+      wait_decisions(expect_index + 600, "traffic after presetn");
+      quiesce();
+      check_counters("after presetn in mid-traffic");
+
+      // both resets from a random state that includes MARGIN
+      random_start_state(2000, 1);
+      pulse_reset(1, 1, RESET_MIN, 1);
+      first_cycle_access(0, 1);
+      load_case(name);
+      check_config_registers("after both resets");
+      configure(0, config_count);
+      settle_config();
+      play_part(part, "both resets from a random state");
+      check_counters("after both resets");
+
+      // rst_n alone from a random state
+      random_start_state(2000, 1);
+      pulse_reset(1, 0, RESET_MIN, 0);
+      load_case(name);
+      restore_defaults();
+      configure(0, config_count);
+      settle_config();
+      play_part(part, "rst_n alone from a random state");
+      check_counters("after rst_n alone from a random state");
+
+      // presetn alone from a random state
+      random_start_state(2000, 1);
+      pulse_reset(0, 1, RESET_MIN, 1);
+      first_cycle_access(0, 1);
+      check_config_registers("after presetn alone from a random state");
+      load_case(name);
+
+      // resets while a MARGIN write waits
+      margin_write_resets(name);
+
+      // whole case after both resets
+      ready_mode = READY_RANDOM;
+      begin_case(RESET_MIN + 23.0);
+      play_case();
+    endtask
+
     task automatic run(string test_name);
       case (test_name)
         "workload": run_workload();
@@ -2273,6 +2647,9 @@
         "slip": run_standard('{"slip_a", "slip_b"}, 20, READY_RANDOM, 20);
         "fade": run_fade();
         "idle": run_idle();
+        "margin": run_margin();
+        "margin_swap": run_margin_swap();
+        "margin_resets": run_margin_resets();
         default: note_error("bench", $sformatf("unknown test %s", test_name));
       endcase
     endtask
@@ -2362,6 +2739,8 @@
       seed = 1;
     if (!$value$plusargs("also=%s", also_name))
       also_name = "";
+    if (!$value$plusargs("eco=%s", eco_name))
+      eco_name = "";
     rng = new(seed);
     watchdog_cycles = 400000;
     $display("run test=%s seed=%0d period_ns=%0.3f", test_name, seed, period_ns);
@@ -2380,6 +2759,10 @@
       watchdog_cycles = cycle + 400000;
       sequencer.run(also_name);
     end
+    if (eco_name != "" && !tally.stopped) begin
+      $display("run eco=%s", eco_name);
+      sequencer.run(eco_name);
+    end
 
     if (!tally.stopped) begin
       $display("FIGURE cycles %0d", cycle);
