// Load queue with filter checks and value re-execution at commit.
module saramacca_lq
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  // ROB COMMIT AND FLUSH
  input  logic [2:0] rob_commit_valid,
  output logic rob_commit_ready,
  output logic [2:0] rob_verdict_valid,
  output logic [20:0] rob_verdict_index,
  output logic [2:0] rob_verdict_retire,
  output logic [2:0] rob_verdict_flush,
  output logic rob_reexec_valid,
  output logic [6:0] rob_reexec_index,
  output logic rob_reexec_ok,
  output logic rob_flush_valid,
  output logic [6:0] rob_flush_index,
  input  logic rob_squash_valid,
  input  logic [6:0] rob_squash_index,

  // ALLOCATION
  input  logic [3:0] alloc_valid,
  input  logic [63:0] alloc_ssn,
  output logic alloc_ready,
  output logic [6:0] alloc_index,

  // STORE COMMIT
  input  logic stc0_valid,
  input  logic stc1_valid,
  input  logic [40:0] stc0_paddr,
  input  logic [40:0] stc1_paddr,
  input  logic [15:0] stc0_ssn,
  input  logic [15:0] stc1_ssn,
  output logic stc_ready,

  // INVALIDATION
  input  logic inv_valid,
  input  logic [37:0] inv_paddr,

  // LOAD PIPES
  input  logic wb0_valid,
  output logic wb0_ready,
  input  logic [6:0] wb0_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] wb0_paddr,            // the byte mask stands for paddr[2:0]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] wb0_mask,
  input  logic [63:0] wb0_data,
  input  logic wb0_unresolved,
  input  logic wb1_valid,
  output logic wb1_ready,
  input  logic [6:0] wb1_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] wb1_paddr,            // the byte mask stands for paddr[2:0]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] wb1_mask,
  input  logic [63:0] wb1_data,
  input  logic wb1_unresolved,
  input  logic wb2_valid,
  output logic wb2_ready,
  input  logic [6:0] wb2_index,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] wb2_paddr,            // the byte mask stands for paddr[2:0]
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] wb2_mask,
  input  logic [63:0] wb2_data,
  input  logic wb2_unresolved,

  // CACHE REQUEST
  input  logic lp2_req_valid,
  output logic lp2_req_grant,
  output logic dc_rx_valid,
  output logic [39:0] dc_rx_paddr,
  output logic [3:0] dc_rx_tag,

  // CACHE RETURN
  input  logic dc_resp_valid,
  input  logic [3:0] dc_resp_tag,
  input  logic [127:0] dc_resp_data,

  // CLOCKS AND RESETS
  input  logic clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic rst_n,                       // clears its clk synchronizer, sampled by its hclk one
  /* verilator lint_on SYNCASYNCNET */
  input  logic hclk,
  input  logic hresetn,

  // AHB-LITE
  input  logic ahb_hsel,
  input  logic [7:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // SCAN
  input  logic scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,               // stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // CORE RESET
  logic core_reset_n;

  lq_reset_sync u_core_reset (
    .clk(clk),
    .async_reset_n(rst_n),
    .sync_reset_n(core_reset_n)
  );

  // Chains are stitched in the layout.
  assign scan_out = 16'd0;

  // SHARED STATE
  logic init_done;
  ssn_t ssn_now;
  ssn_t ssn_committed;
  logic squash_valid;
  index_t squash_index;
  index_t release_pointer;
  logic [LQ_DEPTH-1:0] release_onehot;
  logic [1:0] release_count;
  logic [7:0] allocated_count;
  logic [7:0] written_count;
  logic filter_bypass;
  logic clear_request;

  // ALLOCATION
  logic [3:0] alloc_write_valid;
  index_t alloc_write_start;
  logic [63:0] alloc_write_ssn;
  logic [2:0] event_alloc;

  lq_alloc #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_alloc (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .init_done(init_done),
    .alloc_valid(alloc_valid),
    .alloc_ssn(alloc_ssn),
    .alloc_ready(alloc_ready),
    .alloc_index(alloc_index),
    .squash_pin(rob_squash_valid),
    .squash_pin_index(rob_squash_index),
    .release_pointer(release_pointer),
    .release_count(release_count),
    .store_taken({stc1_valid, stc0_valid} & {2{stc_ready}}),
    .store_ssn({stc1_ssn, stc0_ssn}),
    .write_valid(alloc_write_valid),
    .write_start(alloc_write_start),
    .write_ssn(alloc_write_ssn),
    .allocated_count(allocated_count),
    .written_count(written_count),
    .ssn_now(ssn_now),
    .event_alloc(event_alloc)
  );

  // COMMIT POINTERS
  logic [2:0] request_valid;
  logic [3*INDEX_WIDTH-1:0] request_index;
  logic [LQ_DEPTH-1:0] check_onehot;
  logic [2:0] check_flag;
  logic [2:0] check_bank;
  logic [3*SSN_WIDTH-1:0] check_stamp;
  logic [2:0] release_retired;
  logic [2:0] carry_next_count;
  logic [3:0] flagged_in_flight;
  logic [4:0] slots_available;
  logic [4:0] slots_kept;
  logic [1:0] slots_leaving;

  lq_commit #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_commit (
    .clk(clk),
    .reset_n(core_reset_n),
    .init_done(init_done),
    .rob_commit_valid(rob_commit_valid),
    .rob_commit_ready(rob_commit_ready),
    .rob_squash_valid(rob_squash_valid),
    .rob_squash_index(rob_squash_index),
    .squash_valid(squash_valid),
    .squash_index(squash_index),
    .request_valid(request_valid),
    .request_index(request_index),
    .check_onehot(check_onehot),
    .check_flag(check_flag),
    .release_pointer(release_pointer),
    .release_onehot(release_onehot),
    .release_retired(release_retired),
    .written_count(written_count),
    .release_count(release_count),
    .carry_next_count(carry_next_count),
    .flagged_in_flight(flagged_in_flight),
    .slots_kept(slots_kept),
    .slots_leaving(slots_leaving)
  );

  // ENTRY ARRAY
  logic [2:0] state_valid;
  logic [3*INDEX_WIDTH-1:0] state_index;
  logic [2:0] state_flag;
  logic [2:0] state_bank;
  logic [3:0] retire_valid;
  logic [4*INDEX_WIDTH-1:0] retire_index;

  assign retire_valid = {rob_reexec_ok, rob_verdict_valid & rob_verdict_retire};
  assign retire_index = {rob_reexec_index, rob_verdict_index};

  lq_entries #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_entries (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .alloc_valid(alloc_write_valid),
    .alloc_start(alloc_write_start),
    .alloc_ssn(alloc_write_ssn),
    .wb_valid(state_valid),
    .wb_index(state_index),
    .wb_flag(state_flag),
    .wb_bank(state_bank),
    .retire_valid(retire_valid),
    .retire_index(retire_index),
    .check_pointer(check_onehot),
    .check_flag(check_flag),
    .check_bank(check_bank),
    .check_stamp(check_stamp),
    .release_pointer(release_onehot),
    .release_retired(release_retired)
  );

  // WRITE-BACK
  logic [1:0] bank_write_enable;
  logic [11:0] bank_write_address;
  logic [127:0] value_write_data;
  logic [127:0] address_write_data;
  logic [1:0] address_read_valid;
  logic [2*INDEX_WIDTH-1:0] address_read_index;
  logic [1:0] address_macro_read_enable;
  logic [11:0] address_macro_read_address;
  logic [127:0] address_macro_read_data;
  logic [2*ADDR_WORD_WIDTH-1:0] address_read_data;
  logic value_read_valid;
  index_t value_read_index;
  logic [1:0] value_macro_read_enable;
  logic [11:0] value_macro_read_address;
  logic [127:0] value_macro_read_data;
  logic [63:0] value_read_data;
  logic [1:0] event_wb_wait;
  logic wb_ready;

  lq_writeback #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_writeback (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .init_done(init_done),
    .wb_valid({wb2_valid, wb1_valid, wb0_valid}),
    .wb_ready(wb_ready),
    .wb_index({wb2_index, wb1_index, wb0_index}),
    .wb_paddr({wb2_paddr[43:3], wb1_paddr[43:3], wb0_paddr[43:3]}),
    .wb_mask({wb2_mask, wb1_mask, wb0_mask}),
    .wb_data({wb2_data, wb1_data, wb0_data}),
    .wb_unresolved({wb2_unresolved, wb1_unresolved, wb0_unresolved}),
    .squash_valid(squash_valid),
    .squash_index(squash_index),
    .release_pointer(release_pointer),
    .state_valid(state_valid),
    .state_index(state_index),
    .state_flag(state_flag),
    .state_bank(state_bank),
    .bank_write_enable(bank_write_enable),
    .bank_write_address(bank_write_address),
    .value_write_data(value_write_data),
    .address_write_data(address_write_data),
    .address_read_valid(address_read_valid),
    .address_read_index(address_read_index),
    .address_macro_read_enable(address_macro_read_enable),
    .address_macro_read_address(address_macro_read_address),
    .address_macro_read_data(address_macro_read_data),
    .address_read_data(address_read_data),
    .value_read_valid(value_read_valid),
    .value_read_index(value_read_index),
    .value_macro_read_enable(value_macro_read_enable),
    .value_macro_read_address(value_macro_read_address),
    .value_macro_read_data(value_macro_read_data),
    .value_read_data(value_read_data),
    .event_wb_wait(event_wb_wait)
  );

  assign wb0_ready = wb_ready;
  assign wb1_ready = wb_ready;
  assign wb2_ready = wb_ready;

  // VALUE AND ADDRESS BANKS
  lq_sram_64x64 u_value0 (
    .clk(clk),
    .read_enable(value_macro_read_enable[0]),
    .read_address(value_macro_read_address[5:0]),
    .read_data(value_macro_read_data[63:0]),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[5:0]),
    .write_data(value_write_data[63:0]),
    .write_mask({64{1'b1}})
  );

  lq_sram_64x64 u_value1 (
    .clk(clk),
    .read_enable(value_macro_read_enable[1]),
    .read_address(value_macro_read_address[11:6]),
    .read_data(value_macro_read_data[127:64]),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[11:6]),
    .write_data(value_write_data[127:64]),
    .write_mask({64{1'b1}})
  );

  lq_sram_64x64 u_addr0 (
    .clk(clk),
    .read_enable(address_macro_read_enable[0]),
    .read_address(address_macro_read_address[5:0]),
    .read_data(address_macro_read_data[63:0]),
    .write_enable(bank_write_enable[0]),
    .write_address(bank_write_address[5:0]),
    .write_data(address_write_data[63:0]),
    .write_mask({64{1'b1}})
  );

  lq_sram_64x64 u_addr1 (
    .clk(clk),
    .read_enable(address_macro_read_enable[1]),
    .read_address(address_macro_read_address[11:6]),
    .read_data(address_macro_read_data[127:64]),
    .write_enable(bank_write_enable[1]),
    .write_address(bank_write_address[11:6]),
    .write_data(address_write_data[127:64]),
    .write_mask({64{1'b1}})
  );

  // FILTER STAMP AND CLEAR
  ssn_t stamp;
  logic clear_zero;
  logic clear_busy;
  logic [1:0] ssbf_clear_valid;
  logic [13:0] ssbf_clear_word;
  logic [1:0] ssbf_clear_force;
  logic [1:0] ssbf_clear_grant;
  logic invf_clear_valid;
  logic [5:0] invf_clear_word;
  logic invf_clear_grant;
  logic event_clear;

  lq_clear u_clear (
    .clk(clk),
    .reset_n(core_reset_n),
    .ssn_now(ssn_now),
    .clear_request(clear_request),
    .stamp(stamp),
    .clear_zero(clear_zero),
    .init_done(init_done),
    .busy(clear_busy),
    .ssbf_valid(ssbf_clear_valid),
    .ssbf_word(ssbf_clear_word),
    .ssbf_force(ssbf_clear_force),
    .ssbf_grant(ssbf_clear_grant),
    .invf_valid(invf_clear_valid),
    .invf_word(invf_clear_word),
    .invf_grant(invf_clear_grant),
    .event_clear(event_clear)
  );

  // STORE-SEQUENCE FILTER
  logic [1:0] ssbf_write_enable;
  logic [13:0] ssbf_write_address;
  logic [127:0] ssbf_write_data;
  logic [127:0] ssbf_write_mask;
  logic [1:0] ssbf_read_enable;
  logic [13:0] ssbf_read_address;
  logic [127:0] ssbf_read_data;
  logic [9:0] ssbf_pending_valid;
  logic [99:0] ssbf_pending_hash;

  lq_ssbf u_ssbf (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .init_done(init_done),
    .stc_valid({stc1_valid, stc0_valid}),
    .stc_paddr({stc1_paddr, stc0_paddr}),
    .stc_ssn({stc1_ssn, stc0_ssn}),
    .stc_ready(stc_ready),
    .ssn_committed(ssn_committed),
    .stamp(stamp),
    .clear_zero(clear_zero),
    .clear_valid(ssbf_clear_valid),
    .clear_word(ssbf_clear_word),
    .clear_force(ssbf_clear_force),
    .clear_grant(ssbf_clear_grant),
    .write_enable(ssbf_write_enable),
    .write_address(ssbf_write_address),
    .write_data(ssbf_write_data),
    .write_mask(ssbf_write_mask),
    .pending_valid(ssbf_pending_valid),
    .pending_hash(ssbf_pending_hash)
  );

  lq_sram_128x64 u_ssbf0 (
    .clk(clk),
    .read_enable(ssbf_read_enable[0]),
    .read_address(ssbf_read_address[6:0]),
    .read_data(ssbf_read_data[63:0]),
    .write_enable(ssbf_write_enable[0]),
    .write_address(ssbf_write_address[6:0]),
    .write_data(ssbf_write_data[63:0]),
    .write_mask(ssbf_write_mask[63:0])
  );

  lq_sram_128x64 u_ssbf1 (
    .clk(clk),
    .read_enable(ssbf_read_enable[1]),
    .read_address(ssbf_read_address[13:7]),
    .read_data(ssbf_read_data[127:64]),
    .write_enable(ssbf_write_enable[1]),
    .write_address(ssbf_write_address[13:7]),
    .write_data(ssbf_write_data[127:64]),
    .write_mask(ssbf_write_mask[127:64])
  );

  // INVALIDATION FILTER
  logic invf_write_enable;
  logic [5:0] invf_write_address;
  logic [63:0] invf_write_data;
  logic [63:0] invf_write_mask;
  logic [1:0] invf_read_enable;
  logic [11:0] invf_read_address;
  logic [127:0] invf_read_data;
  logic invf_pending_valid;
  logic [7:0] invf_pending_hash;

  lq_invf u_invf (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .inv_valid(inv_valid),
    .inv_paddr(inv_paddr),
    .stamp(stamp),
    .clear_zero(clear_zero),
    .clear_valid(invf_clear_valid),
    .clear_word(invf_clear_word),
    .clear_grant(invf_clear_grant),
    .write_enable(invf_write_enable),
    .write_address(invf_write_address),
    .write_data(invf_write_data),
    .write_mask(invf_write_mask),
    .pending_valid(invf_pending_valid),
    .pending_hash(invf_pending_hash)
  );

  lq_sram_64x64 u_invf0 (
    .clk(clk),
    .read_enable(invf_read_enable[0]),
    .read_address(invf_read_address[5:0]),
    .read_data(invf_read_data[63:0]),
    .write_enable(invf_write_enable),
    .write_address(invf_write_address),
    .write_data(invf_write_data),
    .write_mask(invf_write_mask)
  );

  lq_sram_64x64 u_invf1 (
    .clk(clk),
    .read_enable(invf_read_enable[1]),
    .read_address(invf_read_address[11:6]),
    .read_data(invf_read_data[127:64]),
    .write_enable(invf_write_enable),
    .write_address(invf_write_address),
    .write_data(invf_write_data),
    .write_mask(invf_write_mask)
  );

  // CHECK PIPELINE
  logic fill_valid;
  index_t fill_index;
  logic fill_data_valid;
  logic [ADDR_WORD_WIDTH-1:0] fill_data;
  logic [1:0] hold_count_now;
  logic [2:0] hold_valid;
  logic [3*INDEX_WIDTH-1:0] hold_index;
  logic [3*SSN_WIDTH-1:0] hold_stamp;
  logic [2:0] hold_address_known;
  logic [3*ADDR_WORD_WIDTH-1:0] hold_address;
  logic [1:0] event_check;

  lq_check #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_check (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .filter_bypass(filter_bypass),
    .ssn_committed(ssn_committed),
    .request_valid(request_valid),
    .request_index(request_index),
    .request_flag(check_flag),
    .request_bank(check_bank),
    .request_stamp(check_stamp),
    .squash_valid(squash_valid),
    .squash_index(squash_index),
    .release_pointer(release_pointer),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data_valid(fill_data_valid),
    .fill_data(fill_data),
    .address_read_valid(address_read_valid),
    .address_read_index(address_read_index),
    .address_read_data(address_read_data),
    .ssbf_read_enable(ssbf_read_enable),
    .ssbf_read_address(ssbf_read_address),
    .ssbf_read_data(ssbf_read_data),
    .invf_read_enable(invf_read_enable),
    .invf_read_address(invf_read_address),
    .invf_read_data(invf_read_data),
    .ssbf_pending_valid(ssbf_pending_valid),
    .ssbf_pending_hash(ssbf_pending_hash),
    .invf_pending_valid(invf_pending_valid),
    .invf_pending_hash(invf_pending_hash),
    .ssbf_clear_write(ssbf_clear_grant),
    .ssbf_clear_word(ssbf_clear_word),
    .invf_clear_write(invf_clear_grant),
    .invf_clear_word(invf_clear_word),
    .slots_available(slots_available),
    .hold_count_now(hold_count_now),
    .hold_valid(hold_valid),
    .hold_index(hold_index),
    .hold_stamp(hold_stamp),
    .hold_address_known(hold_address_known),
    .hold_address(hold_address),
    .rob_verdict_valid(rob_verdict_valid),
    .rob_verdict_index(rob_verdict_index),
    .rob_verdict_retire(rob_verdict_retire),
    .rob_verdict_flush(rob_verdict_flush),
    .carry_next_count(carry_next_count),
    .flagged_in_flight(flagged_in_flight),
    .event_check(event_check)
  );

  // RE-EXECUTION
  logic [4:0] slots_busy;
  logic request_valid_reexec;
  logic request_kept;
  logic request_sent;
  logic lookup_valid;
  logic [SLOT_WIDTH-1:0] lookup_tag;
  index_t lookup_index;
  logic lookup_offset;
  logic [7:0] lookup_mask;
  logic lookup_dropped;
  logic event_urgent;

  lq_reexec #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_reexec (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .ssn_committed(ssn_committed),
    .hold_count_now(hold_count_now),
    .hold_valid(hold_valid),
    .hold_index(hold_index),
    .hold_stamp(hold_stamp),
    .hold_address_known(hold_address_known),
    .hold_address(hold_address),
    .slots_available(slots_available),
    .slots_busy(slots_busy),
    .slots_kept(slots_kept),
    .slots_leaving(slots_leaving),
    .fill_valid(fill_valid),
    .fill_index(fill_index),
    .fill_data_valid(fill_data_valid),
    .fill_data(fill_data),
    .squash_pin(rob_squash_valid),
    .squash_pin_index(rob_squash_index),
    .squash_valid(squash_valid),
    .squash_index(squash_index),
    .release_pointer(release_pointer),
    .request_valid(request_valid_reexec),
    .request_kept(request_kept),
    .request_paddr(dc_rx_paddr),
    .request_tag(dc_rx_tag),
    .request_sent(request_sent),
    .response_valid(lookup_valid),
    .response_tag(lookup_tag),
    .response_index(lookup_index),
    .response_offset(lookup_offset),
    .response_mask(lookup_mask),
    .response_dropped(lookup_dropped)
  );

  lq_arbiter u_arbiter (
    .clk(clk),
    .reset_n(core_reset_n),
    .request_valid(request_valid_reexec),
    .request_kept(request_kept),
    .lp2_req_valid(lp2_req_valid),
    .lp2_req_grant(lp2_req_grant),
    .dc_rx_valid(dc_rx_valid),
    .request_sent(request_sent),
    .event_urgent(event_urgent)
  );

  lq_compare #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_compare (
    .clk(clk),
    .reset_n(core_reset_n),
    .test_enable(scan_en),
    .dc_resp_valid(dc_resp_valid),
    .dc_resp_tag(dc_resp_tag),
    .dc_resp_data(dc_resp_data),
    .lookup_valid(lookup_valid),
    .lookup_tag(lookup_tag),
    .lookup_index(lookup_index),
    .lookup_offset(lookup_offset),
    .lookup_mask(lookup_mask),
    .lookup_dropped(lookup_dropped),
    .squash_valid(squash_valid),
    .squash_index(squash_index),
    .release_pointer(release_pointer),
    .value_read_valid(value_read_valid),
    .value_read_index(value_read_index),
    .value_read_data(value_read_data),
    .rob_reexec_valid(rob_reexec_valid),
    .rob_reexec_index(rob_reexec_index),
    .rob_reexec_ok(rob_reexec_ok),
    .rob_flush_valid(rob_flush_valid)
  );

  assign rob_flush_index = rob_reexec_index;

  // REGISTERS AND COUNTERS
  logic [1:0] event_held;
  logic [1:0] event_verdict_flush;

  logic [2:0] verdict_held;
  logic [2:0] verdict_flushed;

  assign verdict_held = rob_verdict_valid & ~rob_verdict_retire & ~rob_verdict_flush;
  assign verdict_flushed = rob_verdict_valid & rob_verdict_flush;
  assign event_held = {1'b0, verdict_held[0]} + {1'b0, verdict_held[1]} + {1'b0, verdict_held[2]};
  assign event_verdict_flush = {1'b0, verdict_flushed[0]} + {1'b0, verdict_flushed[1]} + {1'b0, verdict_flushed[2]};

  // Counts that come from logic rather than a register are delayed by one cycle.
  logic [2:0] event_alloc_q;
  logic [1:0] event_retire_q;
  logic [1:0] event_wb_wait_q;
  logic event_urgent_q;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      event_alloc_q <= 3'd0;
      event_retire_q <= 2'd0;
      event_wb_wait_q <= 2'd0;
      event_urgent_q <= 1'b0;
    end else begin
      event_alloc_q <= event_alloc;
      event_retire_q <= release_count;
      event_wb_wait_q <= event_wb_wait;
      event_urgent_q <= event_urgent;
    end
  end

  lq_regs #(
    .LQ_DEPTH(LQ_DEPTH)
  ) u_regs (
    .clk(clk),
    .core_reset_n(core_reset_n),
    .hclk(hclk),
    .rst_n_pin(rst_n),
    .hresetn_pin(hresetn),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .event_alloc(event_alloc_q),
    .event_retire(event_retire_q),
    .event_check(event_check),
    .event_held(event_held),
    .event_reexec(rob_reexec_valid),
    .event_mismatch(rob_flush_valid),
    .event_verdict_flush(event_verdict_flush),
    .event_clear(event_clear),
    .event_wb_wait(event_wb_wait_q),
    .event_urgent(event_urgent_q),
    .status_clear_busy(clear_busy),
    .status_allocated(allocated_count),
    .status_reexec_busy(slots_busy),
    .ssn_now(ssn_now),
    .ssn_committed(ssn_committed),
    .ctrl_filter_bypass(filter_bypass),
    .clear_request(clear_request)
  );

endmodule
