// Register block of the load queue, behind an AHB-Lite slave on the fabric clock.
module lq_regs #(
  parameter int LQ_DEPTH = 128
) (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        hclk,
  input  logic        rst_n_pin,
  input  logic        hresetn_pin,
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,  // bits 31:2 have no register to write
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Events and status
  input  logic [2:0]  event_alloc,
  input  logic [1:0]  event_retire,
  input  logic [1:0]  event_check,
  input  logic [1:0]  event_held,
  input  logic        event_reexec,
  input  logic        event_mismatch,
  input  logic [1:0]  event_verdict_flush,
  input  logic        event_clear,
  input  logic [1:0]  event_wb_wait,
  input  logic        event_urgent,
  input  logic        status_clear_busy,
  input  logic [7:0]  status_allocated,
  input  logic [4:0]  status_reexec_busy,
  input  logic [15:0] ssn_now,
  input  logic [15:0] ssn_committed,

  // Control
  output logic        ctrl_filter_bypass,
  output logic        clear_request
);

  // RESETS OF THE OTHER DOMAIN
  // These synchronizers have no reset of their own, so that assertion and release both reach the
  // receiving domain on one of its edges and every flop there sees the reset at the same edge.
  logic core_ready;        // rst_n high, in hclk
  logic crossing_reset_n;  // hresetn, in clk

  lq_sync u_core_reset_sync (
    .clk     (hclk),
    .reset_n (1'b1),
    .d       (rst_n_pin),
    .q       (core_ready)
  );

  lq_sync u_fabric_reset_sync (
    .clk     (clk),
    .reset_n (1'b1),
    .d       (hresetn_pin),
    .q       (crossing_reset_n)
  );

  // FABRIC SIDE
  // hresetn is released synchronously to hclk, so the slave takes it as its reset directly.
  logic request_toggle;
  logic request_write;
  logic [3:0] request_index;
  logic [1:0] request_data;
  logic answer_toggle;
  logic [31:0] answer_data;

  lq_ahb_slave #(
    .LQ_DEPTH (LQ_DEPTH)
  ) u_slave (
    .hclk           (hclk),
    .fabric_reset_n (hresetn_pin),
    .core_ready     (core_ready),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata[1:0]),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request_toggle (request_toggle),
    .request_write  (request_write),
    .request_index  (request_index),
    .request_data   (request_data),
    .answer_toggle  (answer_toggle),
    .answer_data    (answer_data)
  );

  // CORE SIDE
  lq_regs_core u_core (
    .clk                 (clk),
    .core_reset_n        (core_reset_n),
    .crossing_reset_n    (crossing_reset_n),
    .scan_en             (scan_en),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_index       (request_index),
    .request_data        (request_data),
    .answer_toggle       (answer_toggle),
    .answer_data         (answer_data),
    .event_alloc         (event_alloc),
    .event_retire        (event_retire),
    .event_check         (event_check),
    .event_held          (event_held),
    .event_reexec        (event_reexec),
    .event_mismatch      (event_mismatch),
    .event_verdict_flush (event_verdict_flush),
    .event_clear         (event_clear),
    .event_wb_wait       (event_wb_wait),
    .event_urgent        (event_urgent),
    .status_clear_busy   (status_clear_busy),
    .status_allocated    (status_allocated),
    .status_reexec_busy  (status_reexec_busy),
    .ssn_now             (ssn_now),
    .ssn_committed       (ssn_committed),
    .ctrl_filter_bypass  (ctrl_filter_bypass),
    .clear_request       (clear_request)
  );

endmodule
