diff -ru a/rtl/lq_ahb_slave.sv b/rtl/lq_ahb_slave.sv
--- a/rtl/lq_ahb_slave.sv
+++ b/rtl/lq_ahb_slave.sv
@@ -23,7 +23,7 @@
   output logic        request_toggle,
   output logic        request_write,
   output logic [3:0]  request_index,
-  output logic [6:0]  request_data,    // CTRL[8:4] and CTRL[1:0]
+  output logic [7:0]  request_data,    // CTRL[2], CTRL[8:4] and CTRL[1:0]
   input  logic        answer_toggle,   // clk domain
   input  logic [31:0] answer_data      // clk domain, held
 );
@@ -148,7 +148,7 @@
   always_ff @(posedge request_clk) begin
     request_write <= access_write;
     request_index <= access_index;
-    request_data <= {ahb_hwdata[8:4], ahb_hwdata[1:0]};
+    request_data <= {ahb_hwdata[2], ahb_hwdata[8:4], ahb_hwdata[1:0]};
   end
 
   // READ DATA
diff -ru a/rtl/lq_arbiter.sv b/rtl/lq_arbiter.sv
--- a/rtl/lq_arbiter.sv
+++ b/rtl/lq_arbiter.sv
@@ -6,6 +6,8 @@
   input  logic request_kept,
   input  logic lp2_req_valid,
   input  logic [4:0] urgent_wait,
+  input  logic urgent_stall,
+  input  logic rob_commit_ready,
   output logic lp2_req_grant,
   output logic dc_rx_valid,
   output logic request_sent,
@@ -27,13 +29,21 @@
   // the count ends at the next waiting cycle.
   assign wait_done = wait_q >= urgent_wait - 5'd1;
 
+  // URGENT_STALL: with the bit set, the head request is also urgent in every cycle that follows
+  // one in which commit was held back (rob_commit_ready low, a register), whatever its wait. The
+  // term joins the wait count's inside the same hold condition, so urgent_q stays a register and
+  // the path from lp2_req_valid to dc_rx_valid is unchanged.
+  logic stall_urgent;
+
+  assign stall_urgent = urgent_stall & ~rob_commit_ready;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
       wait_q <= 5'd0;
       urgent_q <= 1'b0;
     end else if (request_valid && !dc_rx_valid) begin
       wait_q <= wait_done ? 5'd0 : wait_q + 5'd1;
-      urgent_q <= wait_done & request_kept;
+      urgent_q <= (wait_done | stall_urgent) & request_kept;
     end else begin
       wait_q <= 5'd0;
       urgent_q <= 1'b0;
diff -ru a/rtl/lq_regs.sv b/rtl/lq_regs.sv
--- a/rtl/lq_regs.sv
+++ b/rtl/lq_regs.sv
@@ -16,7 +16,7 @@
   input  logic        ahb_hwrite,
   input  logic [2:0]  ahb_hsize,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0] ahb_hwdata,  // bits 31:9 and 3:2 have no register to write
+  input  logic [31:0] ahb_hwdata,  // bits 31:9 and 3 have no register to write
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        ahb_hready,
   output logic [31:0] ahb_hrdata,
@@ -43,6 +43,7 @@
   // Control
   output logic        ctrl_filter_bypass,
   output logic [4:0]  ctrl_urgent_wait,
+  output logic        ctrl_urgent_stall,
   output logic        clear_request
 );
 
@@ -71,7 +72,7 @@
   logic request_toggle;
   logic request_write;
   logic [3:0] request_index;
-  logic [6:0] request_data;
+  logic [7:0] request_data;
   logic answer_toggle;
   logic [31:0] answer_data;
 
@@ -129,6 +130,7 @@
     .ssn_committed       (ssn_committed),
     .ctrl_filter_bypass  (ctrl_filter_bypass),
     .ctrl_urgent_wait    (ctrl_urgent_wait),
+    .ctrl_urgent_stall   (ctrl_urgent_stall),
     .clear_request       (clear_request)
   );
 
diff -ru a/rtl/lq_regs_core.sv b/rtl/lq_regs_core.sv
--- a/rtl/lq_regs_core.sv
+++ b/rtl/lq_regs_core.sv
@@ -9,7 +9,7 @@
   input  logic        request_toggle,    // hclk domain
   input  logic        request_write,     // hclk domain, held
   input  logic [3:0]  request_index,     // hclk domain, held
-  input  logic [6:0]  request_data,      // hclk domain, held
+  input  logic [7:0]  request_data,      // hclk domain, held; bit 7 is CTRL[2]
   output logic        answer_toggle,
   output logic [31:0] answer_data,
 
@@ -33,6 +33,7 @@
   // Control
   output logic        ctrl_filter_bypass,
   output logic [4:0]  ctrl_urgent_wait,
+  output logic        ctrl_urgent_stall,
   output logic        clear_request
 );
 
@@ -51,7 +52,7 @@
   logic access_valid;
   logic access_write;
   logic [3:0] access_index;
-  logic [6:0] access_data;
+  logic [7:0] access_data;
 
   // Three stages against two for the fabric reset, so that a request toggle caused by that reset is
   // never seen ahead of it.
@@ -132,6 +133,15 @@
     end
   end
 
+  // URGENT_STALL, CTRL[2], held in access_data[7] so that the register of every other bit keeps its
+  // name and function
+  always_ff @(posedge clk) begin
+    if (!core_reset_n)
+      ctrl_urgent_stall <= 1'b0;
+    else if (control_write)
+      ctrl_urgent_stall <= access_data[7];
+  end
+
   always_ff @(posedge clk) begin
     if (!core_reset_n)
       ctrl_urgent_wait <= URGENT_WAIT_RESET;
@@ -183,7 +193,7 @@
   logic answer_clk;
 
   assign register_value[0] = '0;
-  assign register_value[CTRL_INDEX] = {23'b0, ctrl_urgent_wait, 3'b0, ctrl_filter_bypass};
+  assign register_value[CTRL_INDEX] = {23'b0, ctrl_urgent_wait, 1'b0, ctrl_urgent_stall, 1'b0, ctrl_filter_bypass};
   assign register_value[STATUS_INDEX] = {11'b0, status_reexec_busy, status_allocated, 7'b0, status_clear_busy};
   assign register_value[SSN_INDEX] = {ssn_committed, ssn_now};
   assign register_value[14] = '0;
diff -ru a/rtl/saramacca_lq.sv b/rtl/saramacca_lq.sv
--- a/rtl/saramacca_lq.sv
+++ b/rtl/saramacca_lq.sv
@@ -133,6 +133,7 @@
   logic filter_bypass;
   logic clear_request;
   logic [4:0] urgent_wait;
+  logic urgent_stall;
 
   // ALLOCATION
   logic [3:0] alloc_write_valid;
@@ -616,6 +617,8 @@
     .request_kept(request_kept),
     .lp2_req_valid(lp2_req_valid),
     .urgent_wait(urgent_wait),
+    .urgent_stall(urgent_stall),
+    .rob_commit_ready(rob_commit_ready),
     .lp2_req_grant(lp2_req_grant),
     .dc_rx_valid(dc_rx_valid),
     .request_sent(request_sent),
@@ -719,6 +722,7 @@
     .ssn_committed(ssn_committed),
     .ctrl_filter_bypass(filter_bypass),
     .ctrl_urgent_wait(urgent_wait),
+    .ctrl_urgent_stall(urgent_stall),
     .clear_request(clear_request)
   );
 
