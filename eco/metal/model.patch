diff -ru a/model/reference.py b/model/reference.py
--- a/model/reference.py
+++ b/model/reference.py
@@ -272,6 +272,7 @@
         self.ssn_now = 0
         self.ssn_committed = 0
         self.bypass = 0
+        self.urgent_stall = 0
         self.urgent_wait = URGENT_WAIT_RESET
         self.counters = {name: 0 for name in COUNTERS}
         self.reexec = []
@@ -413,7 +414,7 @@
         if name == "ID":
             return ID_VALUE
         if name == "CTRL":
-            return (self.urgent_wait << 4) | self.bypass
+            return (self.urgent_wait << 4) | (self.urgent_stall << 2) | self.bypass
         if name == "STATUS":
             return (self.allocated() << 8) | (len(self.reexec) << 16)
         if name == "SSN":
@@ -426,6 +427,7 @@
             # A zero in URGENT_WAIT loads the reset value, so that software
             # that writes only FILTER_BYPASS or CLEAR keeps the wait
             self.bypass = data & 1
+            self.urgent_stall = (data >> 2) & 1
             self.urgent_wait = (data >> 4) & 0x1F or URGENT_WAIT_RESET
             if data & 2:
                 self.clear()
@@ -439,18 +441,21 @@
 # requests[t] is the head request's valid in cycle t, lp2[t] load pipe 2's,
 # waits[t] the URGENT_WAIT in use in cycle t. A waiting cycle has a request
 # that is not sent; the request turns urgent once it has waited URGENT_WAIT
-# of them.
-def arbitrate(requests, lp2, waits):
+# of them. With URGENT_STALL (stalls[t]) set, a waiting cycle in which
+# rob_commit_ready (ready[t]) is low also makes it urgent in the next cycle.
+def arbitrate(requests, lp2, waits, stalls=None, ready=None):
+    stalls = stalls or [0] * len(requests)
+    ready = ready or [1] * len(requests)
     waited = 0
     urgent = False
     sends = []
-    for cycle, (request, asking, wait) in enumerate(zip(requests, lp2, waits)):
+    for cycle, (request, asking, wait, stall, commit_ready) in enumerate(zip(requests, lp2, waits, stalls, ready)):
         sent = request and (urgent or not asking)
         if sent:
             sends.append((cycle, urgent))
         if request and not sent:
             waited += 1
-            urgent = waited >= wait
+            urgent = waited >= wait or bool(stall and not commit_ready)
         else:
             waited = 0
             urgent = False
@@ -545,9 +550,17 @@
     queue = LoadQueue()
     expect(queue.read(0x04) == 0x100, "CTRL reset value")
     queue.write(0x04, 0xFFFFFFFD)
-    expect(queue.read(0x04) == 0x1F1, "CTRL with every bit but CLEAR written")
+    expect(queue.read(0x04) == 0x1F5, "CTRL with every bit but CLEAR written")
     queue.write(0x04, 0x71)
     expect(queue.read(0x04) == 0x71, "URGENT_WAIT 7 with FILTER_BYPASS")
+    queue.write(0x04, 0x4)
+    expect(queue.read(0x04) == 0x104, "URGENT_STALL written alone loads 16")
+    queue.reset()
+    expect(queue.read(0x04) == 0x100, "core reset clears URGENT_STALL")
+    queue.write(0x04, 0xFFFFFFFF)
+    expect(queue.read(0x04) == 0x1F5, "CTRL with every bit written")
+    queue.write(0x04, 0x8)
+    expect(queue.read(0x04) == 0x100, "bit 3 ignored, URGENT_STALL cleared")
     queue.write(0x04, 0x1)
     expect(queue.read(0x04) == 0x101, "FILTER_BYPASS written alone loads 16")
     queue.write(0x04, 0x90)
@@ -574,6 +587,27 @@
     lp2 = [True] * 5 + [False] + [True] * 30
     expect(arbitrate([True] * 36, lp2, [8] * 36)[:2] == [(5, False), (14, True)], "count restarts after a read")
 
+    # URGENT_STALL: a waiting cycle with rob_commit_ready low makes the
+    # request urgent in the next cycle, whatever its wait
+    ready = [1] * 3 + [0] + [1] * 40
+    expect(arbitrate([True] * 44, [True] * 44, [31] * 44, [1] * 44, ready)[0] == (4, True),
+           "urgent after one stalled waiting cycle")
+    expect(arbitrate([True] * 44, [True] * 44, [31] * 44, [0] * 44, ready)[0] == (31, True),
+           "stall ignored with URGENT_STALL clear")
+    requests = [False] * 4 + [True] * 40
+    expect(arbitrate(requests, [True] * 44, [31] * 44, [1] * 44, ready)[0] == (35, True),
+           "stall with no request waiting")
+    lp2 = [True] * 3 + [False] + [True] * 40
+    expect(arbitrate([True] * 44, lp2, [9] * 44, [1] * 44, ready)[:2] == [(3, False), (13, True)],
+           "stall in the cycle of a read")
+    # With commit held back, a read goes out in every second cycle
+    sends = arbitrate([True] * 12, [True] * 12, [31] * 12, [1] * 12, [0] * 12)
+    expect(sends == [(cycle, True) for cycle in (1, 3, 5, 7, 9, 11)], "one urgent read in two cycles while stalled")
+    waits = [31] * 5 + [2] * 20
+    stalls = [0] * 3 + [1] * 22
+    ready = [0] * 25
+    expect(arbitrate([True] * 25, [True] * 25, waits, stalls, ready)[0] == (4, True), "URGENT_STALL set while waiting")
+
     # Clear timing: the walk after reset, a start with no traffic, one SSBF
     # bank kept busy to the end, a restart, and invalidations in every cycle
     failures.extend(clear_timing_checks())
