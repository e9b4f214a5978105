diff --git a/rtl/lq_ahb_slave.sv b/rtl/lq_ahb_slave.sv
index 15e90d1..73f6328 100644
--- a/rtl/lq_ahb_slave.sv
+++ b/rtl/lq_ahb_slave.sv
@@ -13,7 +13,7 @@ module lq_ahb_slave #(
   input  logic [1:0]  ahb_htrans,
   input  logic        ahb_hwrite,
   input  logic [2:0]  ahb_hsize,
-  input  logic [1:0]  ahb_hwdata,      // only CTRL takes write data
+  input  logic [8:0]  ahb_hwdata,      // only CTRL takes write data
   input  logic        ahb_hready,
   output logic [31:0] ahb_hrdata,
   output logic        ahb_hreadyout,
@@ -23,7 +23,7 @@ module lq_ahb_slave #(
   output logic        request_toggle,
   output logic        request_write,
   output logic [3:0]  request_index,
-  output logic [1:0]  request_data,
+  output logic [6:0]  request_data,    // CTRL[8:4] and CTRL[1:0]
   input  logic        answer_toggle,   // clk domain
   input  logic [31:0] answer_data      // clk domain, held
 );
@@ -148,7 +148,7 @@ module lq_ahb_slave #(
   always_ff @(posedge request_clk) begin
     request_write <= access_write;
     request_index <= access_index;
-    request_data <= ahb_hwdata;
+    request_data <= {ahb_hwdata[8:4], ahb_hwdata[1:0]};
   end
 
   // READ DATA
diff --git a/rtl/lq_arbiter.sv b/rtl/lq_arbiter.sv
index 46f5b96..03a475b 100644
--- a/rtl/lq_arbiter.sv
+++ b/rtl/lq_arbiter.sv
@@ -5,6 +5,7 @@ module lq_arbiter (
   input  logic request_valid,
   input  logic request_kept,
   input  logic lp2_req_valid,
+  input  logic [4:0] urgent_wait,
   output logic lp2_req_grant,
   output logic dc_rx_valid,
   output logic request_sent,
@@ -12,24 +13,29 @@ module lq_arbiter (
 );
 
   logic urgent_q;
-  logic [3:0] wait_q;
+  logic [4:0] wait_q;
+  logic wait_done;
 
   // Only this output is combinational. It is one gate from lp2_req_valid, whose pins sit beside it.
   assign dc_rx_valid = request_valid & (urgent_q | ~lp2_req_valid);
   assign request_sent = dc_rx_valid;
 
   // WAIT COUNT
-  // The head request turns urgent after 16 cycles in which it could have been sent. A request
-  // that a squash removes at that edge does not, so that the grant never falls without a read.
+  // The head request turns urgent after urgent_wait cycles in which it could have been sent. A
+  // request that a squash removes at that edge does not, so that the grant never falls without a
+  // read. The count restarts there, as the 4-bit count of 16 cycles wrapped. A wait lowered below
+  // the count ends at the next waiting cycle.
+  assign wait_done = wait_q >= urgent_wait - 5'd1;
+
   always_ff @(posedge clk) begin
     if (!reset_n) begin
-      wait_q <= 4'd0;
+      wait_q <= 5'd0;
       urgent_q <= 1'b0;
     end else if (request_valid && !dc_rx_valid) begin
-      wait_q <= wait_q + 4'd1;
-      urgent_q <= (wait_q == 4'd15) & request_kept;
+      wait_q <= wait_done ? 5'd0 : wait_q + 5'd1;
+      urgent_q <= wait_done & request_kept;
     end else begin
-      wait_q <= 4'd0;
+      wait_q <= 5'd0;
       urgent_q <= 1'b0;
     end
   end
diff --git a/rtl/lq_regs.sv b/rtl/lq_regs.sv
index d32d9c2..07a2de0 100644
--- a/rtl/lq_regs.sv
+++ b/rtl/lq_regs.sv
@@ -16,7 +16,7 @@ module lq_regs #(
   input  logic        ahb_hwrite,
   input  logic [2:0]  ahb_hsize,
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [31:0] ahb_hwdata,  // bits 31:2 have no register to write
+  input  logic [31:0] ahb_hwdata,  // bits 31:9 and 3:2 have no register to write
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic        ahb_hready,
   output logic [31:0] ahb_hrdata,
@@ -42,6 +42,7 @@ module lq_regs #(
 
   // Control
   output logic        ctrl_filter_bypass,
+  output logic [4:0]  ctrl_urgent_wait,
   output logic        clear_request
 );
 
@@ -70,7 +71,7 @@ module lq_regs #(
   logic request_toggle;
   logic request_write;
   logic [3:0] request_index;
-  logic [1:0] request_data;
+  logic [6:0] request_data;
   logic answer_toggle;
   logic [31:0] answer_data;
 
@@ -86,7 +87,7 @@ module lq_regs #(
     .ahb_htrans     (ahb_htrans),
     .ahb_hwrite     (ahb_hwrite),
     .ahb_hsize      (ahb_hsize),
-    .ahb_hwdata     (ahb_hwdata[1:0]),
+    .ahb_hwdata     (ahb_hwdata[8:0]),
     .ahb_hready     (ahb_hready),
     .ahb_hrdata     (ahb_hrdata),
     .ahb_hreadyout  (ahb_hreadyout),
@@ -127,6 +128,7 @@ module lq_regs #(
     .ssn_now             (ssn_now),
     .ssn_committed       (ssn_committed),
     .ctrl_filter_bypass  (ctrl_filter_bypass),
+    .ctrl_urgent_wait    (ctrl_urgent_wait),
     .clear_request       (clear_request)
   );
 
diff --git a/rtl/lq_regs_core.sv b/rtl/lq_regs_core.sv
index 99ed9ec..8d88d23 100644
--- a/rtl/lq_regs_core.sv
+++ b/rtl/lq_regs_core.sv
@@ -9,7 +9,7 @@ module lq_regs_core (
   input  logic        request_toggle,    // hclk domain
   input  logic        request_write,     // hclk domain, held
   input  logic [3:0]  request_index,     // hclk domain, held
-  input  logic [1:0]  request_data,      // hclk domain, held
+  input  logic [6:0]  request_data,      // hclk domain, held
   output logic        answer_toggle,
   output logic [31:0] answer_data,
 
@@ -32,6 +32,7 @@ module lq_regs_core (
 
   // Control
   output logic        ctrl_filter_bypass,
+  output logic [4:0]  ctrl_urgent_wait,
   output logic        clear_request
 );
 
@@ -40,6 +41,7 @@ module lq_regs_core (
   localparam logic [3:0] STATUS_INDEX = 4'd2;
   localparam logic [3:0] SSN_INDEX = 4'd3;
   localparam logic [3:0] FIRST_COUNTER = 4'd4;
+  localparam logic [4:0] URGENT_WAIT_RESET = 5'd16;
 
   // REQUEST CAPTURE
   logic request_seen;
@@ -49,7 +51,7 @@ module lq_regs_core (
   logic access_valid;
   logic access_write;
   logic [3:0] access_index;
-  logic [1:0] access_data;
+  logic [6:0] access_data;
 
   // Three stages against two for the fabric reset, so that a request toggle caused by that reset is
   // never seen ahead of it.
@@ -111,9 +113,14 @@ module lq_regs_core (
 
   // CONTROL
   logic control_write;
+  logic [4:0] written_wait;
 
   assign control_write = access_valid & access_write & (access_index == CTRL_INDEX);
 
+  // A zero in URGENT_WAIT loads the reset value, so that a write of FILTER_BYPASS or CLEAR alone
+  // keeps the wait.
+  assign written_wait = (access_data[6:2] == 5'd0) ? URGENT_WAIT_RESET : access_data[6:2];
+
   always_ff @(posedge clk) begin
     if (!core_reset_n) begin
       ctrl_filter_bypass <= 1'b0;
@@ -125,6 +132,13 @@ module lq_regs_core (
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!core_reset_n)
+      ctrl_urgent_wait <= URGENT_WAIT_RESET;
+    else if (control_write)
+      ctrl_urgent_wait <= written_wait;
+  end
+
   // EVENT COUNTERS
   logic [2:0] increment [COUNTERS];
   logic [31:0] register_value [16];
@@ -169,7 +183,7 @@ module lq_regs_core (
   logic answer_clk;
 
   assign register_value[0] = '0;
-  assign register_value[CTRL_INDEX] = {31'b0, ctrl_filter_bypass};
+  assign register_value[CTRL_INDEX] = {23'b0, ctrl_urgent_wait, 3'b0, ctrl_filter_bypass};
   assign register_value[STATUS_INDEX] = {11'b0, status_reexec_busy, status_allocated, 7'b0, status_clear_busy};
   assign register_value[SSN_INDEX] = {ssn_committed, ssn_now};
   assign register_value[14] = '0;
diff --git a/rtl/saramacca_lq.sv b/rtl/saramacca_lq.sv
index 2e71da3..048de52 100644
--- a/rtl/saramacca_lq.sv
+++ b/rtl/saramacca_lq.sv
@@ -132,6 +132,7 @@ module saramacca_lq
   logic [7:0] written_count;
   logic filter_bypass;
   logic clear_request;
+  logic [4:0] urgent_wait;
 
   // ALLOCATION
   logic [3:0] alloc_write_valid;
@@ -614,6 +615,7 @@ module saramacca_lq
     .request_valid(request_valid_reexec),
     .request_kept(request_kept),
     .lp2_req_valid(lp2_req_valid),
+    .urgent_wait(urgent_wait),
     .lp2_req_grant(lp2_req_grant),
     .dc_rx_valid(dc_rx_valid),
     .request_sent(request_sent),
@@ -716,6 +718,7 @@ module saramacca_lq
     .ssn_now(ssn_now),
     .ssn_committed(ssn_committed),
     .ctrl_filter_bypass(filter_bypass),
+    .ctrl_urgent_wait(urgent_wait),
     .clear_request(clear_request)
   );
 
