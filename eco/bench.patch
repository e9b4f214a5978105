diff --git a/model/reference.py b/model/reference.py
index 534ae9c..097982e 100644
--- a/model/reference.py
+++ b/model/reference.py
@@ -10,6 +10,7 @@ SSN_MASK = 0xFFFF
 SSBF_SLOTS = 1024
 INVF_SLOTS = 256
 CLEAR_STEP = 1 << 13
+URGENT_WAIT_RESET = 16
 ID_VALUE = (0x4C51 << 16) | (REEXEC_DEPTH << 8) | (LQ_DEPTH % 256)
 
 REGISTERS = {
@@ -270,7 +271,8 @@ class LoadQueue:
         self.head = 0
         self.ssn_now = 0
         self.ssn_committed = 0
-        self.ctrl = 0
+        self.bypass = 0
+        self.urgent_wait = URGENT_WAIT_RESET
         self.counters = {name: 0 for name in COUNTERS}
         self.reexec = []
         # The clear after reset writes zero, not ssn_now + 1.
@@ -345,7 +347,7 @@ class LoadQueue:
             self.check = (self.check + 1) % LQ_DEPTH
             if not entry.flagged:
                 allowed = {RETIRE}
-            elif (self.ctrl & 1) or self.hit(entry) or newer(entry.stamp, self.ssn_committed):
+            elif self.bypass or self.hit(entry) or newer(entry.stamp, self.ssn_committed):
                 allowed = {HELD, FLUSH}
             else:
                 allowed = {RETIRE, HELD, FLUSH}
@@ -411,7 +413,7 @@ class LoadQueue:
         if name == "ID":
             return ID_VALUE
         if name == "CTRL":
-            return self.ctrl & 1
+            return (self.urgent_wait << 4) | self.bypass
         if name == "STATUS":
             return (self.allocated() << 8) | (len(self.reexec) << 16)
         if name == "SSN":
@@ -421,13 +423,40 @@ class LoadQueue:
     def write(self, offset, data):
         name = REGISTERS[offset]
         if name == "CTRL":
-            self.ctrl = data & 1
+            # A zero in URGENT_WAIT loads the reset value, so that software
+            # that writes only FILTER_BYPASS or CLEAR keeps the wait
+            self.bypass = data & 1
+            self.urgent_wait = (data >> 4) & 0x1F or URGENT_WAIT_RESET
             if data & 2:
                 self.clear()
         elif name in self.counters:
             self.counters[name] = 0
 
 
+# CACHE PORT ARBITER
+
+# Cycles in which the head request is sent and whether it went out as urgent.
+# requests[t] is the head request's valid in cycle t, lp2[t] load pipe 2's,
+# waits[t] the URGENT_WAIT in use in cycle t. A waiting cycle has a request
+# that is not sent; the request turns urgent once it has waited URGENT_WAIT
+# of them.
+def arbitrate(requests, lp2, waits):
+    waited = 0
+    urgent = False
+    sends = []
+    for cycle, (request, asking, wait) in enumerate(zip(requests, lp2, waits)):
+        sent = request and (urgent or not asking)
+        if sent:
+            sends.append((cycle, urgent))
+        if request and not sent:
+            waited += 1
+            urgent = waited >= wait
+        else:
+            waited = 0
+            urgent = False
+    return sends
+
+
 # SELF-TEST
 
 def self_test():
@@ -512,6 +541,39 @@ def self_test():
         allowed = queue.commit(1)[0][1]
         expect(RETIRE not in allowed, f"load after {stores} stores is hit by its older store")
 
+    # CTRL: URGENT_WAIT resets to 16, a zero in the field loads 16
+    queue = LoadQueue()
+    expect(queue.read(0x04) == 0x100, "CTRL reset value")
+    queue.write(0x04, 0xFFFFFFFD)
+    expect(queue.read(0x04) == 0x1F1, "CTRL with every bit but CLEAR written")
+    queue.write(0x04, 0x71)
+    expect(queue.read(0x04) == 0x71, "URGENT_WAIT 7 with FILTER_BYPASS")
+    queue.write(0x04, 0x1)
+    expect(queue.read(0x04) == 0x101, "FILTER_BYPASS written alone loads 16")
+    queue.write(0x04, 0x90)
+    clears = queue.counters["CNT_CLEAR"]
+    queue.write(0x04, 0x2)
+    expect(queue.read(0x04) == 0x100, "CLEAR written alone loads 16")
+    expect(queue.counters["CNT_CLEAR"] == clears + 1, "CLEAR starts a clear")
+
+    # Arbiter: with load pipe 2 asking, the request is sent URGENT_WAIT cycles
+    # after it became sendable, that is within URGENT_WAIT + 1 cycles
+    for wait in (1, 2, 16, 31):
+        sends = arbitrate([True] * 40, [True] * 40, [wait] * 40)
+        expect(sends[0] == (wait, True), f"urgent read after {wait} waiting cycles")
+    expect(arbitrate([True] * 4, [False] * 4, [16] * 4)[0] == (0, False), "read at once with load pipe 2 idle")
+    # Lowered below the count: urgent at the next waiting cycle
+    waits = [31] * 12 + [4] * 20
+    expect(arbitrate([True] * 32, [True] * 32, waits)[0] == (13, True), "wait lowered below the count")
+    # Lowered to a value above the count, and raised
+    waits = [31] * 5 + [9] * 30
+    expect(arbitrate([True] * 35, [True] * 35, waits)[0] == (9, True), "wait lowered above the count")
+    waits = [6] * 3 + [20] * 30
+    expect(arbitrate([True] * 33, [True] * 33, waits)[0] == (20, True), "wait raised")
+    # An idle cycle of load pipe 2 sends the request, and the next starts afresh
+    lp2 = [True] * 5 + [False] + [True] * 30
+    expect(arbitrate([True] * 36, lp2, [8] * 36)[:2] == [(5, False), (14, True)], "count restarts after a read")
+
     # Clear timing: the walk after reset, a start with no traffic, one SSBF
     # bank kept busy to the end, a restart, and invalidations in every cycle
     failures.extend(clear_timing_checks())
@@ -855,12 +917,12 @@ def write_cases(directory):
             out.write(f"{first:011x}\n{second:011x}\n")
 
     # Register map with reset values and writable masks
-    with open(directory / "registers.hex", "w") as out:
+    with open(directory / "registers_1_1.hex", "w") as out:
         out.write(HEADER)
         out.write("// {offset[7:0], reset[31:0], kind[3:0]}: 0 ID, 1 CTRL, 2 STATUS, 3 SSN, 4 counter\n")
         for offset, name in REGISTERS.items():
             kind = {"ID": 0, "CTRL": 1, "STATUS": 2, "SSN": 3}.get(name, 4)
-            reset = ID_VALUE if name == "ID" else (1 if name == "CNT_CLEAR" else 0)
+            reset = LoadQueue().read(offset) if name in ("ID", "CTRL", "CNT_CLEAR") else 0
             out.write(f"{offset:02x}{reset:08x}{kind:01x}\n")
 
 
diff --git a/tb/bench.mk b/tb/bench.mk
index 15a01df..9b0207e 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -13,14 +13,14 @@ BENCH_RTL := rtl/lq_pkg.sv $(filter-out rtl/lq_pkg.sv,$(sort $(wildcard rtl/*.sv
 BENCH_MACROS := tb/macros/fakeregfile_64x64.v tb/macros/fakeregfile_128x64.v
 BENCH_SOURCES := tb/lq_tb_pkg.sv tb/saramacca_lq_port_checks.sv tb/saramacca_lq_tb.sv
 BENCH_INCLUDES := tb/saramacca_lq_tests.svh
-BENCH_CASES := $(addprefix tests/cases/,hash_vectors.hex ssbf_bank0.hex ssbf_alias.hex invf_alias.hex registers.hex)
+BENCH_CASES := $(addprefix tests/cases/,hash_vectors.hex ssbf_bank0.hex ssbf_alias.hex invf_alias.hex registers_1_1.hex)
 
 # The clock gate's model is the kit's; its latch primitive sits in the buffer file
 BENCH_CELLS := -v $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v -v $(CELL_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
 
 # One entry per run; a colon separates plusargs
 BENCH_RUNS := test=workload test=random:seed=1 test=random:seed=2 test=filters test=stamps \
-  test=latency test=full test=reexec test=resets test=registers test=corners
+  test=latency test=full test=reexec test=resets test=registers test=corners test=urgency
 
 BENCH_BINARY := $(BENCH_DIR)/obj/Vsaramacca_lq_tb
 
diff --git a/tb/saramacca_lq_tb.sv b/tb/saramacca_lq_tb.sv
index 7e7aee7..152c237 100644
--- a/tb/saramacca_lq_tb.sv
+++ b/tb/saramacca_lq_tb.sv
@@ -423,6 +423,7 @@ module saramacca_lq_tb;
     int uid;
     int verdict_cycle;
     int sendable_cycle;
+    int stores_cycle;                  // first cycle with every store up to its stamp seen
     bit freed;
   } held_t;
 
@@ -452,9 +453,55 @@ module saramacca_lq_tb;
 
   expect_t result_queue [$];
 
+  // CTRL.URGENT_WAIT as the last completed write left it, and the other value
+  // that a write cut by a fabric reset may have left until CTRL is read
+  int urgent_wait = 16;
+  int urgent_wait_other = -1;
+
+  // A CTRL write changes the wait at the end of its access cycle, which the
+  // bench knows only within the access window, so every cycle of the cache
+  // port is judged once the write has ended and its window is known
+  typedef struct {
+    int first;                         // first cycle that may run with the new value
+    int last;                          // last cycle that may run with the old one, -1 while open
+    int value;
+    bit cut;                           // cut by a fabric reset, carried out or dropped
+  } wait_change_t;
+
+  typedef struct {
+    int cycle;
+    int uid;                           // head of the send order once it can be sent, else -1
+    int entry;
+    int ready_since;
+    int lag;                           // cycles by which the block may see it sendable later
+    bit removed;
+    bit lp2;
+    bit grant;
+    bit sent;
+  } port_cycle_t;
+
+  int           port_lag = 4;
+  wait_change_t wait_changes [$];
+  bit           wait_write_open = 1'b0;
+  bit           wait_write_void = 1'b0;    // a core reset came during the open write
+  port_cycle_t  port_cycles [$];
+  int           wait_low = 16;             // URGENT_WAIT range in the cycle judged next
+  int           wait_high = 16;
+  int           previous_wait_low = 16;
+  int           monitor_uid = -1;
+  int           waited_most = 0;           // waiting cycles that the block can have counted
+  int           waited_least = 0;          // waiting cycles that it must have counted
+  bit           urgent_due = 1'b0;
+  int           urgent_reads_at [32];      // urgent reads by the URGENT_WAIT that made them urgent
+  int           urgent_reads_open = 0;     // urgent reads while a write left the value open
+  int           urgent_longest_at [32];
+  int           wait_write_first = -1;     // window of the last completed write
+  int           wait_write_last = -1;
+
   // Counter model; CNT_CHECK and CNT_WBWAIT are bounded, not exact
   longint count_alloc, count_retire, count_check_low, count_check_high, count_held;
   longint count_reexec, count_mismatch, count_vflush, count_clear, count_writeback, count_urgent;
+  longint count_wbwait_low;           // write-backs that met another of their value bank in one cycle
   longint count_clear_extra;
 
   // Driven this cycle, taken at the next edge
@@ -574,6 +621,7 @@ module saramacca_lq_tb;
     count_clear = 1;
     count_clear_extra = 0;
     count_writeback = 0;
+    count_wbwait_low = 0;
     count_urgent = 0;
     bypass = 1'b0;
     clear_since_reset = 1'b0;
@@ -583,6 +631,7 @@ module saramacca_lq_tb;
     ssbf_requested = '{'0, '0};
     responded = '{1'b0, 1'b0};
     reset_clear_model();
+    reset_port_monitor();
   endfunction
 
   // PROGRAM GENERATION
@@ -760,7 +809,7 @@ module saramacca_lq_tb;
           slots_high++;
           if (slots_low > REEXEC_DEPTH)
             fail($sformatf("held verdict for entry %0d with %0d re-executions already open", entry, slots_low - 1));
-          held_queue.push_back('{entry, e_uid[entry], cycle, -1, 1'b0});
+          held_queue.push_back('{entry, e_uid[entry], cycle, -1, -1, 1'b0});
         end
         default: begin
           if (!e_flagged[entry])
@@ -887,6 +936,11 @@ module saramacca_lq_tb;
     if (held_queue.size() > 0 && !is_removed(held_queue[0].uid) && held_queue[0].sendable_cycle < 0
         && stores_seen(e_stamp[held_queue[0].entry]))
       held_queue[0].sendable_cycle = cycle;
+    foreach (held_queue[i])
+      if (held_queue[i].stores_cycle < 0 && !is_removed(held_queue[i].uid) && stores_seen(e_stamp[held_queue[i].entry]))
+        held_queue[i].stores_cycle = cycle;
+    record_port_cycle();
+    judge_port_cycles(1'b0);
 
     if (dc_rx_valid) begin
       tag = int'(dc_rx_tag);
@@ -945,9 +999,6 @@ module saramacca_lq_tb;
         ready_since = head.verdict_cycle;
       if (last_request_cycle + 1 > ready_since)
         ready_since = last_request_cycle + 1;
-      if (cycle - ready_since == 21)
-        fail($sformatf("held entry %0d not sent to the cache 21 cycles after it could be (verdict %0d, stores seen %0d, last read %0d)",
-                       head.entry, head.verdict_cycle, head.sendable_cycle, last_request_cycle));
       if (cycle - ready_since >= idle_port_cycles && !lp2_req_valid && !lp2_idle_reported) begin
         lp2_idle_reported = 1'b1;
         fail($sformatf("held entry %0d not sent while load pipe 2 is idle (verdict %0d, stores seen %0d, last read %0d)",
@@ -956,6 +1007,213 @@ module saramacca_lq_tb;
     end
   endfunction
 
+  // URGENT WAIT OF THE CACHE PORT
+
+  function automatic int written_wait(logic [31:0] data);
+    return data[8:4] == 5'd0 ? 16 : int'(data[8:4]);
+  endfunction
+
+  function automatic logic [31:0] expected_ctrl(int wait_value);
+    return {23'd0, 5'(wait_value), 3'd0, bypass};
+  endfunction
+
+  function automatic void record_port_cycle();
+    port_cycle_t now;
+    now.cycle = cycle;
+    now.uid = -1;
+    now.entry = -1;
+    now.ready_since = cycle;
+    now.lag = 0;
+    now.removed = 1'b0;
+    now.lp2 = lp2_req_valid;
+    now.grant = lp2_req_grant;
+    now.sent = dc_rx_valid;
+    if (held_queue.size() > 0 && held_queue[0].sendable_cycle >= 0) begin
+      held_t head;
+      int known;
+      head = held_queue[0];
+      known = head.stores_cycle > head.verdict_cycle ? head.stores_cycle : head.verdict_cycle;
+      if (squash_taken_cycle > known)
+        known = squash_taken_cycle;
+      if (rob_squash_valid)
+        known = cycle;
+      now.uid = head.uid;
+      now.entry = head.entry;
+      now.removed = is_removed(head.uid);
+      now.ready_since = head.sendable_cycle;
+      if (head.verdict_cycle > now.ready_since)
+        now.ready_since = head.verdict_cycle;
+      if (last_request_cycle + 1 > now.ready_since)
+        now.ready_since = last_request_cycle + 1;
+      // The block's view of a new held load, of ssn_committed and of a squash
+      // lags the ports by up to port_lag cycles, and no more once those have
+      // passed. A squash holds the next request back for a cycle even where
+      // it removes nothing that is queued.
+      now.lag = known + port_lag - now.ready_since;
+      if (now.lag < 0)
+        now.lag = 0;
+      if (now.lag > port_lag)
+        now.lag = port_lag;
+    end
+    port_cycles.push_back(now);
+  endfunction
+
+  // The request turns urgent once it has waited URGENT_WAIT cycles in which
+  // it could have been sent, as counted in the cycle before the read. The
+  // bench counts a waiting cycle where load pipe 2 asks and no read goes out;
+  // with load pipe 2 idle and no read the block has no request, so the count
+  // starts again.
+  function automatic void judge_port_cycle(port_cycle_t now, int low, int high);
+    bit urgent;
+    urgent = now.sent && (!now.grant || now.lp2);
+    if (now.uid != monitor_uid) begin
+      monitor_uid = now.uid;
+      waited_most = 0;
+      waited_least = 0;
+      urgent_due = 1'b0;
+    end
+
+    if (urgent) begin
+      if (waited_most < previous_wait_low)
+        fail($sformatf("cache read for entry %0d sent as urgent in cycle %0d after at most %0d waiting cycles, URGENT_WAIT %0d",
+                       now.entry, now.cycle, waited_most, previous_wait_low));
+      if ($test$plusargs("debug"))
+        $display("BENCH urgent read for entry %0d in cycle %0d: waited %0d to %0d, sendable %0d, lag %0d, URGENT_WAIT %0d to %0d",
+                 now.entry, now.cycle, waited_least, waited_most, now.ready_since, now.lag, previous_wait_low, wait_high);
+      if (previous_wait_low == wait_low && wait_low == wait_high) begin
+        urgent_reads_at[wait_low]++;
+        if (waited_most > urgent_longest_at[wait_low])
+          urgent_longest_at[wait_low] = waited_most;
+      end else begin
+        urgent_reads_open++;
+      end
+    end
+    if (urgent_due && !now.sent && !now.removed)
+      fail($sformatf("held entry %0d not sent in cycle %0d, after at least %0d waiting cycles with URGENT_WAIT %0d (could be sent from cycle %0d, view lag %0d)",
+                     now.entry, now.cycle, waited_least, high, now.ready_since, now.lag));
+
+    if (now.sent || now.uid < 0) begin
+      waited_most = 0;
+      waited_least = 0;
+    end else if (now.lp2) begin
+      waited_most++;
+      if (now.cycle >= now.ready_since + now.lag)
+        waited_least++;
+    end else begin
+      waited_most = 0;
+      waited_least = 0;
+    end
+    urgent_due = !now.sent && !now.removed && now.uid >= 0 && waited_least >= high;
+    previous_wait_low = low;
+  endfunction
+
+  // Judge the recorded cycles whose URGENT_WAIT is settled. With flush set,
+  // a write still open counts as either value from its first cycle on.
+  function automatic void judge_port_cycles(bit flush);
+    while (port_cycles.size() > 0) begin
+      int at, low, high;
+      at = port_cycles[0].cycle;
+      while (wait_changes.size() > 0 && wait_changes[0].last >= 0 && wait_changes[0].last < at) begin
+        if (wait_changes[0].cut) begin
+          wait_low = wait_changes[0].value < wait_low ? wait_changes[0].value : wait_low;
+          wait_high = wait_changes[0].value > wait_high ? wait_changes[0].value : wait_high;
+        end else begin
+          wait_low = wait_changes[0].value;
+          wait_high = wait_changes[0].value;
+        end
+        void'(wait_changes.pop_front());
+      end
+      low = wait_low;
+      high = wait_high;
+      if (wait_changes.size() > 0 && at >= wait_changes[0].first) begin
+        if (wait_changes[0].last < 0 && !wait_changes[0].cut && !flush)
+          return;
+        low = wait_changes[0].value < low ? wait_changes[0].value : low;
+        high = wait_changes[0].value > high ? wait_changes[0].value : high;
+      end
+      judge_port_cycle(port_cycles.pop_front(), low, high);
+    end
+  endfunction
+
+  function automatic void reset_port_monitor();
+    judge_port_cycles(1'b1);
+    port_cycles.delete();
+    wait_changes.delete();
+    if (wait_write_open)
+      wait_write_void = 1'b1;
+    wait_low = 16;
+    wait_high = 16;
+    previous_wait_low = 16;
+    monitor_uid = -1;
+    waited_most = 0;
+    waited_least = 0;
+    urgent_due = 1'b0;
+    urgent_wait = 16;
+    urgent_wait_other = -1;
+  endfunction
+
+  // CTRL write taken by the slave; its access window is refined at the next
+  // hclk edge. A cut write still unresolved ends here and leaves the range
+  // of both values in use.
+  function automatic void open_wait_write(int first, int value);
+    foreach (wait_changes[i])
+      if (wait_changes[i].cut && wait_changes[i].last < 0)
+        wait_changes[i].last = cycle;
+    wait_changes.push_back('{first, -1, value, 1'b0});
+    wait_write_open = 1'b1;
+    wait_write_void = 1'b0;
+  endfunction
+
+  function automatic void close_wait_write(int last, bit error);
+    if (!wait_write_open)
+      return;
+    wait_write_open = 1'b0;
+    if (wait_write_void)
+      return;
+    if (error) begin
+      void'(wait_changes.pop_back());
+    end else begin
+      wait_changes[$].last = last;
+      wait_write_first = wait_changes[$].first;
+      wait_write_last = last;
+      urgent_wait = wait_changes[$].value;
+      urgent_wait_other = -1;
+    end
+  endfunction
+
+  function automatic void cut_wait_write();
+    if (!wait_write_open)
+      return;
+    wait_write_open = 1'b0;
+    if (wait_write_void)
+      return;
+    wait_changes[$].cut = 1'b1;
+    if (wait_changes[$].value != urgent_wait)
+      urgent_wait_other = wait_changes[$].value;
+  endfunction
+
+  // A CTRL read has shown the value in use
+  function automatic void settle_urgent_wait(int value);
+    if (urgent_wait_other < 0)
+      return;
+    for (int i = wait_changes.size() - 1; i >= 0; i--)
+      if (wait_changes[i].cut)
+        wait_changes.delete(i);
+    wait_low = value;
+    wait_high = value;
+    urgent_wait = value;
+    urgent_wait_other = -1;
+  endfunction
+
+  function automatic void report_urgent_reads();
+    for (int value = 1; value < 32; value++)
+      if (urgent_reads_at[value] > 0)
+        $display("BENCH urgent reads with URGENT_WAIT %0d: %0d, longest wait %0d cycles", value,
+                 urgent_reads_at[value], urgent_longest_at[value]);
+    if (urgent_reads_open > 0)
+      $display("BENCH urgent reads while a CTRL write left URGENT_WAIT open: %0d", urgent_reads_open);
+  endfunction
+
 
   function automatic void slot_freed();
     slots_low--;
@@ -1067,6 +1325,7 @@ module saramacca_lq_tb;
 
   function automatic void take_writebacks(int squash_uid);
     int taken = 0;
+    int per_bank [2] = '{0, 0};
     for (int p = 0; p < 3; p++) begin
       int entry;
       if (!wb_valid[p] || !wb_ready[p])
@@ -1091,7 +1350,13 @@ module saramacca_lq_tb;
       e_inv_cycle[entry] = -1;
       trace_line($sformatf("writeback %h %h %h %h %h", entry, e_paddr[entry], e_mask[entry], wb_data[p], e_flagged[entry]));
       count_writeback++;
+      per_bank[entry % 2]++;
     end
+    // A value bank writes one word per cycle, so all but one of the
+    // write-backs to one bank in a cycle wait in its write buffer
+    for (int bank = 0; bank < 2; bank++)
+      if (per_bank[bank] > 1)
+        count_wbwait_low += per_bank[bank] - 1;
     if (taken > peak_writeback && measuring)
       peak_writeback = taken;
     if (measuring && wb_valid[0] && wb_valid[1] && wb_valid[2]) begin
@@ -2041,7 +2306,9 @@ module saramacca_lq_tb;
       end
       fabric_low_edges++;
       hrdata_held = '0;
-      // A CLEAR write cut by the reset may or may not be carried out
+      // A CLEAR write cut by the reset may or may not be carried out, and so
+      // may the URGENT_WAIT it carries
+      cut_wait_write();
       if (clear_write_first >= 0) begin
         foreach (clear_walks[i])
           clear_walks[i].start_cycle = -1;
@@ -2070,6 +2337,9 @@ module saramacca_lq_tb;
       case (ahb_state)
         1: if (ahb_hready) begin
           ahb_address_edge = ahb_edge;
+          if (ahb_command_write && ahb_command_address == REG_CTRL && ahb_command_trans == HTRANS_NONSEQ
+              && ahb_command_size == 3'b010)
+            open_wait_write(cycle + 5, written_wait(ahb_command_data));
           ahb_hsel <= 1'b0;
           ahb_htrans <= HTRANS_IDLE;
           ahb_hwrite <= 1'b0;
@@ -2083,9 +2353,13 @@ module saramacca_lq_tb;
             clear_write_first = access_first_cycle() + 1;
             trace_line($sformatf("clear %h", clear_write_first));
           end
+          if (ahb_edge == ahb_address_edge + 1 && wait_write_open && !wait_write_void)
+            wait_changes[$].first = access_first_cycle() + 1;
           if (ahb_hready) begin
-            if (ahb_command_write && ahb_command_address == REG_CTRL)
+            if (ahb_command_write && ahb_command_address == REG_CTRL) begin
               close_clear_write(access_last_cycle() + 1, ahb_hresp);
+              close_wait_write(access_last_cycle() + 1, ahb_hresp);
+            end
             else if (!ahb_command_write && ahb_command_address == REG_STATUS && !ahb_hresp
                      && ahb_command_trans == HTRANS_NONSEQ && ahb_command_size == 3'b010)
               check_clear_busy(access_first_cycle(), access_last_cycle(), ahb_hrdata[0]);
@@ -2197,7 +2471,7 @@ module saramacca_lq_tb;
   // The busy bit of every STATUS read is judged against the clear walk
   task automatic check_registers(input string what);
     expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
-    expect_read(REG_CTRL, {31'd0, bypass}, 32'h0000_0003, what);
+    expect_ctrl(what);
     expect_read(REG_STATUS, expected_status(), 32'h001F_FF00, what);
     expect_read(REG_SSN, {ssn_committed[15:0], ssn_now[15:0]}, 32'hFFFF_FFFF, what);
     expect_read(REG_CNT_ALLOC, 32'(count_alloc), 32'hFFFF_FFFF, {what, " CNT_ALLOC"});
@@ -2208,7 +2482,7 @@ module saramacca_lq_tb;
     expect_read(REG_CNT_MISMATCH, 32'(count_mismatch), 32'hFFFF_FFFF, {what, " CNT_MISMATCH"});
     expect_read(REG_CNT_VFLUSH, 32'(count_vflush), 32'hFFFF_FFFF, {what, " CNT_VFLUSH"});
     check_bounded(REG_CNT_CLEAR, count_clear, count_clear + count_clear_extra, {what, " CNT_CLEAR"});
-    check_bounded(REG_CNT_WBWAIT, 0, count_writeback, {what, " CNT_WBWAIT"});
+    check_bounded(REG_CNT_WBWAIT, count_wbwait_low, count_writeback, {what, " CNT_WBWAIT"});
     expect_read(REG_CNT_URGENT, 32'(count_urgent), 32'hFFFF_FFFF, {what, " CNT_URGENT"});
   endtask
 
@@ -2236,18 +2510,43 @@ module saramacca_lq_tb;
     count_clear = 0;
     count_clear_extra = 0;
     count_writeback = 0;
+    count_wbwait_low = 0;
     count_urgent = 0;
     for (int offset = 'h10; offset <= 'h34; offset += 4)
       expect_read(8'(offset), 32'd0, 32'hFFFF_FFFF, "counter after write");
   endtask
 
+  // Zero in URGENT_WAIT, as software written for 1.0 writes it, which loads 16
   task automatic set_bypass(input bit value);
     expect_write_ok(REG_CTRL, {31'd0, value}, "CTRL write");
     bypass = value;
-    expect_read(REG_CTRL, {31'd0, value}, 32'h3, "CTRL readback");
+    expect_ctrl("CTRL readback");
     wait_cycles(4);
   endtask
 
+  task automatic write_ctrl(input bit filter_bypass, input int wait_field, input string what);
+    expect_write_ok(REG_CTRL, {23'd0, 5'(wait_field), 3'd0, filter_bypass}, what);
+    bypass = filter_bypass;
+    expect_ctrl({what, " readback"});
+  endtask
+
+  // Every defined bit of CTRL; a write cut by a fabric reset may have left
+  // either URGENT_WAIT, and the read settles which
+  task automatic expect_ctrl(input string what);
+    logic [31:0] data;
+    bit error;
+    ahb_read(REG_CTRL, data, error);
+    if (error) begin
+      fail($sformatf("%s: read of CTRL ended with ERROR", what));
+    end else if (data == expected_ctrl(urgent_wait)
+                 || (urgent_wait_other >= 0 && data == expected_ctrl(urgent_wait_other))) begin
+      settle_urgent_wait(int'(data[8:4]));
+    end else begin
+      fail($sformatf("%s: CTRL reads %h, expected %h%s", what, data, expected_ctrl(urgent_wait),
+                     urgent_wait_other >= 0 ? $sformatf(" or %h", expected_ctrl(urgent_wait_other)) : ""));
+    end
+  endtask
+
   // SEQUENCING HELPERS
 
   // Tests act just after the edge, so that the cycle process never races them
@@ -2465,6 +2764,15 @@ module saramacca_lq_tb;
     end
   end
 
+  initial begin
+    wait (test_started);
+    if (test_name == "urgency") begin
+      test_known = 1'b1;
+      test_urgency();
+      test_ended = 1'b1;
+    end
+  end
+
   initial begin
     wait (test_started);
     if (test_name == "corners") begin
@@ -2508,6 +2816,8 @@ module saramacca_lq_tb;
     test_started = 1'b1;
     wait (test_ended);
 
+    judge_port_cycles(1'b1);
+    report_urgent_reads();
     if ($test$plusargs("debug"))
       foreach (read_delay_histogram[i])
         if (read_delay_histogram[i] > 0)
diff --git a/tb/saramacca_lq_tests.svh b/tb/saramacca_lq_tests.svh
index 9cc83e2..c038f1a 100644
--- a/tb/saramacca_lq_tests.svh
+++ b/tb/saramacca_lq_tests.svh
@@ -95,8 +95,10 @@
     jump_max = 900;
     run_reading_registers(20000);
 
-    // Load pipe 2 nearly always asking, so that reads go out as urgent
+    // Load pipe 2 nearly always asking, so that reads go out as urgent, with
+    // a URGENT_WAIT of the seed's own
     lp2_percent = 95;
+    write_ctrl(1'b0, int'(rng_test.range(1, 31)), "URGENT_WAIT for the urgent phase");
     run_reading_registers(3000);
     lp2_percent = 50;
 
@@ -811,7 +813,7 @@
     inv_percent = 10;
     response_max = 20;
     lp2_percent = 30;
-    expect_write_ok(REG_CTRL, 32'd0, "CTRL");
+    write_ctrl(1'b0, 11, "URGENT_WAIT before fabric resets");
     wait_cycles(500);
 
     // R8: fabric reset alone in mid-traffic with a core read in flight; an
@@ -824,7 +826,7 @@
           fabric_reset(4 + round);
         end
       join
-      fabric_first_access(REG_CTRL, {31'd0, bypass}, 1'b0);
+      fabric_first_access(REG_CTRL, expected_ctrl(urgent_wait), 1'b1);
       wait_cycles(300);
     end
 
@@ -845,8 +847,11 @@
     first_writes_after_fabric_reset();
     first_writes_after_both_resets();
 
-    // R8: core reset alone in mid-traffic with an AHB read of a core register
+    // R8: core reset alone in mid-traffic with an AHB read of a core register.
+    // URGENT_WAIT is away from 16 before each reset, and the first access
+    // after the release is a read of SSN or a write of CTRL.
     for (int round = 0; round < 3; round++) begin
+      write_ctrl(1'b0, 3 + 9 * round, "URGENT_WAIT before core reset");
       generate_program = 1'b1;
       wait_cycles(400 + round * 37);
       fork
@@ -868,7 +873,7 @@
       ahb_read(REG_CNT_RETIRE, data, error);
       if (!error)
         fail("core-register read during core reset completed OKAY");
-      ahb_write(REG_CTRL, 32'h1, error);
+      ahb_write(REG_CTRL, 32'h71, error);
       if (!error)
         fail("core-register write during core reset completed OKAY");
       wait_cycles(5);
@@ -877,13 +882,22 @@
       rst_n = 1'b1;
       // Access in the first hclk cycle after the release ends with ERROR, the next is answered
       ahb_immediate = 1'b1;
-      ahb_read(REG_SSN, data, error);
+      if (round == 0)
+        ahb_read(REG_SSN, data, error);
+      else
+        ahb_write(REG_CTRL, {23'd0, 5'(20 + round), 4'd1}, error);
       ahb_immediate = 1'b0;
       if (!error)
-        fail($sformatf("core-register read in the first hclk cycle after core reset completed OKAY with %h", data));
-      ahb_read(REG_SSN, data, error);
-      if (error || data != 32'd0)
-        fail($sformatf("second SSN read after core reset gave %h (error %0d)", data, error));
+        fail($sformatf("core-register %s in the first hclk cycle after core reset completed OKAY",
+                       round == 0 ? "read" : "write"));
+      if (round == 0) begin
+        ahb_read(REG_SSN, data, error);
+        if (error || data != 32'd0)
+          fail($sformatf("second SSN read after core reset gave %h (error %0d)", data, error));
+      end else begin
+        expect_ctrl("CTRL after a write in the first hclk cycle after core reset");
+        write_ctrl(1'b0, 5 + 20 * (round - 1), "URGENT_WAIT written after core reset");
+      end
       wait_core_ready();
       check_registers("after core reset");
     end
@@ -960,9 +974,9 @@
         dispatch_load(rng_test, pool_base + 44'(k * 8), 1'b0, 0, 0, 1'b0);
       drain("before a fabric reset during a write");
       address = round % 2 ? REG_CNT_ALLOC : REG_CTRL;
-      old_value = round % 2 ? 32'(count_alloc) : {31'd0, bypass};
-      new_value = round % 2 ? 32'd0 : {31'd0, !bypass};
-      mask = round % 2 ? 32'hFFFF_FFFF : 32'h3;
+      old_value = round % 2 ? 32'(count_alloc) : expected_ctrl(urgent_wait);
+      new_value = round % 2 ? 32'd0 : {23'd0, 5'(rng_test.range(1, 31)), 3'd0, !bypass};
+      mask = 32'hFFFF_FFFF;
       fork
         ahb_write(address, round % 2 ? 32'hFFFF_FFFF : new_value, error);
         begin
@@ -977,23 +991,28 @@
       else if ((data & mask) != old_value && (data & mask) != new_value)
         fail($sformatf("register %h reads %h after a fabric reset %0d half cycles into its write, expected %h or %h",
                        address, data, round / 2, old_value, new_value));
-      if (round % 2)
+      if (round % 2) begin
         count_alloc = data;
-      else
+      end else begin
+        if (urgent_wait_other < 0 && int'(data[8:4]) != urgent_wait)
+          fail($sformatf("CTRL reads %h after a fabric reset %0d half cycles into its write, the write %s",
+                         data, round / 2, urgent_wait == written_wait(new_value) ? "completed" : "was never taken"));
         bypass = data[0];
+        settle_urgent_wait(int'(data[8:4]));
+      end
     end
-    // CTRL holds one bit, so a toggling write reads back as the old or the new
-    // value whatever happens to it. Write 1 over 1 instead: a write carried out
-    // with its data lost then reads 0, which is neither. The reset falls in
-    // quarter hclk steps from 0 to 5.5 cycles into the write.
+    // A toggling write of FILTER_BYPASS reads back as the old or the new value
+    // whatever happens to it. Write CTRL's own value over it instead: a write
+    // carried out with its data lost then reads 0x100, which is neither. The
+    // reset falls in quarter hclk steps from 0 to 5.5 cycles into the write.
     for (int step = 0; step <= 22; step++) begin
       for (int k = 0; k < 4; k++)
         dispatch_load(rng_test, pool_base + 44'(k * 8), 1'b0, 0, 0, 1'b0);
       drain("before a fabric reset during a write of CTRL's own value");
-      if (!bypass)
-        set_bypass(1'b1);
+      if (!bypass || urgent_wait != 21)
+        write_ctrl(1'b1, 21, "CTRL before a write of its own value");
       fork
-        ahb_write(REG_CTRL, 32'd1, error);
+        ahb_write(REG_CTRL, 32'h151, error);
         begin
           #(hclk_period * 0.25 * step);
           fabric_reset(4);
@@ -1003,10 +1022,11 @@
       ahb_read(REG_CTRL, data, error);
       if (error)
         fail("read of CTRL after a fabric reset during a write of its own value ended with ERROR");
-      else if ((data & 32'h3) != 32'd1)
-        fail($sformatf("CTRL reads %h after a fabric reset %0d quarter cycles into a write of 1 over 1, expected 1",
+      else if (data != 32'h151)
+        fail($sformatf("CTRL reads %h after a fabric reset %0d quarter cycles into a write of 151 over 151, expected 151",
                        data, step));
       bypass = data[0];
+      settle_urgent_wait(int'(data[8:4]));
     end
     set_bypass(1'b0);
     check_registers("after fabric resets during writes");
@@ -1014,12 +1034,11 @@
 
   // Write CTRL with its address phase at once, then read it back. An ERROR
   // must leave CTRL as it was.
-  task automatic write_ctrl_at_once(input bit value, input int edge_number, input int expect_error,
+  task automatic write_ctrl_at_once(input bit value, input int wait_field, input int edge_number, input int expect_error,
                                     input string what);
-    logic [31:0] data;
     bit error;
     ahb_immediate = 1'b1;
-    ahb_write(REG_CTRL, {31'd0, value}, error);
+    ahb_write(REG_CTRL, {23'd0, 5'(wait_field), 3'd0, value}, error);
     ahb_immediate = 1'b0;
     if (expect_error == 1 && !error)
       fail($sformatf("%s: write of CTRL at hclk edge %0d after the release completed OKAY, the core's release is not yet seen",
@@ -1028,8 +1047,7 @@
       fail($sformatf("%s: write of CTRL at hclk edge %0d after the release ended with ERROR", what, edge_number));
     if (!error)
       bypass = value;
-    expect_read(REG_CTRL, {31'd0, bypass}, 32'h3,
-                $sformatf("%s, CTRL written at hclk edge %0d after the release (error %0d)", what, edge_number, error));
+    expect_ctrl($sformatf("%s, CTRL written at hclk edge %0d after the release (error %0d)", what, edge_number, error));
   endtask
 
   // Fabric reset alone while the core runs unflagged traffic, which
@@ -1043,9 +1061,13 @@
     for (int round = 0; round < 6; round++) begin
       fabric_reset(4);
       wait_hcycles(round % 3);
-      write_ctrl_at_once(!bypass, round % 3 + 1, 0, "fabric reset alone");
+      write_ctrl_at_once(!bypass, round == 5 ? 0 : 1 + 6 * round, round % 3 + 1, 0, "fabric reset alone");
       wait_cycles(40);
     end
+    // A fabric reset alone leaves URGENT_WAIT, read in the first cycle after it
+    write_ctrl(1'b0, 27, "URGENT_WAIT before a fabric reset");
+    fabric_reset(4);
+    fabric_first_access(REG_CTRL, expected_ctrl(27), 1'b1);
     drain("first writes after fabric resets");
     set_bypass(1'b0);
     check_registers("after first writes after fabric resets");
@@ -1075,16 +1097,19 @@
 
   task automatic first_writes_after_both_resets();
     for (int round = 0; round < 3; round++) begin
+      write_ctrl(1'b0, 9, "URGENT_WAIT before both resets");
       both_resets_low(3);
       wait_hcycles(round);
-      write_ctrl_at_once(1'b1, round + 1, 0, "both resets, rst_n released first");
+      write_ctrl_at_once(1'b1, 2 + 13 * round, round + 1, 0, "both resets, rst_n released first");
       wait_core_ready();
       set_bypass(1'b0);
     end
     for (int round = 0; round < 3; round++) begin
+      write_ctrl(1'b0, 9, "URGENT_WAIT before both resets");
       both_resets_low(0);
       wait_hcycles(round);
-      write_ctrl_at_once(1'b1, round + 1, round == 0 ? 1 : (round == 1 ? -1 : 0), "both resets released together");
+      write_ctrl_at_once(1'b1, 31 - round, round + 1, round == 0 ? 1 : (round == 1 ? -1 : 0),
+                         "both resets released together");
       wait_core_ready();
       set_bypass(1'b0);
     end
@@ -1126,15 +1151,15 @@
       wait_written_back(uid_from);
 
       // Start a clear, then an invalidation in every cycle, some of them to
-      // the loads' lines with changed data
+      // the loads' lines with changed data. CLEAR written alone loads 16 into
+      // URGENT_WAIT.
+      write_ctrl(1'b0, 1 + 10 * round, "URGENT_WAIT before CTRL.CLEAR");
       expect_write_ok(REG_CTRL, 32'h2, "CTRL.CLEAR");
       count_clear++;
       ahb_read(REG_STATUS, data, error);
       if (error || !data[0])
         fail($sformatf("STATUS %h does not show the clear just started", data));
-      ahb_read(REG_CTRL, data, error);
-      if (error || data[1:0] != 2'b00)
-        fail($sformatf("CTRL reads %h after a CLEAR write", data));
+      expect_ctrl("CTRL after a CLEAR write");
       start = cycle + 2;
       for (int k = 0; k < 400; k++) begin
         if (k % 16 < 12 && k / 16 < 24)
@@ -1239,7 +1264,7 @@
                                  8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34};
 
     // Reset values from the reference model's register map
-    $readmemh("tests/cases/registers.hex", register_map);
+    $readmemh("tests/cases/registers_1_1.hex", register_map);
     foreach (register_map[i]) begin
       logic [7:0] offset;
       logic [31:0] reset_value;
@@ -1255,13 +1280,29 @@
     if (ahb_waits != 0)
       fail($sformatf("ID read took %0d wait states", ahb_waits));
 
-    // CTRL bits
+    // CTRL bits; FILTER_BYPASS or CLEAR written alone loads 16 into URGENT_WAIT
     expect_write_ok(REG_CTRL, 32'hFFFF_FFFD, "CTRL");
-    expect_read(REG_CTRL, 32'h1, 32'h3, "CTRL bypass set");
     bypass = 1'b1;
+    expect_ctrl("CTRL with every bit but CLEAR written");
     expect_write_ok(REG_CTRL, 32'h0, "CTRL");
-    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL cleared");
     bypass = 1'b0;
+    expect_ctrl("CTRL cleared");
+    for (int value = 1; value < 32; value++) begin
+      expect_write_ok(REG_CTRL, {23'h1FF ^ 23'(value), 5'(value), 4'b1100}, "URGENT_WAIT");
+      expect_ctrl($sformatf("URGENT_WAIT written with %0d", value));
+    end
+    write_ctrl(1'b0, 5, "URGENT_WAIT before FILTER_BYPASS alone");
+    expect_write_ok(REG_CTRL, 32'h1, "FILTER_BYPASS alone");
+    bypass = 1'b1;
+    expect_ctrl("CTRL after FILTER_BYPASS written alone");
+    write_ctrl(1'b1, 9, "URGENT_WAIT before CLEAR alone");
+    expect_write_ok(REG_CTRL, 32'h2, "CLEAR alone");
+    bypass = 1'b0;
+    count_clear++;
+    clear_since_reset = 1'b1;
+    expect_ctrl("CTRL after CLEAR written alone");
+    poll_clear_done();
+    write_ctrl(1'b0, 31, "URGENT_WAIT 31 for register traffic");
 
     // Counters in traffic, then exact
     generate_program = 1'b1;
@@ -1286,11 +1327,22 @@
     count_clear = 0;
     count_clear_extra = 0;
     count_writeback = 0;
+    count_wbwait_low = 0;
     count_urgent = 0;
     generate_program = 1'b1;
     wait_cycles(1000);
     drain("traffic after counter writes");
     check_registers("counting again");
+    write_ctrl(1'b0, 1, "URGENT_WAIT 1");
+    expect_write_ok(REG_CNT_URGENT, 32'h0, "counter write");
+    count_urgent = 0;
+    lp2_percent = 97;
+    generate_program = 1'b1;
+    wait_cycles(1000);
+    drain("traffic with URGENT_WAIT 1");
+    check_registers("urgent reads with URGENT_WAIT 1");
+    if (count_urgent == 0)
+      fail("no urgent read with URGENT_WAIT 1");
 
     // Writes to ID, STATUS and SSN complete and change nothing
     expect_write_ok(REG_ID, 32'h0, "ID write");
@@ -1305,7 +1357,7 @@
       ahb_access(1'b0, REG_ID, '0, 3'(size), HTRANS_NONSEQ, data, error);
       if (!error)
         fail($sformatf("read with hsize %0d completed OKAY", size));
-      ahb_access(1'b1, REG_CTRL, 32'h1, 3'(size), HTRANS_NONSEQ, data, error);
+      ahb_access(1'b1, REG_CTRL, 32'h151, 3'(size), HTRANS_NONSEQ, data, error);
       if (!error)
         fail($sformatf("write with hsize %0d completed OKAY", size));
     end
@@ -1313,7 +1365,7 @@
       ahb_access(1'b0, 8'(offset), '0, 3'b010, HTRANS_NONSEQ, data, error);
       if (!error)
         fail($sformatf("unaligned read at %h completed OKAY", offset));
-      ahb_access(1'b1, 8'(4 + offset), 32'h1, 3'b010, HTRANS_NONSEQ, data, error);
+      ahb_access(1'b1, 8'(4 + offset), 32'h151, 3'b010, HTRANS_NONSEQ, data, error);
       if (!error)
         fail($sformatf("unaligned write at %h completed OKAY", 4 + offset));
     end
@@ -1327,21 +1379,25 @@
           fail($sformatf("write of unmapped offset %h completed OKAY", offset));
       end
     end
-    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL after refused writes");
+    expect_ctrl("CTRL after refused writes");
 
     // IDLE and BUSY transfers get a zero-wait OKAY
-    for (int k = 0; k < 4; k++) begin
-      ahb_access(k[0], offsets[k * 3], 32'h1, 3'b010, k < 2 ? HTRANS_IDLE : HTRANS_BUSY, data, error);
+    for (int k = 0; k < 6; k++) begin
+      ahb_access(k[0] || k >= 4, k >= 4 ? REG_CTRL : offsets[k * 3], 32'h151, 3'b010,
+                 k < 2 || k == 4 ? HTRANS_IDLE : HTRANS_BUSY, data, error);
       if (error || ahb_waits != 0)
-        fail($sformatf("%s transfer got error %0d after %0d wait states", k < 2 ? "IDLE" : "BUSY", error, ahb_waits));
+        fail($sformatf("%s transfer got error %0d after %0d wait states", k < 2 || k == 4 ? "IDLE" : "BUSY", error,
+                       ahb_waits));
     end
-    expect_read(REG_CTRL, 32'h0, 32'h3, "CTRL after IDLE and BUSY writes");
+    expect_ctrl("CTRL after IDLE and BUSY writes");
 
     // Every register once more, back to back
     foreach (offsets[i]) begin
       ahb_read(offsets[i], data, error);
       if (error)
         fail($sformatf("register %h read ended with ERROR", offsets[i]));
+      else if (offsets[i] == REG_CTRL && data != expected_ctrl(urgent_wait))
+        fail($sformatf("CTRL reads %h back to back, expected %h", data, expected_ctrl(urgent_wait)));
     end
     check_registers("end of registers test");
   endtask
@@ -1479,6 +1535,172 @@
     $display("FIGURE cycles %0d", cycle - start_cycle);
   endtask
 
+  // URGENT WAIT OF THE CACHE PORT
+
+  task automatic test_urgency();
+    int values [$] = '{1, 31, 2, 30, 16};
+    repeat (7)
+      values.push_back(int'(rng_test.range(3, 29)));
+    foreach (values[i])
+      urgent_wait_traffic(values[i], 700);
+    wait_write_rounds(48);
+    urgent_squash_rounds(6, 8);
+    wait_writes_in_traffic(40);
+    set_bypass(1'b0);
+    check_registers("end of urgency test");
+  endtask
+
+  // Every flagged load is held with FILTER_BYPASS, and load pipe 2 asks in
+  // every cycle and then in most, so that the head of the re-execution queue
+  // waits and turns urgent
+  task automatic urgent_wait_traffic(input int wait_field, input int cycles);
+    int judged;
+    default_knobs();
+    write_ctrl(1'b1, wait_field, $sformatf("URGENT_WAIT %0d", wait_field));
+    expect_write_ok(REG_CNT_URGENT, 32'h0, "counter write");
+    count_urgent = 0;
+    judged = urgent_reads_at[wait_field];
+    generate_program = 1'b1;
+    flag_percent = 60;
+    lp2_percent = 100;
+    wait_cycles(cycles / 2);
+    lp2_percent = 90;
+    wait_cycles(cycles / 2);
+    drain($sformatf("traffic with URGENT_WAIT %0d", wait_field));
+    expect_read(REG_CNT_URGENT, 32'(count_urgent), 32'hFFFF_FFFF, $sformatf("CNT_URGENT with URGENT_WAIT %0d", wait_field));
+    $display("BENCH URGENT_WAIT %0d: CNT_URGENT %0d, %0d urgent reads judged at this value", wait_field, count_urgent,
+             urgent_reads_at[wait_field] - judged);
+    if (urgent_reads_at[wait_field] == judged)
+      fail($sformatf("no urgent read with URGENT_WAIT %0d", wait_field));
+  endtask
+
+  // One held load waits with load pipe 2 always asking while URGENT_WAIT is
+  // written. The write lowers the value below the count that the load has
+  // reached, lowers it to a value still above that count, or raises it
+  // before the load turns urgent.
+  task automatic wait_write_rounds(input int rounds);
+    int lowered_below = 0;
+    int lowered_above = 0;
+    int raised = 0;
+    default_knobs();
+    generate_program = 1'b0;
+    lp2_percent = 100;
+    for (int round = 0; round < rounds; round++) begin
+      int kind, start_wait, new_wait, delay, uid, guard, ready, counted;
+      kind = round % 3;
+      start_wait = kind == 2 ? int'(rng_test.range(16, 22)) : int'(rng_test.range(28, 31));
+      delay = kind == 2 ? int'(rng_test.range(0, 2)) : int'(rng_test.range(2, 10));
+      if (kind == 0)
+        new_wait = int'(rng_test.range(1, 8));
+      else if (kind == 1)
+        new_wait = int'(rng_test.range(26, start_wait - 1));
+      else
+        new_wait = int'(rng_test.range(start_wait + 1, 31));
+      write_ctrl(1'b1, start_wait, "URGENT_WAIT before a load waits");
+
+      uid = uid_next;
+      dispatch_load(rng_test, pool_base + 44'(round * 64 + 8 * (round % 8) + 524288), 1'b1, 0, 0, 1'b0);
+      guard = 0;
+      while (!(held_queue.size() > 0 && held_queue[0].uid == uid && held_queue[0].sendable_cycle >= 0) && guard < 200) begin
+        wait_cycles(1);
+        guard++;
+      end
+      ready = cycle;
+      wait_cycles(delay);
+      expect_write_ok(REG_CTRL, {23'd0, 5'(new_wait), 4'd1}, "URGENT_WAIT while a load waits");
+      guard = 0;
+      while (not_yet_sent_uid(uid) && guard < 100) begin
+        wait_cycles(1);
+        guard++;
+      end
+
+      // Waiting cycles that the block has surely counted when the new value
+      // may first apply
+      counted = wait_write_first - ready - port_lag;
+      if (kind == 0 && new_wait <= counted && last_request_cycle >= wait_write_first)
+        lowered_below++;
+      if (kind == 1 && new_wait > wait_write_first - ready && last_request_cycle > wait_write_last)
+        lowered_above++;
+      if (kind == 2 && last_request_cycle > wait_write_last)
+        raised++;
+      if ($test$plusargs("debug"))
+        $display("BENCH wait write round %0d: %0d to %0d, load sendable %0d, window %0d to %0d, read %0d",
+                 round, start_wait, new_wait, ready, wait_write_first, wait_write_last, last_request_cycle);
+      expect_ctrl("CTRL after a write while a load waits");
+      drain("wait write round");
+    end
+    $display("BENCH URGENT_WAIT written while a load waits: %0d lowered below its count, %0d lowered above it, %0d raised",
+             lowered_below, lowered_above, raised);
+    if (lowered_below < rounds / 6 || lowered_above < rounds / 6 || raised < rounds / 6)
+      fail("too few writes of URGENT_WAIT landed while a load waited");
+    default_knobs();
+  endtask
+
+  // The waiting head is squashed one to eight cycles after it is seen
+  // held, so that one round removes it at the edge where it would turn
+  // urgent. The grant must then stay high, since no read follows.
+  task automatic urgent_squash_rounds(input int wait_field, input int rounds);
+    int taken = 0;
+    default_knobs();
+    generate_program = 1'b0;
+    write_ctrl(1'b1, wait_field, "URGENT_WAIT before squashes of a waiting head");
+    lp2_percent = 100;
+    for (int round = 0; round < rounds; round++) begin
+      int uid_from, oldest, guard;
+      uid_from = uid_next;
+      for (int k = 0; k < 4; k++)
+        dispatch_load(rng_test, pool_base + 44'((round * 4 + k) * 8 + 655360), 1'b1, 0, 0, 1'b0);
+      wait_written_back(uid_from);
+      oldest = -1;
+      for (guard = 0; guard < 100 && oldest < 0; guard++) begin
+        foreach (held_queue[i])
+          if (oldest < 0 && held_queue[i].uid == uid_from)
+            oldest = held_queue[i].entry;
+        if (oldest < 0)
+          wait_cycles(1);
+      end
+      if (oldest < 0) begin
+        fail("directed load was never held");
+        continue;
+      end
+      squash_script_entry = oldest;
+      squash_script_cycle = cycle + 1 + round;
+      wait_cycles(round + 3);
+      if (is_removed(uid_from))
+        taken++;
+      wait_cycles(30);
+      drain("waiting head squashed");
+    end
+    $display("BENCH waiting head squashed with URGENT_WAIT %0d: %0d of %0d squashes taken", wait_field, taken, rounds);
+    if (taken < rounds / 2)
+      fail("too few squashes of a waiting head were taken");
+    default_knobs();
+  endtask
+
+  function automatic bit not_yet_sent_uid(int uid);
+    foreach (held_queue[i])
+      if (held_queue[i].uid == uid)
+        return 1'b1;
+    return 1'b0;
+  endfunction
+
+  // URGENT_WAIT written at random points of traffic, so that writes land
+  // while heads wait at every count
+  task automatic wait_writes_in_traffic(input int writes);
+    default_knobs();
+    write_ctrl(1'b1, 8, "URGENT_WAIT before traffic");
+    generate_program = 1'b1;
+    flag_percent = 60;
+    lp2_percent = 85;
+    for (int k = 0; k < writes; k++) begin
+      wait_cycles(int'(rng_test.range(5, 60)));
+      expect_write_ok(REG_CTRL, {23'd0, 5'(rng_test.range(0, 31)), 4'd1}, "URGENT_WAIT in traffic");
+    end
+    drain("URGENT_WAIT written in traffic");
+    expect_ctrl("CTRL after writes in traffic");
+    default_knobs();
+  endtask
+
   // ADDRESSES IN CHOSEN FILTER SLOTS
 
   int address_salt = 1;
