diff -ru a/tb/bench.mk b/tb/bench.mk
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -20,7 +20,7 @@
 
 # One entry per run; a colon separates plusargs
 BENCH_RUNS := test=workload test=random:seed=1 test=random:seed=2 test=filters test=stamps \
-  test=latency test=full test=reexec test=resets test=registers test=corners test=urgency \
+  test=latency test=full test=reexec test=resets test=registers test=corners test=urgency test=stall \
   test=squash_full test=squash_port test=squash_status
 
 BENCH_BINARY := $(BENCH_DIR)/obj/Vsaramacca_lq_tb
diff -ru a/tb/saramacca_lq_tb.sv b/tb/saramacca_lq_tb.sv
--- a/tb/saramacca_lq_tb.sv
+++ b/tb/saramacca_lq_tb.sv
@@ -460,6 +460,8 @@
   // that a write cut by a fabric reset may have left until CTRL is read
   int urgent_wait = 16;
   int urgent_wait_other = -1;
+  bit urgent_stall = 1'b0;             // CTRL.URGENT_STALL, kept beside URGENT_WAIT
+  bit urgent_stall_other = 1'b0;       // with urgent_wait_other, the cut write's CTRL
 
   // A CTRL write changes the wait at the end of its access cycle, which the
   // bench knows only within the access window, so every cycle of the cache
@@ -468,6 +470,7 @@
     int first;                         // first cycle that may run with the new value
     int last;                          // last cycle that may run with the old one, -1 while open
     int value;
+    bit stall;                         // URGENT_STALL of the same write
     bit cut;                           // cut by a fabric reset, carried out or dropped
   } wait_change_t;
 
@@ -481,6 +484,7 @@
     bit lp2;
     bit grant;
     bit sent;
+    bit ready;                         // rob_commit_ready
   } port_cycle_t;
 
   int           port_lag = 4;
@@ -500,6 +504,15 @@
   int           urgent_longest_at [32];
   int           wait_write_first = -1;     // window of the last completed write
   int           wait_write_last = -1;
+  bit           stall_low = 1'b0;          // URGENT_STALL range in the cycle judged next
+  bit           stall_high = 1'b0;
+  bit           stall_allowed = 1'b0;      // the stall rule may make the head urgent in the next cycle
+  bit           stall_due = 1'b0;          // the stall rule must make it urgent
+  int           stall_reads = 0;           // urgent reads that only the stall rule explains
+  int           stall_reads_either = 0;    // urgent reads that either rule explains
+  int           stall_due_reads = 0;       // urgent reads that the stall rule made due
+  int           stall_reads_open = 0;      // urgent reads by it while a write left URGENT_STALL open
+  bit           stall_unsettled = 1'b0;    // URGENT_STALL open in the cycle before
 
   // Counter model; CNT_CHECK and CNT_WBWAIT are bounded, not exact
   longint count_alloc, count_retire, count_check_low, count_check_high, count_held;
@@ -1017,8 +1030,12 @@
     return data[8:4] == 5'd0 ? 16 : int'(data[8:4]);
   endfunction
 
+  function automatic logic [31:0] ctrl_value(int wait_value, bit stall_value);
+    return {23'd0, 5'(wait_value), 1'b0, stall_value, 1'b0, bypass};
+  endfunction
+
   function automatic logic [31:0] expected_ctrl(int wait_value);
-    return {23'd0, 5'(wait_value), 3'd0, bypass};
+    return ctrl_value(wait_value, urgent_stall);
   endfunction
 
   function automatic void record_port_cycle();
@@ -1032,6 +1049,7 @@
     now.lp2 = lp2_req_valid;
     now.grant = lp2_req_grant;
     now.sent = dc_rx_valid;
+    now.ready = rob_commit_ready;
     if (held_queue.size() > 0 && held_queue[0].sendable_cycle >= 0) begin
       held_t head;
       int known;
@@ -1066,8 +1084,9 @@
   // it could have been sent, as counted in the cycle before the read. The
   // bench counts a waiting cycle where load pipe 2 asks and no read goes out;
   // with load pipe 2 idle and no read the block has no request, so the count
-  // starts again.
-  function automatic void judge_port_cycle(port_cycle_t now, int low, int high);
+  // starts again. With URGENT_STALL set, a waiting cycle with
+  // rob_commit_ready low also makes it urgent in the next cycle.
+  function automatic void judge_port_cycle(port_cycle_t now, int low, int high, bit stall_surely, bit stall_maybe);
     bit urgent;
     urgent = now.sent && (!now.grant || now.lp2);
     if (now.uid != monitor_uid) begin
@@ -1075,16 +1094,27 @@
       waited_most = 0;
       waited_least = 0;
       urgent_due = 1'b0;
+      stall_allowed = 1'b0;
+      stall_due = 1'b0;
     end
 
     if (urgent) begin
-      if (waited_most < previous_wait_low)
-        fail($sformatf("cache read for entry %0d sent as urgent in cycle %0d after at most %0d waiting cycles, URGENT_WAIT %0d",
+      if (waited_most < previous_wait_low && !stall_allowed)
+        fail($sformatf("cache read for entry %0d sent as urgent in cycle %0d after at most %0d waiting cycles, URGENT_WAIT %0d, and no commit stall with URGENT_STALL in the cycle before",
                        now.entry, now.cycle, waited_most, previous_wait_low));
       if ($test$plusargs("debug"))
-        $display("BENCH urgent read for entry %0d in cycle %0d: waited %0d to %0d, sendable %0d, lag %0d, URGENT_WAIT %0d to %0d",
-                 now.entry, now.cycle, waited_least, waited_most, now.ready_since, now.lag, previous_wait_low, wait_high);
-      if (previous_wait_low == wait_low && wait_low == wait_high) begin
+        $display("BENCH urgent read for entry %0d in cycle %0d: waited %0d to %0d, sendable %0d, lag %0d, URGENT_WAIT %0d to %0d, stall rule %0d",
+                 now.entry, now.cycle, waited_least, waited_most, now.ready_since, now.lag, previous_wait_low, wait_high,
+                 stall_allowed);
+      if (stall_due)
+        stall_due_reads++;
+      if (waited_most < previous_wait_low) begin
+        stall_reads++;
+        if (stall_unsettled)
+          stall_reads_open++;
+      end else if (stall_allowed) begin
+        stall_reads_either++;
+      end else if (previous_wait_low == wait_low && wait_low == wait_high) begin
         urgent_reads_at[wait_low]++;
         if (waited_most > urgent_longest_at[wait_low])
           urgent_longest_at[wait_low] = waited_most;
@@ -1095,6 +1125,9 @@
     if (urgent_due && !now.sent && !now.removed)
       fail($sformatf("held entry %0d not sent in cycle %0d, after at least %0d waiting cycles with URGENT_WAIT %0d (could be sent from cycle %0d, view lag %0d)",
                      now.entry, now.cycle, waited_least, high, now.ready_since, now.lag));
+    if (stall_due && !now.sent && !now.removed)
+      fail($sformatf("held entry %0d not sent in cycle %0d, after a waiting cycle with rob_commit_ready low and URGENT_STALL set (could be sent from cycle %0d, view lag %0d)",
+                     now.entry, now.cycle, now.ready_since, now.lag));
 
     if (now.sent || now.uid < 0) begin
       waited_most = 0;
@@ -1108,6 +1141,10 @@
       waited_least = 0;
     end
     urgent_due = !now.sent && !now.removed && now.uid >= 0 && waited_least >= high;
+    stall_allowed = stall_maybe && !now.ready && !now.sent && now.lp2 && now.uid >= 0;
+    stall_due = stall_surely && !now.ready && !now.sent && now.lp2 && !now.removed && now.uid >= 0
+                && now.cycle >= now.ready_since + now.lag;
+    stall_unsettled = stall_maybe && !stall_surely;
     previous_wait_low = low;
   endfunction
 
@@ -1116,26 +1153,35 @@
   function automatic void judge_port_cycles(bit flush);
     while (port_cycles.size() > 0) begin
       int at, low, high;
+      bit stall_surely, stall_maybe;
       at = port_cycles[0].cycle;
       while (wait_changes.size() > 0 && wait_changes[0].last >= 0 && wait_changes[0].last < at) begin
         if (wait_changes[0].cut) begin
           wait_low = wait_changes[0].value < wait_low ? wait_changes[0].value : wait_low;
           wait_high = wait_changes[0].value > wait_high ? wait_changes[0].value : wait_high;
+          stall_low = stall_low & wait_changes[0].stall;
+          stall_high = stall_high | wait_changes[0].stall;
         end else begin
           wait_low = wait_changes[0].value;
           wait_high = wait_changes[0].value;
+          stall_low = wait_changes[0].stall;
+          stall_high = wait_changes[0].stall;
         end
         void'(wait_changes.pop_front());
       end
       low = wait_low;
       high = wait_high;
+      stall_surely = stall_low;
+      stall_maybe = stall_high;
       if (wait_changes.size() > 0 && at >= wait_changes[0].first) begin
         if (wait_changes[0].last < 0 && !wait_changes[0].cut && !flush)
           return;
         low = wait_changes[0].value < low ? wait_changes[0].value : low;
         high = wait_changes[0].value > high ? wait_changes[0].value : high;
+        stall_surely = stall_surely & wait_changes[0].stall;
+        stall_maybe = stall_maybe | wait_changes[0].stall;
       end
-      judge_port_cycle(port_cycles.pop_front(), low, high);
+      judge_port_cycle(port_cycles.pop_front(), low, high, stall_surely, stall_maybe);
     end
   endfunction
 
@@ -1154,16 +1200,23 @@
     urgent_due = 1'b0;
     urgent_wait = 16;
     urgent_wait_other = -1;
+    stall_low = 1'b0;
+    stall_high = 1'b0;
+    stall_allowed = 1'b0;
+    stall_due = 1'b0;
+    stall_unsettled = 1'b0;
+    urgent_stall = 1'b0;
+    urgent_stall_other = 1'b0;
   endfunction
 
   // CTRL write taken by the slave; its access window is refined at the next
   // hclk edge. A cut write still unresolved ends here and leaves the range
   // of both values in use.
-  function automatic void open_wait_write(int first, int value);
+  function automatic void open_wait_write(int first, int value, bit stall);
     foreach (wait_changes[i])
       if (wait_changes[i].cut && wait_changes[i].last < 0)
         wait_changes[i].last = cycle;
-    wait_changes.push_back('{first, -1, value, 1'b0});
+    wait_changes.push_back('{first, -1, value, stall, 1'b0});
     wait_write_open = 1'b1;
     wait_write_void = 1'b0;
   endfunction
@@ -1181,6 +1234,7 @@
       wait_write_first = wait_changes[$].first;
       wait_write_last = last;
       urgent_wait = wait_changes[$].value;
+      urgent_stall = wait_changes[$].stall;
       urgent_wait_other = -1;
     end
   endfunction
@@ -1192,20 +1246,25 @@
     if (wait_write_void)
       return;
     wait_changes[$].cut = 1'b1;
-    if (wait_changes[$].value != urgent_wait)
+    if (wait_changes[$].value != urgent_wait || wait_changes[$].stall != urgent_stall) begin
       urgent_wait_other = wait_changes[$].value;
+      urgent_stall_other = wait_changes[$].stall;
+    end
   endfunction
 
   // A CTRL read has shown the value in use
-  function automatic void settle_urgent_wait(int value);
+  function automatic void settle_ctrl(logic [31:0] data);
     if (urgent_wait_other < 0)
       return;
     for (int i = wait_changes.size() - 1; i >= 0; i--)
       if (wait_changes[i].cut)
         wait_changes.delete(i);
-    wait_low = value;
-    wait_high = value;
-    urgent_wait = value;
+    wait_low = int'(data[8:4]);
+    wait_high = int'(data[8:4]);
+    stall_low = data[2];
+    stall_high = data[2];
+    urgent_wait = int'(data[8:4]);
+    urgent_stall = data[2];
     urgent_wait_other = -1;
   endfunction
 
@@ -1216,6 +1275,70 @@
                  urgent_reads_at[value], urgent_longest_at[value]);
     if (urgent_reads_open > 0)
       $display("BENCH urgent reads while a CTRL write left URGENT_WAIT open: %0d", urgent_reads_open);
+    if (stall_reads + stall_reads_either > 0)
+      $display("BENCH urgent reads by URGENT_STALL: %0d by it alone, %0d by either rule, %0d made due by it, %0d while a write left it open",
+               stall_reads, stall_reads_either, stall_due_reads, stall_reads_open);
+  endfunction
+
+  // COMMIT STALLS
+  // While stall_watch is set, every stretch of cycles with rob_commit_ready
+  // low is counted and classed by the most busy re-execution slots in it:
+  // 16, 15 with a cycle at 15 and no flagged load in flight, or fewer with
+  // flagged loads in flight. Slot counts are the bench's bounds, so a
+  // stretch that they cannot class is left out.
+  bit stall_watch = 1'b0;
+  int stall_cycles = 0;
+  int stall_stretches = 0;
+  int stall_peak_full = 0;
+  int stall_peak_reserve = 0;
+  int stall_peak_in_flight = 0;
+  bit stall_open = 1'b0;
+  int stall_busy_low = 0;
+  int stall_busy_high = 0;
+  bit stall_reserve_seen = 1'b0;
+  bit stall_in_flight_seen = 1'b0;
+
+  function automatic void clear_commit_stalls();
+    stall_cycles = 0;
+    stall_stretches = 0;
+    stall_peak_full = 0;
+    stall_peak_reserve = 0;
+    stall_peak_in_flight = 0;
+    stall_open = 1'b0;
+  endfunction
+
+  function automatic void watch_commit_stall();
+    int in_flight;
+    if (!stall_watch || !reset_clear_done)
+      return;
+    in_flight = open_flagged_requests() - 1;
+    if (!rob_commit_ready) begin
+      if (!stall_open) begin
+        stall_open = 1'b1;
+        stall_busy_low = 0;
+        stall_busy_high = 0;
+        stall_reserve_seen = 1'b0;
+        stall_in_flight_seen = 1'b0;
+      end
+      stall_cycles++;
+      if (slots_low > stall_busy_low)
+        stall_busy_low = slots_low;
+      if (slots_high > stall_busy_high)
+        stall_busy_high = slots_high;
+      if (slots_low == REEXEC_DEPTH - 1 && slots_high == REEXEC_DEPTH - 1 && in_flight == 0)
+        stall_reserve_seen = 1'b1;
+      if (in_flight > 0)
+        stall_in_flight_seen = 1'b1;
+    end else if (stall_open) begin
+      stall_open = 1'b0;
+      stall_stretches++;
+      if (stall_busy_low == REEXEC_DEPTH)
+        stall_peak_full++;
+      else if (stall_busy_high < REEXEC_DEPTH && stall_reserve_seen)
+        stall_peak_reserve++;
+      else if (stall_busy_high < REEXEC_DEPTH - 1 && stall_in_flight_seen)
+        stall_peak_in_flight++;
+    end
   endfunction
 
 
@@ -2214,6 +2337,7 @@
       check_results();
       check_cache_request();
       check_commit_ready();
+      watch_commit_stall();
       check_allocation_outputs();
       check_store_ready();
 
@@ -2364,7 +2488,7 @@
           ahb_address_edge = ahb_edge;
           if (ahb_command_write && ahb_command_address == REG_CTRL && ahb_command_trans == HTRANS_NONSEQ
               && ahb_command_size == 3'b010)
-            open_wait_write(cycle + 5, written_wait(ahb_command_data));
+            open_wait_write(cycle + 5, written_wait(ahb_command_data), ahb_command_data[2]);
           ahb_hsel <= 1'b0;
           ahb_htrans <= HTRANS_IDLE;
           ahb_hwrite <= 1'b0;
@@ -2564,11 +2688,11 @@
     if (error) begin
       fail($sformatf("%s: read of CTRL ended with ERROR", what));
     end else if (data == expected_ctrl(urgent_wait)
-                 || (urgent_wait_other >= 0 && data == expected_ctrl(urgent_wait_other))) begin
-      settle_urgent_wait(int'(data[8:4]));
+                 || (urgent_wait_other >= 0 && data == ctrl_value(urgent_wait_other, urgent_stall_other))) begin
+      settle_ctrl(data);
     end else begin
       fail($sformatf("%s: CTRL reads %h, expected %h%s", what, data, expected_ctrl(urgent_wait),
-                     urgent_wait_other >= 0 ? $sformatf(" or %h", expected_ctrl(urgent_wait_other)) : ""));
+                     urgent_wait_other >= 0 ? $sformatf(" or %h", ctrl_value(urgent_wait_other, urgent_stall_other)) : ""));
     end
   endtask
 
@@ -2797,6 +2921,21 @@
     if (test_name == "urgency") begin
       test_known = 1'b1;
       test_urgency();
+      // With +stall the stall test follows, from a core reset as in a run of its own
+      if ($test$plusargs("stall")) begin
+        core_reset(9);
+        wait_core_ready();
+        test_stall();
+      end
+      test_ended = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "stall") begin
+      test_known = 1'b1;
+      test_stall();
       test_ended = 1'b1;
     end
   end
diff -ru a/tb/saramacca_lq_tests.svh b/tb/saramacca_lq_tests.svh
--- a/tb/saramacca_lq_tests.svh
+++ b/tb/saramacca_lq_tests.svh
@@ -998,7 +998,7 @@
           fail($sformatf("CTRL reads %h after a fabric reset %0d half cycles into its write, the write %s",
                          data, round / 2, urgent_wait == written_wait(new_value) ? "completed" : "was never taken"));
         bypass = data[0];
-        settle_urgent_wait(int'(data[8:4]));
+        settle_ctrl(data);
       end
     end
     // A toggling write of FILTER_BYPASS reads back as the old or the new value
@@ -1026,7 +1026,7 @@
         fail($sformatf("CTRL reads %h after a fabric reset %0d quarter cycles into a write of 151 over 151, expected 151",
                        data, step));
       bypass = data[0];
-      settle_urgent_wait(int'(data[8:4]));
+      settle_ctrl(data);
     end
     set_bypass(1'b0);
     check_registers("after fabric resets during writes");
@@ -1701,6 +1701,160 @@
     default_knobs();
   endtask
 
+  // COMMIT STALLS WITH URGENT_STALL
+
+  // One program of loads, most of them flagged, runs with URGENT_STALL clear
+  // and then set, from the same random state. FILTER_BYPASS holds every
+  // flagged load, load pipe 2 asks in every cycle and URGENT_WAIT is 31, so
+  // the re-execution queue crowds and commit stalls.
+  task automatic test_stall();
+    int stalled [2];
+    int span [2];
+    int reads [2];
+    int due [2];
+    for (int setting = 0; setting < 2; setting++) begin
+      int reads_from, due_from;
+      reads_from = stall_reads;
+      due_from = stall_due_reads;
+      stall_traffic(setting[0], 400, span[setting]);
+      stalled[setting] = stall_cycles;
+      reads[setting] = stall_reads - reads_from;
+      due[setting] = stall_due_reads - due_from;
+      $display("BENCH URGENT_STALL %0d: %0d cycles with commit stalled in %0d stretches, program done in %0d cycles, CNT_URGENT %0d, %0d urgent reads by the stall rule alone, %0d made due by it",
+               setting, stall_cycles, stall_stretches, span[setting], count_urgent, reads[setting], due[setting]);
+    end
+    $display("BENCH stretches with URGENT_STALL set: %0d at 16 busy slots, %0d at 15 with none in flight, %0d below 15 with loads in flight",
+             stall_peak_full, stall_peak_reserve, stall_peak_in_flight);
+    $display("FIGURE stall_urgent_reads %0d", reads[1]);
+    $display("FIGURE stall_commit_stalled_clear %0d", stalled[0]);
+    $display("FIGURE stall_commit_stalled_set %0d", stalled[1]);
+    $display("FIGURE stall_program_clear %0d", span[0]);
+    $display("FIGURE stall_program_set %0d", span[1]);
+    $display("FIGURE stall_stretches_16 %0d", stall_peak_full);
+    $display("FIGURE stall_stretches_15 %0d", stall_peak_reserve);
+    $display("FIGURE stall_stretches_in_flight %0d", stall_peak_in_flight);
+    if (reads[0] != 0)
+      fail($sformatf("%0d urgent reads by the stall rule with URGENT_STALL clear", reads[0]));
+    if (reads[1] == 0 || due[1] == 0)
+      fail("no urgent read by the stall rule with URGENT_STALL set");
+    if (stalled[1] >= stalled[0])
+      fail($sformatf("commit stalled for %0d cycles with URGENT_STALL set, not fewer than %0d with it clear",
+                     stalled[1], stalled[0]));
+    if (stall_peak_full == 0 || stall_peak_reserve == 0 || stall_peak_in_flight == 0)
+      fail("commit stalls with URGENT_STALL set missed 16 busy slots, 15 with none in flight or fewer with loads in flight");
+
+    stall_writes_in_traffic(30);
+    urgent_stall_cut_writes(23);
+
+    // A core reset clears URGENT_STALL
+    write_ctrl(1'b0, 9, "URGENT_WAIT before a core reset");
+    expect_write_ok(REG_CTRL, ctrl_value(9, 1'b1), "URGENT_STALL before a core reset");
+    expect_ctrl("CTRL with URGENT_STALL before a core reset");
+    core_reset(9);
+    wait_core_ready();
+    expect_ctrl("CTRL after a core reset with URGENT_STALL set");
+
+    write_ctrl(1'b0, 16, "URGENT_STALL cleared");
+    check_registers("end of stall test");
+  endtask
+
+  task automatic stall_traffic(input bit stall, input int loads, output int span);
+    int start;
+    default_knobs();
+    rng = new(seed + 7000);
+    rng_test = new(seed + 7001);
+    bypass = 1'b1;
+    expect_write_ok(REG_CTRL, ctrl_value(31, stall), "CTRL for stall traffic");
+    expect_ctrl($sformatf("CTRL with URGENT_STALL %0d", stall));
+    expect_write_ok(REG_CNT_URGENT, 32'h0, "counter write");
+    count_urgent = 0;
+    lp2_percent = 100;
+    response_min = 4;
+    response_max = 24;
+
+    // Requests of at most two loads never meet a full queue, since ready
+    // keeps two slots in reserve, so no flush cuts the program short
+    commit_lanes_max = 2;
+    clear_commit_stalls();
+    stall_watch = 1'b1;
+    start = cycle;
+    for (int k = 0; k < loads; k++)
+      dispatch_load(rng_test, pool_base + 44'(rng_test.below(256) * 64 + rng_test.below(8) * 8),
+                    rng_test.percent(70), 0, 0, 1'b0);
+    drain($sformatf("stall traffic with URGENT_STALL %0d", stall));
+    stall_watch = 1'b0;
+    span = cycle - start;
+    expect_read(REG_CNT_URGENT, 32'(count_urgent), 32'hFFFF_FFFF, $sformatf("CNT_URGENT with URGENT_STALL %0d", stall));
+  endtask
+
+  // URGENT_STALL written at random points of crowded traffic with squashes,
+  // so that writes land while heads wait with commit held back. The bit is
+  // set for the drain.
+  task automatic stall_writes_in_traffic(input int writes);
+    int reads_from;
+    default_knobs();
+    bypass = 1'b1;
+    expect_write_ok(REG_CTRL, ctrl_value(31, 1'b1), "CTRL before URGENT_STALL writes in traffic");
+    expect_ctrl("CTRL before URGENT_STALL writes in traffic");
+    reads_from = stall_reads + stall_reads_either;
+    generate_program = 1'b1;
+    flag_percent = 70;
+    lp2_percent = 100;
+    response_min = 4;
+    response_max = 24;
+    commit_lanes_max = 2;
+    store_percent = 0;
+    squash_percent = 3;
+    for (int k = 0; k < writes; k++) begin
+      wait_cycles(int'(rng_test.range(5, 60)));
+      expect_write_ok(REG_CTRL, ctrl_value(int'(rng_test.range(24, 31)), 1'(rng_test.below(2))),
+                      "URGENT_STALL in traffic");
+    end
+    expect_write_ok(REG_CTRL, ctrl_value(31, 1'b1), "URGENT_STALL for the drain");
+    drain("URGENT_STALL written in traffic");
+    expect_ctrl("CTRL after URGENT_STALL writes in traffic");
+    $display("BENCH URGENT_STALL written %0d times in traffic: %0d urgent reads by the stall rule",
+             writes, stall_reads + stall_reads_either - reads_from);
+    if (stall_reads + stall_reads_either == reads_from)
+      fail("no urgent read by the stall rule while URGENT_STALL was written in traffic");
+    default_knobs();
+  endtask
+
+  // A CTRL write that toggles URGENT_STALL and changes URGENT_WAIT, cut by a
+  // fabric reset from 0 to 5.5 hclk cycles into it in quarter steps, is
+  // carried out whole or dropped. The core is quiet, and the read that
+  // follows settles which.
+  task automatic urgent_stall_cut_writes(input int rounds);
+    int carried = 0;
+    int dropped = 0;
+    bit error;
+    for (int round = 0; round < rounds; round++) begin
+      logic [31:0] old_value, new_value;
+      bit open;
+      old_value = expected_ctrl(urgent_wait);
+      new_value = ctrl_value(round % 2 ? 7 : 23, !urgent_stall);
+      fork
+        ahb_write(REG_CTRL, new_value, error);
+        begin
+          #(hclk_period * 0.25 * round);
+          fabric_reset(4);
+        end
+      join
+      wait_hcycles(2);
+      open = urgent_wait_other >= 0;
+      if ($test$plusargs("debug"))
+        $display("BENCH cut write round %0d: open %0d, old %h, new %h", round, open, old_value, new_value);
+      expect_ctrl($sformatf("CTRL after a fabric reset %0d quarter cycles into a write of URGENT_STALL", round));
+      if (open && expected_ctrl(urgent_wait) == new_value)
+        carried++;
+      else if (open && expected_ctrl(urgent_wait) == old_value)
+        dropped++;
+    end
+    $display("BENCH URGENT_STALL writes left open by a fabric reset: %0d carried out, %0d dropped", carried, dropped);
+    if (carried == 0 || dropped == 0)
+      fail("no cut write of URGENT_STALL was carried out, or none was dropped");
+  endtask
+
   // ADDRESSES IN CHOSEN FILTER SLOTS
 
   int address_salt = 1;
@@ -2248,6 +2402,7 @@
       for (int round = 0; round < 6; round++)
         port_round(16, edge_delay - round % 3, 1'b0, 1'b1, wait_in_use, verdict_at, read_at);
     end
+    port_stall_rounds(8);
     set_bypass(1'b0);
     default_knobs();
     check_registers("end of squash port test");
@@ -2431,3 +2586,79 @@
     commit_enable = 1'b1;
     drain("STATUS squash round");
   endtask
+
+  // Sixteen flagged loads are held with URGENT_STALL set, so rob_commit_ready
+  // falls, and load pipe 2 asks in every cycle, so the queue sends a read in
+  // every second cycle. In the cycle after a read, while the next head waits
+  // with rob_commit_ready low, the head is squashed. The stall rule must not
+  // make it urgent at that edge, so the grant stays high and nothing is sent.
+  task automatic port_stall_rounds(input int rounds);
+    int taken = 0;
+    default_knobs();
+    generate_program = 1'b0;
+    bypass = 1'b1;
+    expect_write_ok(REG_CTRL, ctrl_value(31, 1'b1), "CTRL for the stall rounds");
+    expect_ctrl("CTRL with URGENT_STALL for the stall rounds");
+    lp2_percent = 100;
+    response_min = 40;
+    response_max = 40;
+    commit_lanes_max = 2;
+    for (int round = 0; round < rounds; round++) begin
+      int uid_from, squash_at, entry, reads, guard;
+      bit ready_low, head_waited;
+      int entries [$];
+      logic [39:0] blocks [$];
+      string what;
+      drain("before a stall squash round");
+      commit_enable = 1'b0;
+      uid_from = uid_next;
+      for (int k = 0; k < 16; k++)
+        dispatch_load(rng_test, pool_base + 44'((round * 16 + k) * 64 + 1310720), 1'b1, 0, 0, 1'b0);
+      wait_written_back(uid_from);
+      commit_enable = 1'b1;
+
+      // Squash planned in a cycle that sends a read with commit held back
+      squash_at = -1;
+      reads = 0;
+      for (guard = 0; guard < 300 && squash_at < 0; guard++) begin
+        wait_cycles(1);
+        if (dc_rx_valid && !rob_commit_ready && held_queue.size() >= 2 && !is_removed(held_queue[1].uid)
+            && held_queue[1].verdict_cycle <= cycle - 4) begin
+          reads++;
+          if (reads > round % 4) begin
+            entry = held_queue[1].entry;
+            squash_at = cycle + 1;
+            squash_script_entry = entry;
+            squash_script_cycle = squash_at;
+          end
+        end
+      end
+      if (squash_at < 0) begin
+        fail("stall squash round: no read with rob_commit_ready low and a head waiting behind it");
+        continue;
+      end
+      what = $sformatf("squash of the waiting head, entry %0d, with rob_commit_ready low", entry);
+      for (int position_index = position(entry); position_index < live_count; position_index++) begin
+        entries.push_back((head_index + position_index) % LQ_DEPTH);
+        blocks.push_back(e_paddr[(head_index + position_index) % LQ_DEPTH][43:4]);
+      end
+
+      // The squash cycle, then the cycles after it
+      wait_cycles(1);
+      ready_low = !rob_commit_ready;
+      head_waited = !dc_rx_valid && lp2_req_valid;
+      for (guard = 0; guard < 30; guard++) begin
+        wait_cycles(1);
+        if (guard == 0 && squash_taken_cycle != squash_at)
+          fail($sformatf("%s: planned squash in cycle %0d was not made", what, squash_at));
+        check_removed_reads(squash_at, entries, blocks, 1'b1, what);
+      end
+      if (ready_low && head_waited && squash_taken_cycle == squash_at)
+        taken++;
+    end
+    $display("BENCH waiting head squashed with rob_commit_ready low and URGENT_STALL set: %0d of %0d rounds", taken, rounds);
+    if (taken < rounds / 2)
+      fail("too few squashes of a head waiting with rob_commit_ready low");
+    write_ctrl(1'b0, 16, "URGENT_STALL cleared after the stall rounds");
+    default_knobs();
+  endtask
