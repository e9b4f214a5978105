`timescale 1ns / 1ps

module saramacca_lq_tb;
  import lq_tb_pkg::*;

  // CLOCKS AND RESETS

  real clk_period = 1.176;
  real hclk_period = 2.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.37;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  // PORTS

  logic [2:0]  rob_commit_valid = '0;
  logic        rob_commit_ready;
  logic [2:0]  rob_verdict_valid;
  logic [20:0] rob_verdict_index;
  logic [2:0]  rob_verdict_retire;
  logic [2:0]  rob_verdict_flush;
  logic        rob_reexec_valid;
  logic [6:0]  rob_reexec_index;
  logic        rob_reexec_ok;
  logic        rob_flush_valid;
  logic [6:0]  rob_flush_index;
  logic        rob_squash_valid = 1'b0;
  logic [6:0]  rob_squash_index = '0;
  logic [3:0]  alloc_valid = '0;
  logic [63:0] alloc_ssn = '0;
  logic        alloc_ready;
  logic [6:0]  alloc_index;
  logic        stc0_valid = 1'b0;
  logic [40:0] stc0_paddr = '0;
  logic [15:0] stc0_ssn = '0;
  logic        stc1_valid = 1'b0;
  logic [40:0] stc1_paddr = '0;
  logic [15:0] stc1_ssn = '0;
  logic        stc_ready;
  logic        inv_valid = 1'b0;
  logic [37:0] inv_paddr = '0;
  logic        wb_valid [3] = '{default: 1'b0};
  logic        wb_ready [3];
  logic [6:0]  wb_index [3] = '{default: '0};
  logic [43:0] wb_paddr [3] = '{default: '0};
  logic [7:0]  wb_mask [3] = '{default: '0};
  logic [63:0] wb_data [3] = '{default: '0};
  logic        wb_unresolved [3] = '{default: 1'b0};
  logic        lp2_req_valid = 1'b0;
  logic        lp2_req_grant;
  logic        dc_rx_valid;
  logic [39:0] dc_rx_paddr;
  logic [3:0]  dc_rx_tag;
  logic        dc_resp_valid = 1'b0;
  logic [3:0]  dc_resp_tag = '0;
  logic [127:0] dc_resp_data = '0;
  logic        ahb_hsel = 1'b0;
  logic [7:0]  ahb_haddr = '0;
  logic [1:0]  ahb_htrans = HTRANS_IDLE;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Interconnect: the block's ready drives the bus only in the data phase of
  // an access to it, and the default slave keeps the bus ready otherwise
  logic ahb_data_phase = 1'b0;

  always @(posedge hclk) begin
    if (!hresetn)
      ahb_data_phase <= 1'b0;
    else if (ahb_hready)
      ahb_data_phase <= ahb_hsel;
  end

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  saramacca_lq dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .rob_commit_valid   (rob_commit_valid),
    .rob_commit_ready   (rob_commit_ready),
    .rob_verdict_valid  (rob_verdict_valid),
    .rob_verdict_index  (rob_verdict_index),
    .rob_verdict_retire (rob_verdict_retire),
    .rob_verdict_flush  (rob_verdict_flush),
    .rob_reexec_valid   (rob_reexec_valid),
    .rob_reexec_index   (rob_reexec_index),
    .rob_reexec_ok      (rob_reexec_ok),
    .rob_flush_valid    (rob_flush_valid),
    .rob_flush_index    (rob_flush_index),
    .rob_squash_valid   (rob_squash_valid),
    .rob_squash_index   (rob_squash_index),
    .alloc_valid        (alloc_valid),
    .alloc_ssn          (alloc_ssn),
    .alloc_ready        (alloc_ready),
    .alloc_index        (alloc_index),
    .stc0_valid         (stc0_valid),
    .stc0_paddr         (stc0_paddr),
    .stc0_ssn           (stc0_ssn),
    .stc1_valid         (stc1_valid),
    .stc1_paddr         (stc1_paddr),
    .stc1_ssn           (stc1_ssn),
    .stc_ready          (stc_ready),
    .inv_valid          (inv_valid),
    .inv_paddr          (inv_paddr),
    .wb0_valid          (wb_valid[0]),
    .wb0_ready          (wb_ready[0]),
    .wb0_index          (wb_index[0]),
    .wb0_paddr          (wb_paddr[0]),
    .wb0_mask           (wb_mask[0]),
    .wb0_data           (wb_data[0]),
    .wb0_unresolved     (wb_unresolved[0]),
    .wb1_valid          (wb_valid[1]),
    .wb1_ready          (wb_ready[1]),
    .wb1_index          (wb_index[1]),
    .wb1_paddr          (wb_paddr[1]),
    .wb1_mask           (wb_mask[1]),
    .wb1_data           (wb_data[1]),
    .wb1_unresolved     (wb_unresolved[1]),
    .wb2_valid          (wb_valid[2]),
    .wb2_ready          (wb_ready[2]),
    .wb2_index          (wb_index[2]),
    .wb2_paddr          (wb_paddr[2]),
    .wb2_mask           (wb_mask[2]),
    .wb2_data           (wb_data[2]),
    .wb2_unresolved     (wb_unresolved[2]),
    .lp2_req_valid      (lp2_req_valid),
    .lp2_req_grant      (lp2_req_grant),
    .dc_rx_valid        (dc_rx_valid),
    .dc_rx_paddr        (dc_rx_paddr),
    .dc_rx_tag          (dc_rx_tag),
    .dc_resp_valid      (dc_resp_valid),
    .dc_resp_tag        (dc_resp_tag),
    .dc_resp_data       (dc_resp_data),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // BENCH STATE SHARED BY THE CYCLE PROCESS AND THE TESTS

  bit lp2_idle_reported = 1'b0;
  int read_delay_histogram [32];
  bit head_saw_lp2 = 1'b0;
  int idle_port_cycles = 6;
  int squash_taken_cycle = -100;
  int core_high_edges = 0;
  int core_low_edges = 0;
  bit reset_clear_done = 1'b0;        // a ready has risen since the last core reset
  int release_cycle = -1;
  bit pending_inv_valid = 1'b0;
  logic [37:0] pending_inv_line;

  // PORT ASSERTIONS

  logic core_up = 1'b0;
  logic fabric_up = 1'b0;
  logic [2:0] fabric_edges = '0;

  always @(posedge clk)
    core_up <= rst_n && core_high_edges >= 3;

  always @(posedge hclk) begin
    if (!hresetn)
      fabric_edges <= '0;
    else if (fabric_edges != 3'd7)
      fabric_edges <= fabric_edges + 3'd1;
    fabric_up <= hresetn && fabric_edges >= 3'd3;
  end

  saramacca_lq_port_checks u_port_checks (
    .clk                (clk),
    .core_up            (core_up),
    .hclk               (hclk),
    .fabric_up          (fabric_up),
    .rob_commit_valid   (rob_commit_valid),
    .rob_verdict_valid  (rob_verdict_valid),
    .rob_verdict_retire (rob_verdict_retire),
    .rob_verdict_flush  (rob_verdict_flush),
    .rob_reexec_valid   (rob_reexec_valid),
    .rob_reexec_ok      (rob_reexec_ok),
    .rob_reexec_index   (rob_reexec_index),
    .rob_flush_valid    (rob_flush_valid),
    .rob_flush_index    (rob_flush_index),
    .alloc_valid        (alloc_valid),
    .lp2_req_valid      (lp2_req_valid),
    .lp2_req_grant      (lp2_req_grant),
    .dc_rx_valid        (dc_rx_valid),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp)
  );

  // Read enables, checked at the macro models inside the wrappers, which the
  // netlists keep by instance name. The sign-off's bench may reach no deeper
  // than the ports, so only make bench defines LQ_MACRO_READ_CHECK.
`ifdef LQ_MACRO_READ_CHECK
  bind fakeregfile_64x64 lq_macro_read_check u_read_check (.clock(rclk), .read_enable(ren_in));
  bind fakeregfile_128x64 lq_macro_read_check u_read_check (.clock(rclk), .read_enable(ren_in));
`endif

  // ERRORS AND WATCHDOG

  string test_name = "random";
  int unsigned seed = 1;
  lq_random rng;                      // the cycle process's own
  lq_random rng_test;                 // the test sequence's own
  int errors = 0;
  int cycle = 0;
  int hcycle = 0;
  int cycle_limit = 200000;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  real last_clk_edge = 0.0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    last_clk_edge = $realtime;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, cycle_limit));
      $finish;
    end
  end

  bit trace_ahb = 1'b0;

  always @(posedge hclk) begin
    hcycle <= hcycle + 1;
    if (trace_ahb && hresetn)
      $display("AHB %0d: hsel %b htrans %0d hwrite %b haddr %h hwdata %h | hreadyout %b hresp %b hrdata %h",
               hcycle, ahb_hsel, ahb_htrans, ahb_hwrite, ahb_haddr, ahb_hwdata, ahb_hreadyout, ahb_hresp, ahb_hrdata);
  end

  // TRANSACTION TRACE FOR THE REFERENCE MODEL'S REPLAY

  bit trace = 1'b0;
  bit traced_bypass = 1'b0;

  function automatic void trace_line(string text);
    if (trace)
      $display("TRACE %0d %s", cycle, text);
  endfunction

  // MEMORY

  logic [63:0] memory [logic [40:0]];

  function automatic logic [63:0] memory_read(logic [40:0] doubleword);
    if (memory.exists(doubleword))
      return memory[doubleword];
    return memory_default(doubleword);
  endfunction

  function automatic void memory_write(logic [40:0] doubleword, logic [63:0] data, logic [7:0] mask);
    logic [63:0] bits;
    bits = byte_mask(mask);
    memory[doubleword] = (memory_read(doubleword) & ~bits) | (data & bits);
  endfunction

  // TRAFFIC KNOBS

  bit  generate_program = 1'b0;    // the program generator adds loads and stores
  bit  alloc_enable = 1'b1;
  int  alloc_lanes_max = 4;
  int  alloc_idle_percent = 0;
  bit  alloc_whole_groups = 1'b0;  // never cut a group of dispatched loads short
  int  alloc_only_cycle = -1;      // present allocations in this cycle alone
  int  wb_order = 0;               // 0 near-order, 1 random, 2 in order, 3 even entries first
  int  wb_idle_percent = 0;
  int  wb_delay = 2;
  int  flag_percent = 25;
  int  garbage_percent = 20;
  bit  commit_enable = 1'b1;
  int  commit_lanes_max = 3;
  int  commit_idle_percent = 0;
  int  commit_delay = 2;
  int  early_percent = 0;          // requests that do not wait for older stores
  int  store_percent = 20;
  bit  stc_enable = 1'b1;
  int  jump_percent = 0;
  int  jump_max = 600;
  int  inv_percent = 0;
  int  inv_modify_percent = 50;
  bit  inv_follow = 1'b0;          // invalidate the line of each written-back flagged load
  int  lp2_percent = 0;
  int  lp2_quiet_cycle = -1;       // load pipe 2 idle in this cycle
  int  response_min = 2;
  int  response_max = 8;
  int  response_fast_count = 0;    // requests that get response_min regardless
  int  squash_percent = 0;
  int  squash_near_percent = 0;    // squash a few entries past the latest write-back
  int  commit_spacing = 0;         // idle cycles after each taken commit request
  bit  commit_alternate = 1'b0;    // requests of three and two in turn
  int  address_mode = 0;           // 0 pool, 1 sequential, 2 wide random, 3 list
  int  pool_lines = 24;
  int  size_any = 1;
  bit  bypass = 1'b0;              // FILTER_BYPASS as written through AHB

  logic [43:0] address_list [$];
  int  address_list_next = 0;
  logic [43:0] sequential_next = 44'h0_1234_5000;
  logic [43:0] pool_base = 44'h0_4000_0000;

  // PROGRAM: DISPATCHED LOADS AND STORES

  typedef struct {
    int          uid;
    longint      stamp;
    logic [43:0] paddr;
    logic [7:0]  mask;
    bit          flagged;
    int          rule;        // 0 after older stores, 1 with the last older store, 2 regardless
    int          not_before;
  } load_op_t;

  typedef struct {
    longint      ssn;
    logic [43:0] paddr;
    logic [63:0] data;
    logic [7:0]  mask;
    int          older_uid;
    int          not_before;
  } store_op_t;

  load_op_t  dispatch_queue [$];
  store_op_t store_queue [$];
  int        uid_next = 0;
  longint    ssn_dispatch = 0;      // SSN of the youngest dispatched store, unwrapped
  int        retired_uid = -1;

  // LOAD QUEUE MODEL

  bit          e_live [LQ_DEPTH];
  int          e_uid [LQ_DEPTH];
  longint      e_stamp [LQ_DEPTH];
  logic [43:0] e_paddr [LQ_DEPTH];
  logic [7:0]  e_mask [LQ_DEPTH];
  bit          e_flagged [LQ_DEPTH];
  int          e_rule [LQ_DEPTH];
  int          e_not_before [LQ_DEPTH];
  int          e_alloc_cycle [LQ_DEPTH];
  int          e_wb_state [LQ_DEPTH];   // 0 waiting, 1 in a pipe, 2 written back
  int          e_wb_cycle [LQ_DEPTH];
  logic [63:0] e_wb_data [LQ_DEPTH];
  int          e_inv_cycle [LQ_DEPTH];
  int          e_req_cycle [LQ_DEPTH];
  bit          e_req_full [LQ_DEPTH];   // requested in a cycle with three lanes offered
  bit          e_must_hold [LQ_DEPTH];
  bit          e_must_retire [LQ_DEPTH];
  logic [63:0] e_snapshot [LQ_DEPTH];
  int          e_outcome [LQ_DEPTH];
  int          e_final [LQ_DEPTH];      // 0 open, 1 retired, 2 flushed

  int tail_index = 0;
  int head_index = 0;
  int check_index = 0;
  int live_count = 0;
  int removed_at [int];               // uid to squash cycle
  int last_request_taken = -100;
  int last_request_lanes = 0;
  int last_writeback_entry = -1;
  bit clear_since_reset = 1'b0;       // a clear other than the one that reset started

  // Macro reads that the ports allow in the next cycle, in the order value,
  // address, SSBF and invalidation filter, two of each
  logic [2:0] flagged_requested [2] = '{'0, '0};    // by entry index mod 2, bit k for k cycles ago
  logic [2:0] ssbf_requested [2] = '{'0, '0};       // by SSBF bank
  bit         responded [2] = '{1'b0, 1'b0};        // by entry index mod 2, this cycle
  logic [7:0] macro_read_allowed = '0;

  longint ssn_now = 0;                // unwrapped
  longint ssn_committed = 0;
  longint ssn_now_history [4];
  longint ssbf_event [1024];          // lowest stamp the last event can have written
  longint invf_event [256];
  int     ssbf_event_cycle [1024];
  int     invf_event_cycle [256];

  typedef struct {
    int entry;
    int uid;
  } load_ref_t;

  load_ref_t verdict_queue [$];

  typedef struct {
    int entry;
    int uid;
    int verdict_cycle;
    int sendable_cycle;
    bit freed;
  } held_t;

  held_t held_queue [$];
  int    last_request_cycle = -100;
  int    slots_low = 0;                // freed at the response, never above the block's count
  int    slots_high = 0;               // freed four cycles later, never below it
  int    slot_free_at [$];

  bit          tag_busy [16];
  bit          tag_answered [16];
  bit          tag_counted [16];
  int          tag_entry [16];
  int          tag_uid [16];
  int          tag_cycle [16];
  int          tag_due [16];
  logic [39:0] tag_block [16];
  int          request_count = 0;

  typedef struct {
    int entry;
    int uid;
    int response_cycle;
    bit ok;
    logic [63:0] doubleword;
  } expect_t;

  expect_t result_queue [$];

  // Counter model; CNT_CHECK and CNT_WBWAIT are bounded, not exact
  longint count_alloc, count_retire, count_check_low, count_check_high, count_held;
  longint count_reexec, count_mismatch, count_vflush, count_clear, count_writeback, count_urgent;
  longint count_clear_extra;

  // Driven this cycle, taken at the next edge
  load_op_t    alloc_driven [$];
  store_op_t   store_driven [2];
  int          store_driven_count = 0;
  logic [40:0] inv_modify_doubleword;
  logic [63:0] inv_modify_data;
  logic [7:0]  inv_modify_mask;
  bit          inv_modify = 1'b0;
  int          pipe_entry [3] = '{-1, -1, -1};
  int          pipe_uid [3] = '{-1, -1, -1};
  int          squash_driven_entry = -1;
  int          response_driven_tag = -1;
  int          flush_pending_since = -1;
  int          squash_cycle_last = -100;

  // Directed injection
  typedef struct {
    int          at_cycle;
    logic [37:0] line;
    bit          modify;
    logic [40:0] doubleword;
  } inv_op_t;

  inv_op_t inv_script [$];
  int      squash_script_cycle = -1;
  int      squash_script_entry = 0;
  bit      squash_script_any = 1'b0;   // also a load that has its verdict but waits behind an older one

  // Squash planned from the write-backs seen at the ports
  int      squash_watch_mode = 0;      // 1 taken in a cycle of three to one bank, 2 waiting for ready
  int      squash_watch_pipe = 0;
  int      squash_watch_skip = 0;      // matching write-backs to let pass first
  int      squash_watch_delay = 0;     // cycles between the write-back and the squash, less one
  int      squash_watch_entry = -1;

  // STATISTICS

  bit  measuring = 1'b0;
  longint stat_wb_full_cycles, stat_wb_full_taken;
  longint stat_commit_full_cycles, stat_released_full, stat_checked_full;
  longint stat_reexec_results;
  longint stat_commit_blocked, stat_reads;
  int  stat_first_result, stat_last_result;
  int  peak_writeback = 0;
  int  peak_commit = 0;
  int  worst_verdict_latency = 0;
  int  worst_flush_latency = 0;
  int  worst_result_latency = 0;
  int  last_progress_cycle = 0;

  function automatic void clear_statistics();
    stat_wb_full_cycles = 0;
    stat_wb_full_taken = 0;
    stat_commit_full_cycles = 0;
    stat_released_full = 0;
    stat_checked_full = 0;
    stat_reexec_results = 0;
    stat_commit_blocked = 0;
    stat_reads = 0;
    stat_first_result = -1;
    stat_last_result = -1;
  endfunction

  // MODEL RESET

  function automatic void model_reset();
    for (int i = 0; i < LQ_DEPTH; i++) begin
      e_live[i] = 1'b0;
      e_wb_state[i] = 0;
      e_final[i] = 0;
      e_req_cycle[i] = -1;
    end
    tail_index = 0;
    head_index = 0;
    check_index = 0;
    live_count = 0;
    dispatch_queue.delete();
    store_queue.delete();
    ssn_dispatch = 0;
    retired_uid = uid_next - 1;
    ssn_now = 0;
    ssn_committed = 0;
    for (int i = 0; i < 4; i++)
      ssn_now_history[i] = 0;
    for (int i = 0; i < 1024; i++)
      ssbf_event[i] = 0;
    for (int i = 0; i < 256; i++)
      invf_event[i] = 0;
    verdict_queue.delete();
    held_queue.delete();
    result_queue.delete();
    slot_free_at.delete();
    slots_low = 0;
    slots_high = 0;
    for (int t = 0; t < 16; t++) begin
      tag_busy[t] = 1'b0;
      tag_answered[t] = 1'b0;
    end
    for (int p = 0; p < 3; p++)
      pipe_entry[p] = -1;
    alloc_driven.delete();
    store_driven_count = 0;
    inv_modify = 1'b0;
    squash_driven_entry = -1;
    response_driven_tag = -1;
    flush_pending_since = -1;
    inv_script.delete();
    count_alloc = 0;
    count_retire = 0;
    count_check_low = 0;
    count_check_high = 0;
    count_held = 0;
    count_reexec = 0;
    count_mismatch = 0;
    count_vflush = 0;
    count_clear = 1;
    count_clear_extra = 0;
    count_writeback = 0;
    count_urgent = 0;
    bypass = 1'b0;
    clear_since_reset = 1'b0;
    last_writeback_entry = -1;
    last_progress_cycle = cycle;
    flagged_requested = '{'0, '0};
    ssbf_requested = '{'0, '0};
    responded = '{1'b0, 1'b0};
    reset_clear_model();
  endfunction

  // PROGRAM GENERATION

  function automatic logic [7:0] random_mask(lq_random source, logic [2:0] offset_in, output logic [2:0] offset);
    int size;
    size = size_any ? (1 << source.below(4)) : 8;
    offset = offset_in & ~(3'(size - 1));
    return 8'((16'd1 << size) - 16'd1) << offset;
  endfunction

  function automatic logic [43:0] next_address();
    logic [43:0] paddr;
    case (address_mode)
      1: begin
        paddr = sequential_next;
        sequential_next = sequential_next + 44'd8;
      end
      2: begin
        paddr = 44'(rng.next64());
        paddr[2:0] = 3'b000;
      end
      3: begin
        paddr = address_list[address_list_next % address_list.size()];
        address_list_next++;
      end
      default: paddr = pool_base + 44'(rng.below(pool_lines) * 64 + rng.below(8) * 8);
    endcase
    return paddr;
  endfunction

  function automatic void dispatch_load(lq_random source, logic [43:0] paddr, bit flagged, int rule, int not_before,
                                       bit full_mask);
    load_op_t op;
    logic [2:0] offset;
    op.uid = uid_next++;
    op.stamp = ssn_dispatch;
    op.mask = full_mask ? 8'hFF : random_mask(source, 3'(source.below(8)), offset);
    op.paddr = {paddr[43:3], full_mask ? 3'b000 : offset};
    op.flagged = flagged;
    op.rule = rule;
    op.not_before = not_before;
    dispatch_queue.push_back(op);
  endfunction

  function automatic void dispatch_store(lq_random source, logic [43:0] paddr, bit full_mask, int not_before);
    store_op_t op;
    ssn_dispatch = ssn_dispatch + 1;
    if (jump_percent > 0 && source.percent(jump_percent))
      ssn_dispatch = ssn_dispatch + source.range(1, jump_max);
    op.ssn = ssn_dispatch;
    op.paddr = paddr;
    op.data = source.next64();
    op.mask = full_mask ? 8'hFF : 8'(source.range(1, 255));
    op.older_uid = uid_next - 1;
    op.not_before = not_before;
    store_queue.push_back(op);
  endfunction

  function automatic void generate_ops();
    while (generate_program && dispatch_queue.size() < 8 && store_queue.size() < 48) begin
      if (rng.percent(store_percent))
        dispatch_store(rng, next_address(), rng.percent(50), 0);
      else
        dispatch_load(rng, next_address(), rng.percent(flag_percent),
                      rng.percent(early_percent) ? 2 : 0, 0, 1'b0);
    end
  endfunction

  // FILTER MODEL

  function automatic bit must_hold(int entry);
    longint stamp;
    logic [9:0] h;
    logic [7:0] g;
    bit hit;
    stamp = e_stamp[entry];
    h = ssbf_slot(e_paddr[entry]);
    g = invf_slot(e_paddr[entry]);
    hit = (ssbf_event[h] > stamp || invf_event[g] > stamp) && (ssn_now + 1 - stamp < 32768);
    return bypass || hit;
  endfunction

  // After the reset clear every stamp is zero. A lone flagged load with no event
  // on its slots since then is always checked, so it must retire.
  function automatic bit must_retire(int entry, int lanes);
    return e_flagged[entry] && !bypass && lanes == 1 && cycle - last_request_taken > 2
           && verdict_queue.size() == 0 && held_queue.size() == 0 && result_queue.size() == 0
           && slots_high == 0 && stores_seen(e_stamp[entry]) && reset_clear_done && !clear_since_reset
           && ssbf_event[ssbf_slot(e_paddr[entry])] == 0 && invf_event[invf_slot(e_paddr[entry])] == 0;
  endfunction

  function automatic bit stores_seen(longint stamp);
    return ssn_committed >= stamp;
  endfunction

  function automatic int position(int entry);
    return (entry - head_index + LQ_DEPTH) % LQ_DEPTH;
  endfunction

  function automatic bit is_removed(int uid);
    return removed_at.exists(uid);
  endfunction

  // OUTPUT CHECKS: VERDICTS

  function automatic void check_verdicts();
    // Squashed loads may still get a verdict up to the cycle after the squash
    for (int i = verdict_queue.size() - 1; i >= 0; i--)
      if (is_removed(verdict_queue[i].uid) && cycle >= removed_at[verdict_queue[i].uid] + 2)
        verdict_queue.delete(i);

    for (int lane = 0; lane < 3; lane++) begin
      int entry, outcome, latency;
      load_ref_t head;
      if (!rob_verdict_valid[lane])
        continue;
      entry = int'(rob_verdict_index[7*lane +: 7]);
      if (verdict_queue.size() == 0) begin
        fail($sformatf("verdict lane %0d for entry %0d without an open commit request", lane, entry));
        continue;
      end
      head = verdict_queue.pop_front();
      if (head.entry != entry) begin
        fail($sformatf("verdict lane %0d names entry %0d, expected %0d in program order", lane, entry, head.entry));
        continue;
      end
      // Counters see every verdict on the port, also one for a load squashed a cycle ago
      outcome = rob_verdict_retire[lane] ? RETIRE : (rob_verdict_flush[lane] ? FLUSH : HELD);
      if (e_flagged[entry])
        count_check_high++;
      if (outcome == HELD)
        count_held++;
      if (outcome == FLUSH)
        count_vflush++;
      if (is_removed(head.uid))
        continue;
      trace_line($sformatf("verdict %h %h", entry, outcome));
      latency = cycle - e_req_cycle[entry];
      if (latency > worst_verdict_latency)
        worst_verdict_latency = latency;
      if (latency > 5)
        fail($sformatf("verdict for entry %0d came %0d cycles after its request", entry, latency));
      e_outcome[entry] = outcome;
      last_progress_cycle = cycle;
      case (outcome)
        RETIRE: begin
          if (e_flagged[entry]) begin
            if (e_must_hold[entry])
              fail($sformatf("flagged entry %0d retired with a newer filter stamp (stamp %0d, bypass %0d, SSBF event %0d at cycle %0d, invalidation event %0d at cycle %0d, allocated %0d, requested %0d)",
                             entry, e_stamp[entry], bypass, ssbf_event[ssbf_slot(e_paddr[entry])],
                             ssbf_event_cycle[ssbf_slot(e_paddr[entry])], invf_event[invf_slot(e_paddr[entry])],
                             invf_event_cycle[invf_slot(e_paddr[entry])], e_alloc_cycle[entry], e_req_cycle[entry]));
            if (e_must_hold[entry] && $test$plusargs("debug"))
              $display("BENCH core reset released at cycle %0d", release_cycle);
            if (!stores_seen(e_stamp[entry]))
              fail($sformatf("flagged entry %0d retired before stores up to its stamp %0d were seen",
                             entry, e_stamp[entry]));
            if (!masked_equal(e_snapshot[entry], e_wb_data[entry], e_mask[entry]))
              fail($sformatf("flagged entry %0d retired a stale value %h, memory %h mask %h",
                             entry, e_wb_data[entry], e_snapshot[entry], e_mask[entry]));
            count_check_low++;
            if (measuring && e_req_full[entry])
              stat_checked_full++;
          end
          release_load(entry);
        end
        HELD: begin
          if (!e_flagged[entry])
            fail($sformatf("unflagged entry %0d was held", entry));
          if (e_must_retire[entry])
            fail($sformatf("flagged entry %0d held, requested alone with zero filter stamps (stamp %0d)",
                           entry, e_stamp[entry]));
          slots_low++;
          slots_high++;
          if (slots_low > REEXEC_DEPTH)
            fail($sformatf("held verdict for entry %0d with %0d re-executions already open", entry, slots_low - 1));
          held_queue.push_back('{entry, e_uid[entry], cycle, -1, 1'b0});
        end
        default: begin
          if (!e_flagged[entry])
            fail($sformatf("unflagged entry %0d got a flush verdict", entry));
          if (e_must_retire[entry])
            fail($sformatf("flagged entry %0d flushed, requested alone with zero filter stamps", entry));
          if (slots_high + open_flagged_requests() < REEXEC_DEPTH)
            fail($sformatf("flush verdict for entry %0d with only %0d re-execution slots in use", entry, slots_high));
          e_final[entry] = 2;
        end
      endcase
    end

    if (verdict_queue.size() > 0 && !is_removed(verdict_queue[0].uid)
        && cycle - e_req_cycle[verdict_queue[0].entry] == 6)
      fail($sformatf("no verdict for entry %0d six cycles after its request", verdict_queue[0].entry));
  endfunction

  function automatic int open_flagged_requests();
    int count = 0;
    foreach (verdict_queue[i])
      if (!is_removed(verdict_queue[i].uid) && e_flagged[verdict_queue[i].entry])
        count++;
    return count + 1;
  endfunction

  // With the commit ready high, the re-execution queue must have room for
  // every open flagged request and two more. Slots count as free from their
  // response cycle, which the block's own count reaches a cycle later.
  function automatic void check_commit_ready();
    int open;
    if (!rob_commit_ready)
      return;
    open = open_flagged_requests() - 1;
    if (slots_low + open + 2 > REEXEC_DEPTH)
      fail($sformatf("rob_commit_ready with %0d re-execution slots busy and %0d flagged loads without a verdict",
                     slots_low, open));
  endfunction

  function automatic void release_load(int entry);
    e_final[entry] = 1;
    if (measuring && e_req_full[entry])
      stat_released_full++;
  endfunction


  // OUTPUT CHECKS: RE-EXECUTION AND THE CACHE PORT

  function automatic void check_results();
    int entry, found, latency;
    expect_t expected;
    for (int i = result_queue.size() - 1; i >= 0; i--)
      if (is_removed(result_queue[i].uid) && cycle >= removed_at[result_queue[i].uid] + 2)
        result_queue.delete(i);

    if (rob_reexec_valid) begin
      count_reexec++;
      if (!rob_reexec_ok)
        count_mismatch++;
      entry = int'(rob_reexec_index);
      found = -1;
      foreach (result_queue[i])
        if (result_queue[i].entry == entry) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("re-execution result for entry %0d without a cache response for it", entry));
      end else begin
        expected = result_queue[found];
        result_queue.delete(found);
        if (!is_removed(expected.uid)) begin
          trace_line($sformatf("result %h %h %h", entry, rob_reexec_ok, expected.doubleword));
          latency = cycle - expected.response_cycle;
          if (latency > worst_result_latency)
            worst_result_latency = latency;
          if (rob_reexec_ok != expected.ok)
            fail($sformatf("re-execution of entry %0d reports ok %0d, the masked bytes give %0d",
                           entry, rob_reexec_ok, expected.ok));
          last_progress_cycle = cycle;
          if (measuring) begin
            stat_reexec_results++;
            if (stat_first_result < 0)
              stat_first_result = cycle;
            stat_last_result = cycle;
          end
          if (rob_reexec_ok) begin
            if (!masked_equal(e_snapshot[entry], e_wb_data[entry], e_mask[entry]))
              fail($sformatf("entry %0d retired after re-execution with a stale value", entry));
            release_load(entry);
          end else begin
            if (latency > worst_flush_latency)
              worst_flush_latency = latency;
            if (latency > 4)
              fail($sformatf("flush of entry %0d came %0d cycles after the cache response", entry, latency));
            e_final[entry] = 2;
          end
        end
      end
    end

    foreach (result_queue[i]) begin
      if (is_removed(result_queue[i].uid))
        continue;
      if (!result_queue[i].ok && cycle - result_queue[i].response_cycle == 5)
        fail($sformatf("no flush for entry %0d four cycles after its mismatching response", result_queue[i].entry));
      if (cycle - result_queue[i].response_cycle == 12)
        fail($sformatf("no re-execution result for entry %0d twelve cycles after its response", result_queue[i].entry));
    end
  endfunction

  function automatic void check_cache_request();
    held_t head;
    int tag;
    bit matched = 1'b0;

    // Sendable time of the oldest held load that is still live
    while (held_queue.size() > 0 && is_removed(held_queue[0].uid)
           && cycle > removed_at[held_queue[0].uid] + 2) begin
      if (!held_queue[0].freed)
        slot_freed();
      void'(held_queue.pop_front());
    end
    if (held_queue.size() > 0 && !is_removed(held_queue[0].uid) && held_queue[0].sendable_cycle < 0
        && stores_seen(e_stamp[held_queue[0].entry]))
      held_queue[0].sendable_cycle = cycle;

    if (dc_rx_valid) begin
      tag = int'(dc_rx_tag);
      while (held_queue.size() > 0 && !matched) begin
        head = held_queue[0];
        if (is_removed(head.uid)) begin
          void'(held_queue.pop_front());
          if (e_paddr[head.entry][43:4] == dc_rx_paddr && cycle <= removed_at[head.uid] + 2) begin
            matched = 1'b1;
            start_request(tag, head);
          end else if (!head.freed) begin
            slot_freed();
          end
        end else begin
          void'(held_queue.pop_front());
          matched = 1'b1;
          if (e_paddr[head.entry][43:4] != dc_rx_paddr)
            fail($sformatf("cache read of block %h, the oldest held load is entry %0d at block %h",
                           dc_rx_paddr, head.entry, e_paddr[head.entry][43:4]));
          if (!stores_seen(e_stamp[head.entry]))
            fail($sformatf("cache read for entry %0d before stores up to its stamp %0d were seen (committed %0d)",
                           head.entry, e_stamp[head.entry], ssn_committed));
          begin
            int ready_since, delay;
            ready_since = head.sendable_cycle < 0 ? cycle : head.sendable_cycle;
            if (head.verdict_cycle > ready_since)
              ready_since = head.verdict_cycle;
            if (last_request_cycle + 1 > ready_since)
              ready_since = last_request_cycle + 1;
            delay = cycle - ready_since;
            if (delay >= 0 && delay < 32 && !head_saw_lp2)
              read_delay_histogram[delay]++;
            if ($test$plusargs("debug") && delay >= 6)
              $display("BENCH read for entry %0d at %0d: verdict %0d, stores seen %0d, previous read %0d, lp2 seen %0d, stamp %0d, committed %0d",
                       head.entry, cycle, head.verdict_cycle, head.sendable_cycle, last_request_cycle, head_saw_lp2,
                       e_stamp[head.entry], ssn_committed);
          end
          start_request(tag, head);
        end
      end
      if (!matched)
        fail($sformatf("cache read of block %h with no held load waiting", dc_rx_paddr));
      last_request_cycle = cycle;
      head_saw_lp2 = 1'b0;
      if ($test$plusargs("debug"))
        $display("BENCH read at cycle %0d, grant %b", cycle, lp2_req_grant);
      if (!lp2_req_grant)
        count_urgent++;
    end else if (held_queue.size() > 0 && !is_removed(held_queue[0].uid) && held_queue[0].sendable_cycle >= 0) begin
      int ready_since;
      head = held_queue[0];
      if (lp2_req_valid)
        head_saw_lp2 = 1'b1;
      ready_since = head.sendable_cycle;
      if (head.verdict_cycle > ready_since)
        ready_since = head.verdict_cycle;
      if (last_request_cycle + 1 > ready_since)
        ready_since = last_request_cycle + 1;
      if (cycle - ready_since == 21)
        fail($sformatf("held entry %0d not sent to the cache 21 cycles after it could be (verdict %0d, stores seen %0d, last read %0d)",
                       head.entry, head.verdict_cycle, head.sendable_cycle, last_request_cycle));
      if (cycle - ready_since >= idle_port_cycles && !lp2_req_valid && !lp2_idle_reported) begin
        lp2_idle_reported = 1'b1;
        fail($sformatf("held entry %0d not sent while load pipe 2 is idle (verdict %0d, stores seen %0d, last read %0d)",
                       head.entry, head.verdict_cycle, head.sendable_cycle, last_request_cycle));
      end
    end
  endfunction


  function automatic void slot_freed();
    slots_low--;
    slot_free_at.push_back(cycle);
  endfunction

  function automatic void start_request(int tag, held_t head);
    int latency;
    tag_counted[tag] = !head.freed;
    if (tag_busy[tag])
      fail($sformatf("tag %0d reused while its response for entry %0d is outstanding", tag, tag_entry[tag]));
    tag_busy[tag] = 1'b1;
    tag_answered[tag] = 1'b0;
    tag_entry[tag] = head.entry;
    tag_uid[tag] = head.uid;
    tag_cycle[tag] = cycle;
    tag_block[tag] = dc_rx_paddr;
    latency = request_count < response_fast_count ? response_min : int'(rng.range(response_min, response_max));
    tag_due[tag] = cycle + latency;
    request_count++;
  endfunction

  // OUTPUT CHECKS: ALLOCATION AND READIES


  function automatic void check_allocation_outputs();
    if (alloc_ready) begin
      if (live_count + 4 > LQ_DEPTH)
        fail($sformatf("alloc_ready with %0d entries in use", live_count));
      if (int'(alloc_index) != tail_index)
        fail($sformatf("alloc_index %0d, the tail is %0d", alloc_index, tail_index));
      if (cycle == squash_taken_cycle + 1)
        fail("alloc_ready in the cycle after a squash");
    end
  endfunction

  function automatic void check_store_ready();
    if (stc_ready_due && !stc_ready)
      fail("stc_ready low with no store stamp queued or arriving in the cycle before");
  endfunction

  function automatic void check_reset_outputs();
    if (alloc_ready || stc_ready || rob_commit_ready || wb_ready[0] || wb_ready[1] || wb_ready[2])
      fail($sformatf("ready in reset or before the first clear ends: alloc %b stc %b commit %b wb %b%b%b",
                     alloc_ready, stc_ready, rob_commit_ready, wb_ready[0], wb_ready[1], wb_ready[2]));
  endfunction

  function automatic void check_in_reset_outputs();
    check_reset_outputs();
    if (!lp2_req_grant || dc_rx_valid)
      fail($sformatf("in core reset: lp2_req_grant %b dc_rx_valid %b", lp2_req_grant, dc_rx_valid));
    if (rob_verdict_valid != 0 || rob_reexec_valid || rob_flush_valid)
      fail("verdict, result or flush during core reset");
  endfunction

  // TRANSFERS OF THIS CYCLE

  function automatic void take_commit_requests();
    int lanes;
    if (rob_commit_valid == 0 || !rob_commit_ready)
      return;
    lanes = $countones(rob_commit_valid);
    if (measuring && lanes > peak_commit)
      peak_commit = lanes;
    for (int k = 0; k < lanes; k++) begin
      int entry;
      entry = check_index;
      e_req_cycle[entry] = cycle;
      e_req_full[entry] = rob_commit_valid == 3'b111;
      e_must_hold[entry] = e_flagged[entry] && must_hold(entry);
      e_must_retire[entry] = must_retire(entry, lanes);
      e_snapshot[entry] = memory_read(e_paddr[entry][43:3]);
      if (e_flagged[entry]) begin
        flagged_requested[entry % 2][0] = 1'b1;
        ssbf_requested[ssbf_slot(e_paddr[entry])[0]][0] = 1'b1;
      end
      verdict_queue.push_back('{entry, e_uid[entry]});
      trace_line($sformatf("request %h", entry));
      check_index = (check_index + 1) % LQ_DEPTH;
    end
    last_request_taken = cycle;
    last_request_lanes = lanes;
  endfunction

  function automatic void watch_writebacks();
    bit one_bank;
    if (squash_watch_mode == 0 || rob_squash_valid || squash_script_cycle > cycle)
      return;
    one_bank = wb_valid[0] && wb_valid[1] && wb_valid[2] && wb_index[0][0] == wb_index[1][0]
               && wb_index[1][0] == wb_index[2][0];
    for (int p = 0; p < 3; p++) begin
      int entry;
      entry = pipe_entry[p];
      if (entry < 0 || !wb_valid[p] || squash_watch_mode == 0)
        continue;
      if ((squash_watch_mode == 1 && one_bank && wb_ready[p] && p == squash_watch_pipe)
          || (squash_watch_mode == 2 && !wb_ready[p])) begin
        if (squash_watch_skip > 0) begin
          squash_watch_skip--;
        end else begin
          squash_script_entry = entry;
          squash_script_cycle = cycle + 1 + (squash_watch_mode == 1 ? squash_watch_delay : 0);
          squash_watch_entry = entry;
          squash_watch_mode = 0;
        end
      end
    end
  endfunction

  function automatic void take_writebacks(int squash_uid);
    int taken = 0;
    for (int p = 0; p < 3; p++) begin
      int entry;
      if (!wb_valid[p] || !wb_ready[p])
        continue;
      entry = pipe_entry[p];
      pipe_entry[p] = -1;
      if (entry < 0)
        continue;
      // The core sends no write-back of a removed load after the squash cycle
      if (is_removed(pipe_uid[p]) && cycle > removed_at[pipe_uid[p]])
        fail($sformatf("write-back of entry %0d taken on pipe %0d after the squash that removed it (cycle %0d)",
                       wb_index[p], p, removed_at[pipe_uid[p]]));
      else if (!e_live[wb_index[p]] || e_uid[wb_index[p]] != pipe_uid[p])
        fail($sformatf("write-back of entry %0d taken on pipe %0d for a load that does not own it", wb_index[p], p));
      taken++;
      if (squash_uid >= 0 && e_uid[entry] >= squash_uid)
        continue;
      e_wb_state[entry] = 2;
      e_wb_cycle[entry] = cycle;
      last_writeback_entry = entry;
      e_wb_data[entry] = wb_data[p];
      e_inv_cycle[entry] = -1;
      trace_line($sformatf("writeback %h %h %h %h %h", entry, e_paddr[entry], e_mask[entry], wb_data[p], e_flagged[entry]));
      count_writeback++;
    end
    if (taken > peak_writeback && measuring)
      peak_writeback = taken;
    if (measuring && wb_valid[0] && wb_valid[1] && wb_valid[2]) begin
      stat_wb_full_cycles++;
      stat_wb_full_taken += taken;
    end
  endfunction

  function automatic void take_squash(int entry);
    int uid, removed;
    uid = e_uid[entry];
    trace_line($sformatf("squash %h", entry));
    if (!e_live[entry] || (e_final[entry] == 1 && !squash_script_any))
      fail($sformatf("bench squashed entry %0d, which is not live", entry));
    removed = 0;
    for (int position_index = position(entry); position_index < live_count; position_index++) begin
      int victim;
      victim = (head_index + position_index) % LQ_DEPTH;
      e_live[victim] = 1'b0;
      removed_at[e_uid[victim]] = cycle;
      removed++;
    end
    if (position(check_index) > position(entry) || check_index == tail_index)
      check_index = entry;
    live_count -= removed;
    tail_index = entry;
    dispatch_queue.delete();
    for (int i = store_queue.size() - 1; i >= 0; i--)
      if (store_queue[i].older_uid >= uid)
        store_queue.delete(i);
    // Squashed stores give their SSNs back, so the next store follows the
    // youngest store older than the squashed load
    ssn_dispatch = e_stamp[entry];
    for (int p = 0; p < 3; p++)
      if (pipe_entry[p] >= 0 && !e_live[pipe_entry[p]])
        pipe_entry[p] = -1;
    foreach (held_queue[i])
      if (is_removed(held_queue[i].uid) && !held_queue[i].freed) begin
        held_queue[i].freed = 1'b1;
        slot_freed();
      end
    flush_pending_since = -1;
    squash_taken_cycle = cycle;
    squash_cycle_last = cycle;
  endfunction

  function automatic void take_allocation();
    if (alloc_valid == 0 || !alloc_ready || rob_squash_valid)
      return;
    foreach (alloc_driven[k]) begin
      int entry;
      load_op_t op;
      op = alloc_driven[k];
      entry = (tail_index + k) % LQ_DEPTH;
      if (e_live[entry])
        fail($sformatf("allocation overwrote live entry %0d", entry));
      e_live[entry] = 1'b1;
      e_uid[entry] = op.uid;
      e_stamp[entry] = op.stamp;
      e_paddr[entry] = op.paddr;
      e_mask[entry] = op.mask;
      e_flagged[entry] = op.flagged;
      e_rule[entry] = op.rule;
      e_not_before[entry] = op.not_before;
      e_alloc_cycle[entry] = cycle;
      e_wb_state[entry] = 0;
      e_req_cycle[entry] = -1;
      e_outcome[entry] = 0;
      e_final[entry] = 0;
      e_inv_cycle[entry] = -1;
      if (op.stamp > ssn_now)
        ssn_now = op.stamp;
      if (op.stamp > alloc_stamp_taken)
        alloc_stamp_taken = op.stamp;
      trace_line($sformatf("alloc %h %h", entry, op.stamp[15:0]));
      count_alloc++;
      void'(dispatch_queue.pop_front());
    end
    tail_index = (tail_index + alloc_driven.size()) % LQ_DEPTH;
    live_count += alloc_driven.size();
  endfunction

  // FILTER CLEAR MODEL

  // One possible state of the clear walk, stepped once per core cycle
  class clear_walk;
    bit          ssbf_active [2];
    int          ssbf_word [2];
    int          ssbf_idle [2];             // cycles since the bank's last clear word
    int          queued [2];                // store stamps waiting for the bank's write port
    bit          invf_active;
    int          invf_word;
    bit          init_done;
    int          start_cycle;               // start taken from the open CLEAR write
    logic [63:0] busy_seen;                 // bit k: busy k cycles before the last cycle stepped
    logic [63:0] idle_seen;

    function new();
      reset();
      busy_seen = '1;
      idle_seen = '0;
    endfunction

    function void reset();
      for (int bank = 0; bank < 2; bank++) begin
        ssbf_active[bank] = 1'b1;
        ssbf_word[bank] = 0;
        ssbf_idle[bank] = 0;
        queued[bank] = 0;
      end
      invf_active = 1'b1;
      invf_word = 0;
      init_done = 1'b0;
      start_cycle = -1;
    endfunction

    function bit busy();
      return ssbf_active[0] || ssbf_active[1] || invf_active;
    endfunction

    function void record(bit busy_now);
      busy_seen = {busy_seen[62:0], busy_now};
      idle_seen = {idle_seen[62:0], !busy_now};
    endfunction

    function clear_walk copy();
      clear_walk other;
      other = new();
      other.ssbf_active = ssbf_active;
      other.ssbf_word = ssbf_word;
      other.ssbf_idle = ssbf_idle;
      other.queued = queued;
      other.invf_active = invf_active;
      other.invf_word = invf_word;
      other.init_done = init_done;
      other.start_cycle = start_cycle;
      other.busy_seen = busy_seen;
      other.idle_seen = idle_seen;
      return other;
    endfunction

    function bit same(clear_walk other);
      if (invf_active != other.invf_active || invf_word != other.invf_word || init_done != other.init_done
          || start_cycle != other.start_cycle)
        return 1'b0;
      for (int bank = 0; bank < 2; bank++)
        if (ssbf_active[bank] != other.ssbf_active[bank] || ssbf_word[bank] != other.ssbf_word[bank]
            || ssbf_idle[bank] != other.ssbf_idle[bank] || queued[bank] != other.queued[bank])
          return 1'b0;
      return 1'b1;
    endfunction

    // Stamps arriving in each bank queue come from store lanes taken in the
    // cycle before, and an invalidation taken then owns the filter's port now
    function void step(bit start, int arriving_bank0, int arriving_bank1, bit invalidation);
      bit busy_now;
      busy_now = busy();
      record(busy_now);
      for (int bank = 0; bank < 2; bank++) begin
        bit grant;
        grant = ssbf_active[bank] && (queued[bank] == 0 || ssbf_idle[bank] == 7);
        if (queued[bank] != 0 && !grant)
          queued[bank]--;
        queued[bank] += bank == 0 ? arriving_bank0 : arriving_bank1;
        if (start) begin
          ssbf_active[bank] = 1'b1;
          ssbf_word[bank] = 0;
          ssbf_idle[bank] = 0;
        end else if (grant) begin
          ssbf_active[bank] = ssbf_word[bank] != 127;
          ssbf_word[bank] = (ssbf_word[bank] + 1) % 128;
          ssbf_idle[bank] = 0;
        end else if (ssbf_active[bank] && ssbf_idle[bank] != 7) begin
          ssbf_idle[bank]++;
        end
      end
      if (start) begin
        invf_active = 1'b1;
        invf_word = 0;
      end else if (invf_active && (!invalidation || !init_done)) begin
        invf_active = invf_word != 63;
        invf_word = (invf_word + 1) % 64;
      end
      if (!busy_now)
        init_done = 1'b1;
    endfunction
  endclass

  // A CTRL.CLEAR write leaves its start cycle open by a cycle or two, so one
  // walk is kept for each start cycle that the write allows
  clear_walk clear_walks [$];
  longint    ssn_register = 0;             // ssn_now as the block holds it in this cycle
  longint    ssn_register_before = 0;
  longint    alloc_stamp_pending = -1;     // youngest stamp allocated in the cycle before
  longint    alloc_stamp_taken = -1;
  longint    store_ssn_taken = -1;
  int        store_lanes_taken [2] = '{0, 0};
  int        store_lanes_captured [2] = '{0, 0};
  bit        inv_captured = 1'b0;
  int        clear_write_first = -1;       // first cycle in which the open CLEAR write may start a clear
  bit        stc_ready_due = 1'b0;         // no stamp queued and none arriving, so stc_ready must rise

  function automatic void reset_clear_model();
    if (clear_walks.size() != 1) begin
      clear_walk walk;
      walk = new();
      clear_walks.delete();
      clear_walks.push_back(walk);
    end
    clear_walks[0].reset();
    clear_walks[0].record(1'b1);
    ssn_register = 0;
    ssn_register_before = 0;
    alloc_stamp_pending = -1;
    alloc_stamp_taken = -1;
    store_ssn_taken = -1;
    store_lanes_taken = '{0, 0};
    store_lanes_captured = '{0, 0};
    inv_captured = 1'b0;
    clear_write_first = -1;
    stc_ready_due = 1'b0;
  endfunction

  // ssn_now takes a store commit at the end of its cycle and an allocation at
  // the end of the next, and a clear starts in the cycle after it crosses a
  // multiple of 2^13
  function automatic void step_clear_model();
    bit crossing;
    int walks;
    longint next;
    crossing = (ssn_register >> 13) != (ssn_register_before >> 13);
    if (crossing) begin
      clear_since_reset = 1'b1;
      if (clear_write_first >= 0)
        count_clear_extra++;
      else
        count_clear++;
    end

    stc_ready_due = clear_walks[0].init_done && clear_walks[0].queued[0] == 0 && clear_walks[0].queued[1] == 0
                    && store_lanes_captured[0] == 0 && store_lanes_captured[1] == 0;

    walks = clear_walks.size();
    for (int i = 0; i < walks; i++) begin
      if (clear_write_first >= 0 && cycle >= clear_write_first && clear_walks[i].start_cycle < 0) begin
        clear_walk started;
        started = clear_walks[i].copy();
        started.start_cycle = cycle;
        started.step(1'b1, store_lanes_captured[0], store_lanes_captured[1], inv_captured);
        clear_walks.push_back(started);
      end
      clear_walks[i].step(crossing, store_lanes_captured[0], store_lanes_captured[1], inv_captured);
    end
    merge_clear_walks();

    next = ssn_register;
    if (alloc_stamp_pending > next)
      next = alloc_stamp_pending;
    if (store_ssn_taken > next)
      next = store_ssn_taken;
    ssn_register_before = ssn_register;
    ssn_register = next;
    alloc_stamp_pending = alloc_stamp_taken;
    alloc_stamp_taken = -1;
    store_ssn_taken = -1;
    store_lanes_captured = store_lanes_taken;
    store_lanes_taken = '{0, 0};
    inv_captured = inv_valid;
  endfunction

  function automatic void merge_clear_walks();
    for (int i = clear_walks.size() - 1; i > 0; i--)
      for (int j = 0; j < i; j++)
        if (clear_walks[j].same(clear_walks[i])) begin
          clear_walks[j].busy_seen |= clear_walks[i].busy_seen;
          clear_walks[j].idle_seen |= clear_walks[i].idle_seen;
          clear_walks.delete(i);
          break;
        end
  endfunction

  // The write has ended: keep the walks that started within its bounds
  function automatic void close_clear_write(int last, bit error);
    if (clear_write_first < 0)
      return;
    for (int i = clear_walks.size() - 1; i >= 0; i--)
      if (error ? clear_walks[i].start_cycle >= 0
                : clear_walks[i].start_cycle < 0 || clear_walks[i].start_cycle > last)
        clear_walks.delete(i);
    if (clear_walks.size() == 0) begin
      fail($sformatf("CTRL.CLEAR write can start no clear in cycles %0d to %0d", clear_write_first, last));
      reset_clear_model();
    end
    foreach (clear_walks[i])
      clear_walks[i].start_cycle = -1;
    merge_clear_walks();
    trace_line($sformatf("cleared %h %h", last, error));
    clear_write_first = -1;
  endfunction

  // STATUS reflects one cycle of the read's window
  function automatic void check_clear_busy(int first, int last, bit value);
    bit may_busy, may_idle;
    if (last < first || cycle - 1 - first > 63 || last > cycle - 1) begin
      fail($sformatf("STATUS read window %0d to %0d at cycle %0d", first, last, cycle));
      return;
    end
    may_busy = 1'b0;
    may_idle = 1'b0;
    foreach (clear_walks[i])
      for (int c = first; c <= last; c++) begin
        may_busy |= clear_walks[i].busy_seen[cycle - 1 - c];
        may_idle |= clear_walks[i].idle_seen[cycle - 1 - c];
      end
    trace_line($sformatf("status %h %h %h", first, last, value));
    if (value ? !may_busy : !may_idle)
      fail($sformatf("STATUS clear busy reads %0d for cycles %0d to %0d, the clear walk gives %s",
                     value, first, last, may_busy ? "busy" : "idle"));
  endfunction

  // Last busy cycle of the clear if no store commit or invalidation is taken
  // from now on, or -1 while the start of a CLEAR write is open
  function automatic int clear_end_forecast();
    clear_walk walk;
    int at;
    if (clear_walks.size() != 1 || clear_write_first >= 0)
      return -1;
    walk = clear_walks[0].copy();
    at = cycle;
    while (walk.busy() && at < cycle + 2000) begin
      if (at == cycle)
        walk.step(1'b0, store_lanes_captured[0], store_lanes_captured[1], inv_captured);
      else
        walk.step(1'b0, 0, 0, 1'b0);
      at++;
    end
    return at - 1;
  endfunction


  // The store's stamp is formed after ssn_now has taken its own SSN
  function automatic void apply_store(store_op_t op);
    longint stamp_low;
    stamp_low = (op.ssn > ssn_now_history[3] ? op.ssn : ssn_now_history[3]) + 1;
    memory_write(op.paddr[43:3], op.data, op.mask);
    trace_line($sformatf("store %h %h", op.paddr[43:3], op.ssn[15:0]));
    if (ssbf_event[ssbf_slot(op.paddr)] < stamp_low)
      ssbf_event[ssbf_slot(op.paddr)] = stamp_low;
    ssbf_event_cycle[ssbf_slot(op.paddr)] = cycle;
    ssn_committed = op.ssn;
    // Stores up to a requested load's stamp belong to its reference value
    for (int position_index = 0; position_index < live_count; position_index++) begin
      int entry;
      entry = (head_index + position_index) % LQ_DEPTH;
      if (e_req_cycle[entry] >= 0 && e_final[entry] == 0 && e_stamp[entry] >= op.ssn
          && e_paddr[entry][43:3] == op.paddr[43:3])
        e_snapshot[entry] = (e_snapshot[entry] & ~byte_mask(op.mask)) | (op.data & byte_mask(op.mask));
    end
  endfunction

  function automatic void take_stores();
    if (store_driven_count == 0 || !stc_ready)
      return;
    for (int k = 0; k < store_driven_count; k++) begin
      apply_store(store_driven[k]);
      if (store_driven[k].ssn > ssn_now)
        ssn_now = store_driven[k].ssn;
      if (store_driven[k].ssn > store_ssn_taken)
        store_ssn_taken = store_driven[k].ssn;
      store_lanes_taken[ssbf_slot(store_driven[k].paddr)[0]]++;
      void'(store_queue.pop_front());
    end
  endfunction

  function automatic void take_invalidation();
    longint stamp_low;
    if (!inv_valid)
      return;
    if (!reset_clear_done) begin
      // Ignored during the clear that follows a core reset; no load is in the queue
      if (inv_modify)
        memory_write(inv_modify_doubleword, inv_modify_data, inv_modify_mask);
      return;
    end
    stamp_low = ssn_now_history[3] + 1;
    trace_line($sformatf("inv %h", inv_paddr));
    if (invf_event[invf_slot({inv_paddr, 6'd0})] < stamp_low)
      invf_event[invf_slot({inv_paddr, 6'd0})] = stamp_low;
    invf_event_cycle[invf_slot({inv_paddr, 6'd0})] = cycle;
    if (inv_modify)
      memory_write(inv_modify_doubleword, inv_modify_data, inv_modify_mask);
  endfunction

  function automatic void take_response();
    int tag;
    logic [63:0] doubleword;
    int entry;
    if (!dc_resp_valid)
      return;
    tag = int'(dc_resp_tag);
    if (!tag_busy[tag] || !tag_answered[tag])
      fail($sformatf("bench answered tag %0d, which has no request", tag));
    tag_busy[tag] = 1'b0;
    responded[tag_entry[tag] % 2] = 1'b1;
    if (tag_counted[tag])
      slot_freed();
    if (is_removed(tag_uid[tag]))
      return;
    entry = tag_entry[tag];
    doubleword = e_paddr[entry][3] ? dc_resp_data[127:64] : dc_resp_data[63:0];
    result_queue.push_back('{entry, tag_uid[tag], cycle, masked_equal(doubleword, e_wb_data[entry], e_mask[entry]),
                             doubleword});
  endfunction

  // A value bank is read in the cycle after a cache response, an address bank
  // from one to three cycles after a flagged load's request or for a held load
  // not yet sent, and a filter bank two or three cycles after the request
  function automatic void allow_macro_reads();
    bit waiting [2];
    waiting = '{1'b0, 1'b0};
    foreach (held_queue[i])
      waiting[held_queue[i].entry % 2] = 1'b1;
    for (int half = 0; half < 2; half++) begin
      macro_read_allowed[half] = responded[half];
      macro_read_allowed[2 + half] = flagged_requested[half] != 0 || waiting[half];
      macro_read_allowed[4 + half] = ssbf_requested[half][2:1] != 0;
      macro_read_allowed[6 + half] = flagged_requested[half][2:1] != 0;
      flagged_requested[half] = {flagged_requested[half][1:0], 1'b0};
      ssbf_requested[half] = {ssbf_requested[half][1:0], 1'b0};
      responded[half] = 1'b0;
    end
  endfunction

  // ROB: RETIREMENT AND SQUASH

  function automatic void retire_in_order();
    while (live_count > 0 && e_final[head_index] == 1) begin
      e_live[head_index] = 1'b0;
      retired_uid = e_uid[head_index];
      count_retire++;
      head_index = (head_index + 1) % LQ_DEPTH;
      live_count--;
      last_progress_cycle = cycle;
    end
    while (slot_free_at.size() > 0 && cycle >= slot_free_at[0] + 4) begin
      void'(slot_free_at.pop_front());
      slots_high--;
    end
  endfunction

  function automatic int oldest_flushed();
    for (int position_index = 0; position_index < live_count; position_index++) begin
      int entry;
      entry = (head_index + position_index) % LQ_DEPTH;
      if (e_final[entry] == 2)
        return entry;
    end
    return -1;
  endfunction

  // NEXT CYCLE'S STIMULUS

  function automatic bit commit_eligible(int entry, longint scheduled_ssn);
    if (!e_live[entry] || e_wb_state[entry] != 2 || e_req_cycle[entry] >= 0)
      return 1'b0;
    if (e_wb_cycle[entry] + commit_delay > cycle + 1 || e_not_before[entry] > cycle + 1)
      return 1'b0;
    if (inv_follow && e_flagged[entry] && (e_inv_cycle[entry] < 0 || e_inv_cycle[entry] >= cycle + 1))
      return 1'b0;
    case (e_rule[entry])
      0: return ssn_committed >= e_stamp[entry];
      1: return scheduled_ssn >= e_stamp[entry];
      default: return 1'b1;
    endcase
  endfunction

  // Loads up to this one have retired or were squashed
  function automatic bit older_loads_retired(int older_uid);
    if (live_count > 0 && e_uid[head_index] <= older_uid)
      return 1'b0;
    return dispatch_queue.size() == 0 || dispatch_queue[0].uid > older_uid;
  endfunction

  // A held load not yet sent to the cache cannot retire within the next two cycles
  function automatic bit not_yet_sent(int entry);
    foreach (held_queue[i])
      if (held_queue[i].entry == entry && held_queue[i].uid == e_uid[entry])
        return 1'b1;
    return 1'b0;
  endfunction

  // A flagged load with FILTER_BYPASS set is held or flushed, never retired,
  // so it may be squashed while its verdict is still due
  function automatic bit awaiting_verdict(int entry);
    foreach (verdict_queue[i])
      if (verdict_queue[i].entry == entry && verdict_queue[i].uid == e_uid[entry])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic drive_next();
    int squash_entry, squash_uid, flushed, lanes, stop_uid;
    longint scheduled_ssn;
    logic [3:0] alloc_lanes;
    logic [63:0] ssns;

    // Squash
    squash_entry = -1;
    flushed = oldest_flushed();
    if (squash_script_cycle == cycle + 1 && e_live[squash_script_entry]
        && (squash_script_any
            || (e_final[squash_script_entry] == 0
                && (not_yet_sent(squash_script_entry) || e_req_cycle[squash_script_entry] < 0
                    || (bypass && e_flagged[squash_script_entry] && awaiting_verdict(squash_script_entry)))))
        && (flushed < 0 || e_uid[flushed] > e_uid[squash_script_entry])) begin
      squash_entry = squash_script_entry;
    end else if (flushed >= 0) begin
      if (flush_pending_since < 0)
        flush_pending_since = cycle + int'(rng.range(0, 2));
      if (cycle >= flush_pending_since)
        squash_entry = flushed;
    end else if (squash_near_percent > 0 && rng.percent(squash_near_percent) && cycle > squash_cycle_last + 2
                 && last_writeback_entry >= 0) begin
      int near;
      near = (last_writeback_entry + int'(rng.range(1, 6))) % LQ_DEPTH;
      if (e_live[near] && e_final[near] == 0 && position(near) > position(check_index)
          && position(near) < live_count && check_index != tail_index)
        squash_entry = near;
    end else if (squash_percent > 0 && rng.percent(squash_percent) && cycle > squash_cycle_last + 2) begin
      int unrequested;
      unrequested = live_count - position(check_index);
      if (check_index == tail_index)
        unrequested = 0;
      if (unrequested > 1)
        squash_entry = (check_index + 1 + int'(rng.below(unrequested - 1))) % LQ_DEPTH;
    end
    squash_uid = squash_entry >= 0 ? e_uid[squash_entry] : -1;
    squash_driven_entry = squash_entry;
    rob_squash_valid <= squash_entry >= 0;
    rob_squash_index <= squash_entry >= 0 ? 7'(squash_entry) : 7'(rng.below(128));

    // Store commit lanes
    store_driven_count = 0;
    scheduled_ssn = ssn_committed;
    if (stc_enable) begin
      for (int k = 0; k < 2 && k < store_queue.size(); k++) begin
        if (!older_loads_retired(store_queue[k].older_uid) || store_queue[k].not_before > cycle + 1)
          break;
        store_driven[k] = store_queue[k];
        store_driven_count++;
        scheduled_ssn = store_queue[k].ssn;
      end
    end
    stc0_valid <= store_driven_count > 0;
    stc1_valid <= store_driven_count > 1;
    stc0_paddr <= store_driven_count > 0 ? store_driven[0].paddr[43:3] : 41'(rng.next64());
    stc0_ssn <= store_driven_count > 0 ? store_driven[0].ssn[15:0] : 16'(rng.next64());
    stc1_paddr <= store_driven_count > 1 ? store_driven[1].paddr[43:3] : 41'(rng.next64());
    stc1_ssn <= store_driven_count > 1 ? store_driven[1].ssn[15:0] : 16'(rng.next64());

    // Commit requests, never for loads younger than a flushed or squashed one
    stop_uid = squash_uid;
    if (flushed >= 0 && (stop_uid < 0 || e_uid[flushed] < stop_uid))
      stop_uid = e_uid[flushed];
    lanes = 0;
    if (commit_enable && !rng.percent(commit_idle_percent) && cycle + 1 - last_request_taken > commit_spacing) begin
      int limit;
      limit = commit_lanes_max;
      if (commit_alternate)
        limit = last_request_lanes == 3 ? 2 : 3;
      else if (limit < 3 && limit > 0)
        limit = int'(rng.range(1, limit));
      while (lanes < limit && position(check_index) + lanes < live_count) begin
        int entry;
        entry = (check_index + lanes) % LQ_DEPTH;
        if (!commit_eligible(entry, scheduled_ssn))
          break;
        if (stop_uid >= 0 && e_uid[entry] >= stop_uid)
          break;
        lanes++;
      end
    end
    rob_commit_valid <= lanes == 3 ? 3'b111 : (lanes == 2 ? 3'b011 : (lanes == 1 ? 3'b001 : 3'b000));

    // Allocation lanes
    generate_ops();
    alloc_driven.delete();
    if (alloc_enable && !rng.percent(alloc_idle_percent) && (alloc_only_cycle < 0 || cycle + 1 == alloc_only_cycle)) begin
      int limit;
      limit = alloc_lanes_max;
      if (limit > 0 && rng.percent(30) && !alloc_whole_groups)
        limit = int'(rng.range(1, limit));
      for (int k = 0; k < limit && k < dispatch_queue.size(); k++)
        alloc_driven.push_back(dispatch_queue[k]);
    end
    alloc_lanes = '0;
    ssns = rng.next64();
    foreach (alloc_driven[k]) begin
      alloc_lanes[k] = 1'b1;
      ssns[16*k +: 16] = alloc_driven[k].stamp[15:0];
    end
    alloc_valid <= alloc_lanes;
    alloc_ssn <= ssns;

    // Write-back pipes
    for (int p = 0; p < 3; p++) begin
      int entry;
      if (pipe_entry[p] < 0 && !rng.percent(wb_idle_percent)) begin
        pipe_entry[p] = pick_writeback();
        pipe_uid[p] = pipe_entry[p] >= 0 ? e_uid[pipe_entry[p]] : -1;
      end
      entry = pipe_entry[p];
      if (entry >= 0) begin
        logic [63:0] value;
        value = memory_read(e_paddr[entry][43:3]);
        if (rng.percent(garbage_percent))
          value = (value & byte_mask(e_mask[entry])) | (rng.next64() & ~byte_mask(e_mask[entry]));
        e_wb_state[entry] = 1;
        wb_valid[p] <= 1'b1;
        wb_index[p] <= 7'(entry);
        wb_paddr[p] <= e_paddr[entry];
        wb_mask[p] <= e_mask[entry];
        wb_data[p] <= value;
        wb_unresolved[p] <= e_flagged[entry];
      end else begin
        wb_valid[p] <= 1'b0;
        wb_index[p] <= 7'(rng.below(128));
        wb_paddr[p] <= 44'(rng.next64());
        wb_mask[p] <= 8'(rng.next64());
        wb_data[p] <= rng.next64();
        wb_unresolved[p] <= 1'(rng.below(2));
      end
    end

    // Invalidation
    drive_invalidation();

    // Load pipe 2 and the cache response
    lp2_req_valid <= rng.percent(lp2_percent) && cycle + 1 != lp2_quiet_cycle;
    drive_response();
  endtask

  function automatic int pick_writeback();
    int candidates [$];
    int window;
    window = wb_order == 1 ? LQ_DEPTH : (wb_order == 2 ? 1 : 5);
    for (int position_index = 0; position_index < live_count; position_index++) begin
      int entry;
      entry = (head_index + position_index) % LQ_DEPTH;
      if (e_wb_state[entry] != 0 || e_alloc_cycle[entry] + wb_delay > cycle + 1)
        continue;
      if (wb_order == 3 && candidates.size() > 0 && entry % 2 == 1)
        continue;
      candidates.push_back(entry);
      if (candidates.size() >= window)
        break;
    end
    if (candidates.size() == 0)
      return -1;
    if (wb_order == 3) begin
      foreach (candidates[i])
        if (candidates[i] % 2 == 0)
          return candidates[i];
      return candidates[0];
    end
    return candidates[rng.below(candidates.size())];
  endfunction

  task automatic drive_invalidation();
    bit valid;
    logic [37:0] line;
    valid = 1'b0;
    inv_modify = 1'b0;
    line = 38'(rng.next64());
    if (core_high_edges < 4) begin
      valid = 1'b0;
    end else if (inv_script.size() > 0 && inv_script[0].at_cycle <= cycle + 1) begin
      inv_op_t op;
      op = inv_script.pop_front();
      valid = 1'b1;
      line = op.line;
      if (op.modify) begin
        inv_modify = 1'b1;
        inv_modify_doubleword = op.doubleword;
        inv_modify_data = rng.next64();
        inv_modify_mask = 8'hFF;
      end
    end else if (inv_follow && core_high_edges >= 4) begin
      for (int position_index = 0; position_index < live_count; position_index++) begin
        int entry;
        entry = (head_index + position_index) % LQ_DEPTH;
        if (e_wb_state[entry] == 2 && e_flagged[entry] && e_inv_cycle[entry] < 0) begin
          valid = 1'b1;
          line = e_paddr[entry][43:6];
          // Every written-back load of this line is covered by this one
          for (int other = 0; other < live_count; other++) begin
            int peer;
            peer = (head_index + other) % LQ_DEPTH;
            if (e_wb_state[peer] == 2 && e_inv_cycle[peer] < 0 && e_paddr[peer][43:6] == line)
              e_inv_cycle[peer] = cycle + 1;
          end
          if (rng.percent(inv_modify_percent)) begin
            inv_modify = 1'b1;
            inv_modify_doubleword = e_paddr[entry][43:3];
            inv_modify_data = rng.next64();
            inv_modify_mask = 8'hFF;
          end
          break;
        end
      end
    end else if (inv_percent > 0 && rng.percent(inv_percent) && core_high_edges >= 4) begin
      logic [43:0] paddr;
      paddr = next_address_peek();
      valid = 1'b1;
      line = paddr[43:6];
      if (rng.percent(inv_modify_percent)) begin
        inv_modify = 1'b1;
        inv_modify_doubleword = {line, 3'(rng.below(8))};
        inv_modify_data = rng.next64();
        inv_modify_mask = 8'(rng.range(1, 255));
      end
    end
    inv_valid <= valid;
    inv_paddr <= line;
    pending_inv_valid = valid;
    pending_inv_line = line;
  endtask


  function automatic logic [43:0] next_address_peek();
    logic [43:0] paddr;
    paddr = 44'(rng.next64());
    if (address_mode == 0)
      paddr = pool_base + 44'(rng.below(pool_lines) * 64);
    else if (address_mode == 1)
      paddr = sequential_next - 44'(rng.below(64) * 8);
    else if (address_mode == 3)
      paddr = address_list[rng.below(address_list.size())];
    return {paddr[43:6], 6'd0};
  endfunction

  task automatic drive_response();
    int candidates [$];
    int tag;
    for (int t = 0; t < 16; t++) begin
      bit touched;
      if (!tag_busy[t] || tag_answered[t] || tag_due[t] > cycle + 1)
        continue;
      // The cache answers after the cycle's own writes, so a block written
      // in the same cycle waits one more cycle.
      touched = pending_inv_valid && pending_inv_line == tag_block[t][39:2];
      for (int k = 0; k < store_driven_count; k++)
        if (store_driven[k].paddr[43:4] == tag_block[t])
          touched = 1'b1;
      if (!touched)
        candidates.push_back(t);
    end
    if (candidates.size() == 0) begin
      dc_resp_valid <= 1'b0;
      dc_resp_tag <= 4'(rng.below(16));
      dc_resp_data <= {rng.next64(), rng.next64()};
      return;
    end
    tag = candidates[rng.below(candidates.size())];
    tag_answered[tag] = 1'b1;
    dc_resp_valid <= 1'b1;
    dc_resp_tag <= 4'(tag);
    dc_resp_data <= {memory_read({tag_block[tag], 1'b1}), memory_read({tag_block[tag], 1'b0})};
  endtask

  task automatic drive_idle();
    rob_commit_valid <= '0;
    rob_squash_valid <= 1'b0;
    alloc_valid <= '0;
    stc0_valid <= 1'b0;
    stc1_valid <= 1'b0;
    inv_valid <= 1'b0;
    for (int p = 0; p < 3; p++)
      wb_valid[p] <= 1'b0;
    lp2_req_valid <= 1'b0;
    dc_resp_valid <= 1'b0;
    store_driven_count = 0;
    alloc_driven.delete();
    pending_inv_valid = 1'b0;
    inv_modify = 1'b0;
  endtask

  function automatic void report_state();
    int entry;
    entry = head_index;
    $display("  head %0d check %0d tail %0d live %0d stores %0d retired uid %0d committed %0d",
             head_index, check_index, tail_index, live_count, store_queue.size(), retired_uid, ssn_committed);
    $display("  head entry uid %0d stamp %0d wb %0d request %0d outcome %0d final %0d flagged %0d",
             e_uid[entry], e_stamp[entry], e_wb_state[entry], e_req_cycle[entry], e_outcome[entry],
             e_final[entry], e_flagged[entry]);
    $display("  ready: alloc %b commit %b stc %b wb %b%b%b grant %b; held %0d results %0d verdicts %0d",
             alloc_ready, rob_commit_ready, stc_ready, wb_ready[0], wb_ready[1], wb_ready[2], lp2_req_grant,
             held_queue.size(), result_queue.size(), verdict_queue.size());
    if (store_queue.size() > 0)
      $display("  oldest store ssn %0d after load uid %0d", store_queue[0].ssn, store_queue[0].older_uid);
  endfunction

  // CORE CYCLE


  always @(posedge clk) begin
    if (!rst_n) begin
      if (core_low_edges == 0)
        trace_line("reset");
      core_low_edges++;
      reset_clear_done = 1'b0;
      core_high_edges = 0;
      // Judged from the third edge, once the synchronized reset has reached the flops
      if (core_low_edges >= 3)
        check_in_reset_outputs();
      model_reset();
      drive_idle();
      // Present a transfer on every port in reset; none may be taken
      alloc_valid <= 4'b0001;
      stc0_valid <= 1'b1;
      wb_valid[0] <= 1'b1;
    end else begin
      int squash_uid;
      if (core_high_edges == 0)
        release_cycle = cycle;
      core_high_edges++;
      core_low_edges = 0;
      if (bypass != traced_bypass) begin
        traced_bypass = bypass;
        trace_line($sformatf("bypass %h", bypass));
      end
      for (int i = 3; i > 0; i--)
        ssn_now_history[i] = ssn_now_history[i - 1];
      ssn_now_history[0] = ssn_now;

      if (core_high_edges <= 128)
        check_reset_outputs();
      if (alloc_ready || stc_ready || rob_commit_ready || wb_ready[0] || wb_ready[1] || wb_ready[2])
        reset_clear_done = 1'b1;
      if (core_high_edges == 1) begin
        // Drop what was presented in reset; it was never taken
        store_driven_count = 0;
        alloc_driven.delete();
        pipe_entry = '{-1, -1, -1};
      end
      if (core_high_edges == 3)
        trace_line("release");

      // Outputs of this cycle
      check_verdicts();
      check_results();
      check_cache_request();
      check_commit_ready();
      check_allocation_outputs();
      check_store_ready();

      // Transfers of this cycle
      squash_uid = rob_squash_valid && squash_driven_entry >= 0 ? e_uid[squash_driven_entry] : -1;
      take_commit_requests();
      watch_writebacks();
      take_writebacks(squash_uid);
      if (squash_uid >= 0)
        take_squash(squash_driven_entry);
      take_allocation();
      take_stores();
      take_invalidation();
      take_response();
      retire_in_order();

      // The synchronized reset reaches the flops two edges after rst_n rises
      if (core_high_edges <= 2)
        reset_clear_model();
      else
        step_clear_model();
      allow_macro_reads();

      if (measuring && rob_commit_valid == 3'b111)
        stat_commit_full_cycles++;
      if (measuring && rob_commit_valid != 0 && !rob_commit_ready)
        stat_commit_blocked++;
      if (measuring && dc_rx_valid)
        stat_reads++;
      if (live_count == 0)
        last_progress_cycle = cycle;
      if (live_count > 0 && cycle - last_progress_cycle > 3000) begin
        fail($sformatf("no verdict, result or retirement for 3000 cycles with %0d loads in flight", live_count));
        report_state();
        last_progress_cycle = cycle;
      end

      drive_next();
    end
  end

  // ALLOCATED ENTRIES BY CYCLE

  // Entries that the queue holds in each cycle, as the model has them once it
  // has taken the transfers of the cycle before, for STATUS reads around a
  // squash
  bit status_watch = 1'b0;
  int status_count_at [int];
  int status_squash_cycle = -1;
  bit status_group_seen = 1'b0;       // four lanes on alloc_valid with alloc_ready high in the squash cycle

  always @(posedge clk) begin
    #0.005;
    if (status_watch) begin
      status_count_at[cycle] = live_count;
      if (cycle == status_squash_cycle)
        status_group_seen = alloc_valid == 4'b1111 && alloc_ready && rob_squash_valid;
    end
  end

  // AHB-LITE MASTER

  // The master is a clocked process, so that it samples the slave's outputs
  // in the same region as the design's own flops. A task posts one transfer
  // and waits for it.
  int          ahb_state = 0;               // 0 idle, 1 address phase, 2 data phase
  bit          ahb_immediate = 1'b0;
  int          fabric_low_edges = 0;
  bit          hreadyout_reported = 1'b0;
  bit          ahb_command_pending = 1'b0;
  bit          ahb_command_done = 1'b0;
  bit          ahb_command_write;
  logic [7:0]  ahb_command_address;
  logic [31:0] ahb_command_data;
  logic [2:0]  ahb_command_size;
  logic [1:0]  ahb_command_trans;
  logic [31:0] ahb_result_data;
  bit          ahb_result_error;
  int          ahb_waits;
  logic [31:0] hrdata_held = '0;             // data of the last read that ended with OKAY

  // The core side takes a register access in one core cycle, which begins at
  // or after the fourth clk edge past the hclk edge that follows the address
  // phase, and ends before the hclk edge four before the end of the transfer
  int          ahb_edge = 0;
  int          ahb_edge_cycle [16];          // core cycle at each of the last hclk edges
  int          ahb_address_edge = 0;
  real         last_hclk_edge = 0.0;

  // Core cycle that a read posted now will return, with the block's own
  // crossing, which takes exactly the first bound above
  function automatic int read_sample_forecast();
    real issue_edge;
    issue_edge = last_hclk_edge + 3.0 * hclk_period;
    return cycle + int'($floor((issue_edge - last_clk_edge) / clk_period)) + 4;
  endfunction

  function automatic int access_first_cycle();
    return ahb_edge_cycle[(ahb_address_edge + 1) % 16] + 4;
  endfunction

  function automatic int access_last_cycle();
    return ahb_edge_cycle[(ahb_edge - 4) % 16] - 1;
  endfunction

  always @(posedge hclk) begin
    last_hclk_edge = $realtime;
    ahb_edge++;
    ahb_edge_cycle[ahb_edge % 16] = cycle;
    if (!hresetn) begin
      // The slave takes the reset at the first low edge; one report per reset
      if (fabric_low_edges >= 1 && !ahb_hreadyout && !hreadyout_reported) begin
        hreadyout_reported = 1'b1;
        fail("ahb_hreadyout low during fabric reset");
      end
      fabric_low_edges++;
      hrdata_held = '0;
      // A CLEAR write cut by the reset may or may not be carried out
      if (clear_write_first >= 0) begin
        foreach (clear_walks[i])
          clear_walks[i].start_cycle = -1;
        clear_write_first = -1;
        trace_line("cleared 0 2");
      end
      if (ahb_state != 0 || ahb_command_pending) begin
        ahb_result_error = 1'b1;
        ahb_command_pending = 1'b0;
        ahb_command_done = 1'b1;
      end
      ahb_state = 0;
      ahb_hsel <= 1'b0;
      ahb_htrans <= HTRANS_IDLE;
      ahb_hwrite <= 1'b0;
    end else begin
      fabric_low_edges = 0;
      hreadyout_reported = 1'b0;

      // Read data changes only in the last cycle of a read that ends with OKAY
      if (ahb_state == 2 && !ahb_command_write && ahb_hready && !ahb_hresp)
        hrdata_held = ahb_hrdata;
      else if (fabric_up && ahb_hrdata !== hrdata_held)
        fail($sformatf("ahb_hrdata %h outside a read's last data cycle, the last read gave %h",
                       ahb_hrdata, hrdata_held));
      case (ahb_state)
        1: if (ahb_hready) begin
          ahb_address_edge = ahb_edge;
          ahb_hsel <= 1'b0;
          ahb_htrans <= HTRANS_IDLE;
          ahb_hwrite <= 1'b0;
          ahb_hwdata <= ahb_command_data;
          ahb_waits = 0;
          ahb_state = 2;
        end
        2: begin
          if (ahb_edge == ahb_address_edge + 1 && ahb_command_write && ahb_command_address == REG_CTRL
              && ahb_command_data[1] && core_up) begin
            clear_write_first = access_first_cycle() + 1;
            trace_line($sformatf("clear %h", clear_write_first));
          end
          if (ahb_hready) begin
            if (ahb_command_write && ahb_command_address == REG_CTRL)
              close_clear_write(access_last_cycle() + 1, ahb_hresp);
            else if (!ahb_command_write && ahb_command_address == REG_STATUS && !ahb_hresp
                     && ahb_command_trans == HTRANS_NONSEQ && ahb_command_size == 3'b010)
              check_clear_busy(access_first_cycle(), access_last_cycle(), ahb_hrdata[0]);
            ahb_result_data = ahb_hrdata;
            ahb_result_error = ahb_hresp;
            ahb_command_done = 1'b1;
            ahb_state = 0;
          end else begin
            ahb_waits++;
          end
        end
        default: if (ahb_command_pending) begin
          ahb_command_pending = 1'b0;
          ahb_hsel <= 1'b1;
          ahb_haddr <= ahb_command_address;
          ahb_htrans <= ahb_command_trans;
          ahb_hwrite <= ahb_command_write;
          ahb_hsize <= ahb_command_size;
          ahb_state = 1;
        end
      endcase
    end
  end

  task automatic ahb_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, input logic [1:0] trans,
                            output logic [31:0] read_data, output bit error);
    int guard;
    ahb_command_write = write;
    ahb_command_address = address;
    ahb_command_data = write_data;
    ahb_command_size = size;
    ahb_command_trans = trans;
    ahb_command_done = 1'b0;
    ahb_result_error = 1'b0;
    ahb_result_data = '0;
    if (ahb_immediate && hresetn) begin
      // Address phase on the pins before the next edge
      ahb_hsel = 1'b1;
      ahb_haddr = address;
      ahb_htrans = trans;
      ahb_hwrite = write;
      ahb_hsize = size;
      ahb_state = 1;
    end else begin
      ahb_command_pending = 1'b1;
    end
    guard = 0;
    while (!ahb_command_done) begin
      @(posedge hclk);
      #0.01;
      guard++;
      if (guard > 1000) begin
        fail($sformatf("AHB transfer at %h never completed", address));
        ahb_command_pending = 1'b0;
        break;
      end
    end
    read_data = ahb_result_data;
    error = ahb_result_error;
  endtask

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= HTRANS_IDLE;
    ahb_hwrite <= 1'b0;
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data, output bit error);
    ahb_access(1'b0, address, '0, 3'b010, HTRANS_NONSEQ, data, error);
  endtask

  task automatic ahb_write(input logic [7:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    ahb_access(1'b1, address, data, 3'b010, HTRANS_NONSEQ, unused, error);
  endtask

  task automatic expect_read(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read of %h ended with ERROR", what, address));
    else if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, address, data, expected, mask));
  endtask

  task automatic expect_write_ok(input logic [7:0] address, input logic [31:0] data, input string what);
    bit error;
    ahb_write(address, data, error);
    if (error)
      fail($sformatf("%s: write of %h ended with ERROR", what, address));
  endtask

  // REGISTER CHECKS

  function automatic logic [31:0] expected_status();
    return {11'd0, 5'(slots_in_use_exact()), 8'(live_count), 8'd0};
  endfunction

  function automatic int slots_in_use_exact();
    int busy = 0;
    for (int t = 0; t < 16; t++)
      busy += tag_busy[t];
    return busy + held_queue.size();
  endfunction

  // The busy bit of every STATUS read is judged against the clear walk
  task automatic check_registers(input string what);
    expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
    expect_read(REG_CTRL, {31'd0, bypass}, 32'h0000_0003, what);
    expect_read(REG_STATUS, expected_status(), 32'h001F_FF00, what);
    expect_read(REG_SSN, {ssn_committed[15:0], ssn_now[15:0]}, 32'hFFFF_FFFF, what);
    expect_read(REG_CNT_ALLOC, 32'(count_alloc), 32'hFFFF_FFFF, {what, " CNT_ALLOC"});
    expect_read(REG_CNT_RETIRE, 32'(count_retire), 32'hFFFF_FFFF, {what, " CNT_RETIRE"});
    check_bounded(REG_CNT_CHECK, count_check_low, count_check_high, {what, " CNT_CHECK"});
    expect_read(REG_CNT_HELD, 32'(count_held), 32'hFFFF_FFFF, {what, " CNT_HELD"});
    expect_read(REG_CNT_REEXEC, 32'(count_reexec), 32'hFFFF_FFFF, {what, " CNT_REEXEC"});
    expect_read(REG_CNT_MISMATCH, 32'(count_mismatch), 32'hFFFF_FFFF, {what, " CNT_MISMATCH"});
    expect_read(REG_CNT_VFLUSH, 32'(count_vflush), 32'hFFFF_FFFF, {what, " CNT_VFLUSH"});
    check_bounded(REG_CNT_CLEAR, count_clear, count_clear + count_clear_extra, {what, " CNT_CLEAR"});
    check_bounded(REG_CNT_WBWAIT, 0, count_writeback, {what, " CNT_WBWAIT"});
    expect_read(REG_CNT_URGENT, 32'(count_urgent), 32'hFFFF_FFFF, {what, " CNT_URGENT"});
  endtask

  task automatic check_bounded(input logic [7:0] address, input longint low, input longint high, input string what);
    logic [31:0] data;
    bit error;
    ahb_read(address, data, error);
    if (error)
      fail($sformatf("%s: read ended with ERROR", what));
    else if (longint'(data) < low || longint'(data) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, data, low, high));
  endtask

  task automatic zero_counters();
    for (int offset = 'h10; offset <= 'h34; offset += 4)
      expect_write_ok(8'(offset), 32'hFFFF_FFFF, "counter write");
    count_alloc = 0;
    count_retire = 0;
    count_check_low = 0;
    count_check_high = 0;
    count_held = 0;
    count_reexec = 0;
    count_mismatch = 0;
    count_vflush = 0;
    count_clear = 0;
    count_clear_extra = 0;
    count_writeback = 0;
    count_urgent = 0;
    for (int offset = 'h10; offset <= 'h34; offset += 4)
      expect_read(8'(offset), 32'd0, 32'hFFFF_FFFF, "counter after write");
  endtask

  task automatic set_bypass(input bit value);
    expect_write_ok(REG_CTRL, {31'd0, value}, "CTRL write");
    bypass = value;
    expect_read(REG_CTRL, {31'd0, value}, 32'h3, "CTRL readback");
    wait_cycles(4);
  endtask

  // SEQUENCING HELPERS

  // Tests act just after the edge, so that the cycle process never races them
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  task automatic wait_hcycles(input int count);
    repeat (count) @(posedge hclk);
    #0.01;
  endtask

  function automatic bit quiet();
    int busy_tags = 0;
    for (int t = 0; t < 16; t++)
      busy_tags += tag_busy[t];
    return live_count == 0 && dispatch_queue.size() == 0 && store_queue.size() == 0 && busy_tags == 0
           && held_queue.size() == 0 && result_queue.size() == 0 && verdict_queue.size() == 0;
  endfunction

  task automatic drain(input string what);
    int guard;
    generate_program = 1'b0;
    commit_enable = 1'b1;
    stc_enable = 1'b1;
    alloc_enable = 1'b1;
    guard = 0;
    while (!quiet()) begin
      wait_cycles(1);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("%s: queue did not drain (%0d loads, %0d stores left)", what, live_count, store_queue.size()));
        return;
      end
    end
    wait_cycles(16);
  endtask

  task automatic core_reset(input int cycles);
    #(clk_period * 0.31);
    rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(clk_period * 0.43);
    rst_n = 1'b1;
  endtask

  // Released just after a rising edge, as AHB-Lite asks; low for more than
  // the given number of hclk cycles
  task automatic fabric_reset(input int cycles);
    #(hclk_period * 0.27);
    hresetn = 1'b0;
    ahb_idle();
    repeat (cycles + 1) @(posedge hclk);
    #(hclk_period * 0.05);
    hresetn = 1'b1;
  endtask

  task automatic wait_core_ready();
    int guard = 0;
    while (!(alloc_ready && rst_n)) begin
      wait_cycles(1);
      guard++;
      if (guard > 5000) begin
        fail("alloc_ready never rose after reset");
        return;
      end
    end
  endtask

  function automatic void default_knobs();
    generate_program = 1'b0;
    alloc_enable = 1'b1;
    alloc_lanes_max = 4;
    alloc_idle_percent = 0;
    alloc_whole_groups = 1'b0;
    alloc_only_cycle = -1;
    wb_order = 0;
    wb_idle_percent = 0;
    wb_delay = 2;
    flag_percent = 25;
    garbage_percent = 20;
    commit_enable = 1'b1;
    commit_lanes_max = 3;
    commit_idle_percent = 0;
    commit_delay = 2;
    early_percent = 0;
    store_percent = 20;
    stc_enable = 1'b1;
    jump_percent = 0;
    inv_percent = 0;
    inv_modify_percent = 50;
    inv_follow = 1'b0;
    lp2_percent = 0;
    lp2_quiet_cycle = -1;
    response_min = 2;
    response_max = 8;
    response_fast_count = 0;
    squash_percent = 0;
    squash_near_percent = 0;
    commit_spacing = 0;
    commit_alternate = 1'b0;
    address_mode = 0;
    pool_lines = 24;
    size_any = 1;
  endfunction

  `include "saramacca_lq_tests.svh"

  // HASH CROSS-CHECK AGAINST THE REFERENCE MODEL

  logic [63:0] hash_vectors [256];

  task automatic check_hash_vectors();
    $readmemh("tests/cases/hash_vectors.hex", hash_vectors);
    foreach (hash_vectors[i]) begin
      logic [43:0] paddr;
      paddr = hash_vectors[i][61:18];
      if (ssbf_slot(paddr) != hash_vectors[i][17:8] || invf_slot(paddr) != hash_vectors[i][7:0])
        fail($sformatf("bench hash of %h differs from the reference model", paddr));
    end
  endtask

  // TESTS
  // Each test starts from an initial block of its own, so that Verilator
  // compiles each as a routine of its own and not as one large function.
  bit test_started = 1'b0;
  bit test_ended = 1'b0;
  bit test_known = 1'b0;

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_known = 1'b1;
      test_workload();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "random") begin
      test_known = 1'b1;
      test_random();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "filters") begin
      test_known = 1'b1;
      test_filters();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "collisions") begin
      test_known = 1'b1;
      test_clear_collisions();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "stamps") begin
      test_known = 1'b1;
      test_stamps();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_known = 1'b1;
      test_latency();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "full") begin
      test_known = 1'b1;
      test_full();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reexec") begin
      test_known = 1'b1;
      test_reexec();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_known = 1'b1;
      test_resets();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "registers") begin
      test_known = 1'b1;
      test_registers();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "corners") begin
      test_known = 1'b1;
      test_banks();
      test_edges();
      // With +squash the squash tests follow, each from a core reset as in a run of its own
      if ($test$plusargs("squash"))
        squash_tests_after_reset();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "squash_full") begin
      test_known = 1'b1;
      test_squash_full();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "squash_port") begin
      test_known = 1'b1;
      test_squash_port();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "squash_status") begin
      test_known = 1'b1;
      test_squash_status();
      test_ended = 1'b1;
    end
  end

  initial begin
    wait (test_started);
    #0;
    if (!test_known) begin
      fail($sformatf("unknown test %s", test_name));
      test_ended = 1'b1;
    end
  end

  // MAIN

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace_ahb = $test$plusargs("trace_ahb");
    trace = $test$plusargs("trace");
    rng = new(seed);
    rng_test = new(seed + 1000);
    clear_statistics();
    default_knobs();
    check_hash_vectors();
    $display("BENCH test %s seed %0d clk %0.3f ns hclk %0.3f ns", test_name, seed, clk_period, hclk_period);

    // Both resets low for more than four cycles of both clocks
    #(clk_period * 9.3);
    hresetn = 1'b1;
    #(clk_period * 2.1);
    rst_n = 1'b1;
    wait_core_ready();

    test_started = 1'b1;
    wait (test_ended);

    if ($test$plusargs("debug"))
      foreach (read_delay_histogram[i])
        if (read_delay_histogram[i] > 0)
          $display("BENCH cache reads sent %0d cycles after they could be: %0d", i, read_delay_histogram[i]);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
