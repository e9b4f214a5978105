// Store-commit capture, SSBF write queues and the SSBF write ports.
module lq_ssbf
  import lq_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic init_done,

  // STORE COMMIT PORT
  input  logic [1:0] stc_valid,
  input  logic [81:0] stc_paddr,              // paddr[43:3] of each lane
  input  logic [31:0] stc_ssn,
  output logic stc_ready,
  output ssn_t ssn_committed,

  // STAMP AND CLEAR
  input  ssn_t stamp,
  input  logic clear_zero,
  input  logic [1:0] clear_valid,
  input  logic [13:0] clear_word,
  input  logic [1:0] clear_force,
  output logic [1:0] clear_grant,

  // MACRO WRITE PORTS
  output logic [1:0] write_enable,
  output logic [13:0] write_address,
  output logic [127:0] write_data,
  output logic [127:0] write_mask,

  // STAMPS NOT YET WRITTEN
  output logic [9:0] pending_valid,
  output logic [99:0] pending_hash
);

  localparam int DEPTH = SSBF_QUEUE_DEPTH;

  // CAPTURE REGISTERS
  logic ready_q;
  logic [1:0] accept;
  logic [1:0] capture_valid_q;
  logic [40:0] capture_paddr_q [2];
  ssn_t committed_q;

  assign accept = stc_valid & {2{ready_q}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid_q <= 2'b00;
      committed_q <= '0;
    end else begin
      capture_valid_q <= accept;
      if (accept[1]) begin
        committed_q <= stc_ssn[31:16];
      end else if (accept[0]) begin
        committed_q <= stc_ssn[15:0];
      end
    end
  end

  for (genvar lane = 0; lane < 2; lane++) begin : g_capture
    logic capture_clk;

    lq_clock_gate u_gate (
      .clk(clk),
      .enable(accept[lane]),
      .test_enable(test_enable),
      .gated_clk(capture_clk)
    );

    logic [40:0] paddr_q;

    always_ff @(posedge capture_clk) begin
      paddr_q <= stc_paddr[41*lane +: 41];
    end

    assign capture_paddr_q[lane] = paddr_q;
  end

  logic [9:0] capture_hash [2];

  assign capture_hash[0] = ssbf_hash(capture_paddr_q[0]);
  assign capture_hash[1] = ssbf_hash(capture_paddr_q[1]);

  // BANK QUEUES
  logic [1:0] bank_ok;
  logic [DEPTH-1:0] queued_valid [2];
  logic [10*DEPTH-1:0] queued_hash [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [8:0] entry_q [DEPTH];             // slot h[9:8] and word h[7:1]
    logic [1:0] head_q;
    logic [1:0] tail_q;
    logic [2:0] count_q;
    logic [1:0] incoming;
    logic [1:0] push_count;
    logic dequeue;
    logic [2:0] count_next;
    logic [DEPTH-1:0] entry_push;
    logic [DEPTH-1:0] entry_from_lane1;

    always_comb begin
      for (int lane = 0; lane < 2; lane++) begin
        incoming[lane] = capture_valid_q[lane] & (capture_hash[lane][0] == bank[0]);
      end
    end

    assign push_count = 2'(incoming[0]) + 2'(incoming[1]);
    assign clear_grant[bank] = clear_valid[bank] & ((count_q == 3'd0) | clear_force[bank]);
    assign dequeue = (count_q != 3'd0) & ~clear_grant[bank];
    assign count_next = count_q - 3'(dequeue) + 3'(push_count);

    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_push[entry] = 1'b0;
        entry_from_lane1[entry] = 1'b0;
        if (incoming[0] && (2'(entry) == tail_q)) begin
          entry_push[entry] = 1'b1;
        end
        if (incoming[1] && (2'(entry) == 2'(tail_q + 2'(incoming[0])))) begin
          entry_push[entry] = 1'b1;
          entry_from_lane1[entry] = 1'b1;
        end
      end
    end

    logic queue_clk;

    lq_clock_gate u_gate (
      .clk(clk),
      .enable(|incoming),
      .test_enable(test_enable),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_push[entry]) begin
          entry_q[entry] <= entry_from_lane1[entry] ? capture_hash[1][9:1] : capture_hash[0][9:1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_q <= 2'd0;
        tail_q <= 2'd0;
        count_q <= 3'd0;
      end else begin
        head_q <= head_q + 2'(dequeue);
        tail_q <= tail_q + push_count;
        count_q <= count_next;
      end
    end

    // MACRO WRITE
    logic [8:0] head_entry;

    assign head_entry = entry_q[head_q];

    always_comb begin
      write_enable[bank] = clear_grant[bank] | dequeue;
      if (clear_grant[bank]) begin
        write_address[7*bank +: 7] = clear_word[7*bank +: 7];
        write_mask[64*bank +: 64] = {64{1'b1}};
        write_data[64*bank +: 64] = clear_zero ? 64'd0 : {4{stamp}};
      end else begin
        write_address[7*bank +: 7] = head_entry[6:0];
        write_mask[64*bank +: 64] = 64'(16'hffff) << (16 * head_entry[8:7]);
        write_data[64*bank +: 64] = {4{stamp}};
      end
    end

    // PENDING STAMPS
    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        queued_valid[bank][entry] = 3'(2'(2'(entry) - head_q)) < count_q;
        queued_hash[bank][10*entry +: 10] = {entry_q[entry], bank[0]};
      end
    end

    // READY TERM
    logic [1:0] pin_count;

    assign pin_count = 2'(accept[0] & (ssbf_hash(stc_paddr[40:0])[0] == bank[0])) + 2'(accept[1] & (ssbf_hash(stc_paddr[81:41])[0] == bank[0]));
    assign bank_ok[bank] = (count_next + 3'(pin_count)) <= 3'd2;
  end

  assign pending_valid = {queued_valid[1], queued_valid[0], capture_valid_q};
  assign pending_hash = {queued_hash[1], queued_hash[0], capture_hash[1], capture_hash[0]};

  // READY
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= init_done & (&bank_ok);
    end
  end

  assign stc_ready = ready_q;
  assign ssn_committed = committed_q;

endmodule
