// Commit check pipeline: bank pairing, address read, filter lookup and verdicts.
module lq_check
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic filter_bypass,
  input  ssn_t ssn_committed,

  // REQUESTS AND ENTRY READ (pins cycle)
  input  logic [2:0] request_valid,
  input  logic [3*INDEX_WIDTH-1:0] request_index,
  input  logic [2:0] request_flag,
  input  logic [2:0] request_bank,
  input  logic [3*SSN_WIDTH-1:0] request_stamp,

  // SQUASH
  input  logic squash_valid,
  input  index_t squash_index,
  input  index_t release_pointer,

  // ADDRESS FILL FOR RE-EXECUTION
  input  logic fill_valid,
  input  index_t fill_index,
  output logic fill_data_valid,
  output logic [ADDR_WORD_WIDTH-1:0] fill_data,

  // ADDRESS BANKS
  output logic [1:0] address_read_valid,
  output logic [2*INDEX_WIDTH-1:0] address_read_index,
  input  logic [2*ADDR_WORD_WIDTH-1:0] address_read_data,

  // FILTER READS
  output logic [1:0] ssbf_read_enable,
  output logic [13:0] ssbf_read_address,
  input  logic [127:0] ssbf_read_data,
  output logic [1:0] invf_read_enable,
  output logic [11:0] invf_read_address,
  input  logic [127:0] invf_read_data,

  // QUEUED FILTER WRITES
  input  logic [9:0] ssbf_pending_valid,
  input  logic [99:0] ssbf_pending_hash,
  input  logic invf_pending_valid,
  input  logic [7:0] invf_pending_hash,

  // CLEAR WRITES OF THIS CYCLE
  input  logic [1:0] ssbf_clear_write,
  input  logic [13:0] ssbf_clear_word,
  input  logic invf_clear_write,
  input  logic [5:0] invf_clear_word,

  // RE-EXECUTION SLOTS
  input  logic [4:0] slots_available,
  output logic [1:0] hold_count_now,
  output logic [2:0] hold_valid,
  output logic [3*INDEX_WIDTH-1:0] hold_index,
  output logic [3*SSN_WIDTH-1:0] hold_stamp,
  output logic [2:0] hold_address_known,
  output logic [3*ADDR_WORD_WIDTH-1:0] hold_address,

  // VERDICTS
  output logic [2:0] rob_verdict_valid,
  output logic [3*INDEX_WIDTH-1:0] rob_verdict_index,
  output logic [2:0] rob_verdict_retire,
  output logic [2:0] rob_verdict_flush,

  // READY TERMS AND EVENTS
  output logic [2:0] carry_next_count,
  output logic [3:0] flagged_in_flight,
  output logic [1:0] event_check
);

  typedef struct packed {
    logic valid;
    index_t index;
    logic flag;
    logic bank;
    ssn_t stamp;
    logic ssn_hold;
  } load_t;

  // C0: REQUEST REGISTERS
  load_t new_q [3];
  load_t carry_q [3];

  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      if (!reset_n) begin
        new_q[position].valid <= 1'b0;
      end else begin
        new_q[position].valid <= request_valid[position];
      end
      new_q[position].index <= request_index[INDEX_WIDTH*position +: INDEX_WIDTH];
      new_q[position].flag <= request_flag[position];
      new_q[position].bank <= request_bank[position];
      new_q[position].stamp <= request_stamp[SSN_WIDTH*position +: SSN_WIDTH];
      new_q[position].ssn_hold <= newer(request_stamp[SSN_WIDTH*position +: SSN_WIDTH], ssn_committed);
    end
  end

  // PICK QUEUE
  // Loads left over from the last pick are at their deadline and go first.
  logic [1:0] carry_count;
  load_t queue [3];

  always_comb begin
    if (carry_q[2].valid) begin
      carry_count = 2'd3;
    end else if (carry_q[1].valid) begin
      carry_count = 2'd2;
    end else if (carry_q[0].valid) begin
      carry_count = 2'd1;
    end else begin
      carry_count = 2'd0;
    end
  end

  always_comb begin
    queue[0] = (carry_count == 2'd0) ? new_q[0] : carry_q[0];
    case (carry_count)
      2'd0: queue[1] = new_q[1];
      2'd1: queue[1] = new_q[0];
      default: queue[1] = carry_q[1];
    endcase
    case (carry_count)
      2'd0: queue[2] = new_q[2];
      2'd1: queue[2] = new_q[1];
      2'd2: queue[2] = new_q[0];
      default: queue[2] = carry_q[2];
    endcase
  end

  // LATE ADDRESS READ
  // A load that was held at its deadline without an address port reads its address in the next
  // cycle, ahead of the new picks, so that it enters the re-execution queue with its address.
  logic [1:0] fill_lane;
  logic [1:0] late_lane;
  logic [2:0] late_grant;
  index_t late_index [2];

  always_comb begin
    fill_lane = 2'b00;
    fill_lane[fill_index[0]] = fill_valid;
  end

  always_comb begin
    late_lane = 2'b00;
    late_grant = 3'b000;
    late_index[0] = read_q[0].index;
    late_index[1] = read_q[0].index;
    for (int position = 0; position < 3; position++) begin
      logic lane;
      lane = read_q[position].index[0];
      if (read_q[position].valid && (read_q[position].kind == KIND_HOLD_NO_ADDRESS) && !late_lane[lane] && !fill_lane[lane]) begin
        late_lane[lane] = 1'b1;
        late_grant[position] = 1'b1;
        late_index[lane] = read_q[position].index;
      end
    end
  end

  // PICK
  // A flagged load takes the read port of its address bank (index mod 2) and, for a filter check,
  // the port of its SSBF bank. A load at its deadline that misses a port is held instead.
  logic [2:0] pick_valid;
  kind_t pick_kind [3];
  logic [1:0] lane_used;
  logic [1:0] lane_check;
  logic [1:0] lane_position [2];
  logic [1:0] lane_bank;
  logic [1:0] pick_count;

  always_comb begin
    logic stopped;
    logic [1:0] ssbf_used;
    lane_used = fill_lane | late_lane;
    lane_check = 2'b00;
    lane_position[0] = 2'd0;
    lane_position[1] = 2'd0;
    lane_bank = 2'b00;
    ssbf_used = 2'b00;
    stopped = 1'b0;
    pick_count = 2'd0;
    for (int position = 0; position < 3; position++) begin
      logic deadline;
      logic lane;
      deadline = position < int'(carry_count);
      lane = queue[position].index[0];
      pick_valid[position] = 1'b0;
      pick_kind[position] = KIND_RETIRE;
      if (queue[position].valid && !stopped) begin
        if (!queue[position].flag) begin
          pick_valid[position] = 1'b1;
        end else if (!lane_used[lane]) begin
          if (queue[position].ssn_hold || filter_bypass) begin
            pick_valid[position] = 1'b1;
            pick_kind[position] = KIND_HOLD;
          end else if (!ssbf_used[queue[position].bank]) begin
            pick_valid[position] = 1'b1;
            pick_kind[position] = KIND_CHECK;
            ssbf_used[queue[position].bank] = 1'b1;
            lane_check[lane] = 1'b1;
          end else if (deadline) begin
            pick_valid[position] = 1'b1;
            pick_kind[position] = KIND_HOLD;
          end
          if (pick_valid[position]) begin
            lane_used[lane] = 1'b1;
            lane_position[lane] = 2'(position);
            lane_bank[lane] = queue[position].bank;
          end
        end else if (deadline) begin
          pick_valid[position] = 1'b1;
          pick_kind[position] = KIND_HOLD_NO_ADDRESS;
        end
        if (!pick_valid[position]) begin
          stopped = 1'b1;
        end
      end
      if (pick_valid[position]) begin
        pick_count = 2'(position + 1);
      end
    end
  end

  // CARRY
  logic [1:0] new_taken;
  load_t carry_next [3];

  assign new_taken = pick_count - carry_count;

  always_comb begin
    case (new_taken)
      2'd0: carry_next = new_q;
      2'd1: carry_next = '{new_q[1], new_q[2], '0};
      2'd2: carry_next = '{new_q[2], '0, '0};
      default: carry_next = '{'0, '0, '0};
    endcase
    for (int position = 0; position < 3; position++) begin
      carry_next[position].valid = carry_next[position].valid & ~squash_hit(squash_valid, carry_next[position].index, squash_index, release_pointer, LQ_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      if (!reset_n) begin
        carry_q[position] <= '0;
      end else begin
        carry_q[position] <= carry_next[position];
      end
    end
  end

  assign carry_next_count = 3'(carry_next[0].valid) + 3'(carry_next[1].valid) + 3'(carry_next[2].valid);

  // ADDRESS READ
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      address_read_valid[lane] = lane_used[lane];
      if (fill_lane[lane]) begin
        address_read_index[INDEX_WIDTH*lane +: INDEX_WIDTH] = fill_index;
      end else if (late_lane[lane]) begin
        address_read_index[INDEX_WIDTH*lane +: INDEX_WIDTH] = late_index[lane];
      end else begin
        address_read_index[INDEX_WIDTH*lane +: INDEX_WIDTH] = queue[lane_position[lane]].index;
      end
    end
  end

  // C2 REGISTERS
  typedef struct packed {
    logic valid;
    index_t index;
    kind_t kind;
    ssn_t stamp;
  } stage_t;

  stage_t read_q [3];
  logic [1:0] read_lane_used_q;
  logic [1:0] read_lane_check_q;
  logic [1:0] read_lane_bank_q;
  logic [1:0] read_fill_q;
  ssn_t read_lane_stamp_q [2];

  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      if (!reset_n) begin
        read_q[position].valid <= 1'b0;
      end else begin
        read_q[position].valid <= pick_valid[position] & ~squash_hit(squash_valid, queue[position].index, squash_index, release_pointer, LQ_DEPTH);
      end
      read_q[position].index <= queue[position].index;
      read_q[position].kind <= pick_kind[position];
      read_q[position].stamp <= queue[position].stamp;
    end
    if (!reset_n) begin
      read_lane_used_q <= 2'b00;
      read_lane_check_q <= 2'b00;
      read_fill_q <= 2'b00;
    end else begin
      read_lane_used_q <= lane_used & ~fill_lane & ~late_lane;
      read_lane_check_q <= lane_check;
      read_fill_q <= fill_lane;
    end
    read_lane_bank_q <= lane_bank;
    for (int lane = 0; lane < 2; lane++) begin
      read_lane_stamp_q[lane] <= queue[lane_position[lane]].stamp;
    end
  end

  // C2: HASH AND FILTER READ
  logic [40:0] lane_paddr [2];
  logic [9:0] lane_ssbf_hash [2];
  logic [7:0] lane_invf_hash [2];
  logic [1:0] lane_queued;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      lane_paddr[lane] = address_read_data[ADDR_WORD_WIDTH*lane +: 41];
      lane_ssbf_hash[lane] = ssbf_hash(lane_paddr[lane]);
      lane_invf_hash[lane] = invf_hash(lane_paddr[lane][40:3]);
    end
  end

  // The entry's SSBF bank bit equals bit 0 of the hash, so the bank steering is known early.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (read_lane_check_q[0] && (read_lane_bank_q[0] == bank[0])) begin
        ssbf_read_enable[bank] = 1'b1;
        ssbf_read_address[7*bank +: 7] = lane_ssbf_hash[0][7:1];
      end else begin
        ssbf_read_enable[bank] = read_lane_check_q[1] & (read_lane_bank_q[1] == bank[0]);
        ssbf_read_address[7*bank +: 7] = lane_ssbf_hash[1][7:1];
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      invf_read_enable[lane] = read_lane_check_q[lane];
      invf_read_address[6*lane +: 6] = lane_invf_hash[lane][5:0];
    end
  end

  // Stamps still waiting in a capture register or a write queue count as newer.
  // A clear write to the word being read counts as newer for all four slots too, because a read
  // and a write of one word on one edge can return a mixture of old and new bits.
  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic bank;
      bank = read_lane_bank_q[lane];
      lane_queued[lane] = invf_pending_valid & (invf_pending_hash == lane_invf_hash[lane]);
      for (int pending = 0; pending < 10; pending++) begin
        lane_queued[lane] = lane_queued[lane] | (ssbf_pending_valid[pending] & (ssbf_pending_hash[10*pending +: 10] == lane_ssbf_hash[lane]));
      end
      lane_queued[lane] = lane_queued[lane] | (ssbf_clear_write[bank] & (ssbf_clear_word[7*bank +: 7] == lane_ssbf_hash[lane][7:1]));
      lane_queued[lane] = lane_queued[lane] | (invf_clear_write & (invf_clear_word == lane_invf_hash[lane][5:0]));
    end
  end

  // Fill reads return through the same lanes.
  assign fill_data_valid = |read_fill_q;
  assign fill_data = read_fill_q[1] ? address_read_data[ADDR_WORD_WIDTH +: ADDR_WORD_WIDTH] : address_read_data[0 +: ADDR_WORD_WIDTH];

  // C3 REGISTERS
  stage_t compare_q [3];
  logic [2:0] compare_late_q;
  logic [1:0] compare_lane_bank_q;
  logic [1:0] compare_lane_queued_q;
  logic [1:0] compare_ssbf_slot_q [2];
  logic [1:0] compare_invf_slot_q [2];
  ssn_t compare_lane_stamp_q [2];
  logic [ADDR_WORD_WIDTH-1:0] compare_lane_word_q [2];

  always_ff @(posedge clk) begin
    for (int position = 0; position < 3; position++) begin
      if (!reset_n) begin
        compare_q[position].valid <= 1'b0;
      end else begin
        compare_q[position].valid <= read_q[position].valid & ~squash_hit(squash_valid, read_q[position].index, squash_index, release_pointer, LQ_DEPTH);
      end
      compare_q[position].index <= read_q[position].index;
      compare_q[position].kind <= read_q[position].kind;
      compare_q[position].stamp <= read_q[position].stamp;
    end
    if (!reset_n) begin
      compare_late_q <= 3'b000;
    end else begin
      compare_late_q <= late_grant;
    end
    compare_lane_bank_q <= read_lane_bank_q;
    compare_lane_queued_q <= lane_queued;
    for (int lane = 0; lane < 2; lane++) begin
      compare_ssbf_slot_q[lane] <= lane_ssbf_hash[lane][9:8];
      compare_invf_slot_q[lane] <= lane_invf_hash[lane][7:6];
      compare_lane_stamp_q[lane] <= read_lane_stamp_q[lane];
    end
  end

  // Lane addresses are kept only for loads that may be held.
  logic word_clk;

  lq_clock_gate u_word_gate (
    .clk(clk),
    .enable(|read_lane_used_q),
    .test_enable(test_enable),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      compare_lane_word_q[lane] <= address_read_data[ADDR_WORD_WIDTH*lane +: ADDR_WORD_WIDTH];
    end
  end

  // C3: STAMP SELECT AND COMPARE
  logic [63:0] ssbf_word [2];
  ssn_t ssbf_stamp [2];
  ssn_t invf_stamp [2];
  logic [1:0] lane_hit;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      ssbf_word[lane] = compare_lane_bank_q[lane] ? ssbf_read_data[127:64] : ssbf_read_data[63:0];
      ssbf_stamp[lane] = ssbf_word[lane][16*compare_ssbf_slot_q[lane] +: 16];
      invf_stamp[lane] = invf_read_data[64*lane + 16*compare_invf_slot_q[lane] +: 16];
      lane_hit[lane] = compare_lane_queued_q[lane] | newer(ssbf_stamp[lane], compare_lane_stamp_q[lane]) | newer(invf_stamp[lane], compare_lane_stamp_q[lane]);
    end
  end

  // VERDICTS
  logic [2:0] verdict_valid;
  logic [2:0] verdict_retire;
  logic [2:0] verdict_flush;
  logic [2:0] verdict_held;
  logic [2:0] verdict_known;
  logic [1:0] check_count;

  always_comb begin
    logic [2:0] needs;
    needs = 3'd0;
    check_count = 2'd0;
    for (int position = 0; position < 3; position++) begin
      logic lane;
      logic need;
      lane = compare_q[position].index[0];
      verdict_valid[position] = compare_q[position].valid & ~squash_hit(squash_valid, compare_q[position].index, squash_index, release_pointer, LQ_DEPTH);
      verdict_known[position] = (compare_q[position].kind == KIND_CHECK) | (compare_q[position].kind == KIND_HOLD) | compare_late_q[position];
      if (compare_q[position].kind == KIND_CHECK) begin
        need = lane_hit[lane];
      end else begin
        need = compare_q[position].kind != KIND_RETIRE;
      end
      need = need & verdict_valid[position];
      if (need) begin
        needs = needs + 3'd1;
      end
      verdict_held[position] = need & ({2'b00, needs} <= slots_available);
      verdict_flush[position] = need & ~verdict_held[position];
      verdict_retire[position] = verdict_valid[position] & ~need;
      if (compare_q[position].valid && (compare_q[position].kind == KIND_CHECK)) begin
        check_count = check_count + 2'd1;
      end
    end
  end

  // HOLD COMPACTION
  // A late address read returns in this cycle, straight from the address bank.
  logic [ADDR_WORD_WIDTH-1:0] position_word [3];

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      logic lane;
      lane = compare_q[position].index[0];
      if (compare_late_q[position]) begin
        position_word[position] = address_read_data[ADDR_WORD_WIDTH*lane +: ADDR_WORD_WIDTH];
      end else begin
        position_word[position] = compare_lane_word_q[lane];
      end
    end
  end

  logic [2:0] hold_valid_next;
  index_t hold_index_next [3];
  ssn_t hold_stamp_next [3];
  logic [2:0] hold_known_next;
  logic [ADDR_WORD_WIDTH-1:0] hold_word_next [3];
  logic [1:0] hold_total;

  always_comb begin
    hold_total = 2'd0;
    hold_valid_next = 3'b000;
    for (int slot = 0; slot < 3; slot++) begin
      hold_index_next[slot] = compare_q[0].index;
      hold_stamp_next[slot] = compare_q[0].stamp;
      hold_known_next[slot] = 1'b0;
      hold_word_next[slot] = compare_lane_word_q[0];
    end
    for (int position = 0; position < 3; position++) begin
      if (verdict_held[position]) begin
        hold_valid_next[hold_total] = 1'b1;
        hold_index_next[hold_total] = compare_q[position].index;
        hold_stamp_next[hold_total] = compare_q[position].stamp;
        hold_known_next[hold_total] = verdict_known[position];
        hold_word_next[hold_total] = position_word[position];
        hold_total = hold_total + 2'd1;
      end
    end
  end

  assign hold_count_now = hold_total;

  // C4: VERDICT AND HOLD REGISTERS
  logic [2:0] verdict_valid_q;
  index_t verdict_index_q [3];
  logic [2:0] verdict_retire_q;
  logic [2:0] verdict_flush_q;
  logic [2:0] hold_valid_q;
  index_t hold_index_q [3];
  ssn_t hold_stamp_q [3];
  logic [2:0] hold_known_q;
  logic [ADDR_WORD_WIDTH-1:0] hold_word_q [3];
  logic [1:0] event_check_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid_q <= 3'b000;
      verdict_retire_q <= 3'b000;
      verdict_flush_q <= 3'b000;
      hold_valid_q <= 3'b000;
      event_check_q <= 2'd0;
      for (int position = 0; position < 3; position++) begin
        verdict_index_q[position] <= '0;
      end
    end else begin
      verdict_valid_q <= verdict_valid;
      verdict_retire_q <= verdict_retire;
      verdict_flush_q <= verdict_flush;
      hold_valid_q <= hold_valid_next;
      event_check_q <= check_count;
      for (int position = 0; position < 3; position++) begin
        verdict_index_q[position] <= compare_q[position].index;
      end
    end
    for (int position = 0; position < 3; position++) begin
      hold_index_q[position] <= hold_index_next[position];
      hold_stamp_q[position] <= hold_stamp_next[position];
      hold_known_q[position] <= hold_known_next[position];
    end
  end

  logic hold_clk;

  lq_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_valid_next[0]),
    .test_enable(test_enable),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    for (int position = 0; position < 3; position++) begin
      hold_word_q[position] <= hold_word_next[position];
    end
  end

  // OUTPUTS
  always_comb begin
    for (int position = 0; position < 3; position++) begin
      rob_verdict_index[INDEX_WIDTH*position +: INDEX_WIDTH] = verdict_index_q[position];
      hold_index[INDEX_WIDTH*position +: INDEX_WIDTH] = hold_index_q[position];
      hold_stamp[SSN_WIDTH*position +: SSN_WIDTH] = hold_stamp_q[position];
      hold_address[ADDR_WORD_WIDTH*position +: ADDR_WORD_WIDTH] = hold_word_q[position];
    end
  end

  assign rob_verdict_valid = verdict_valid_q;
  assign rob_verdict_retire = verdict_retire_q;
  assign rob_verdict_flush = verdict_flush_q;
  assign hold_valid = hold_valid_q;
  assign hold_address_known = hold_known_q;
  assign event_check = event_check_q;

  // FLAGGED LOADS IN FLIGHT
  always_comb begin
    flagged_in_flight = 4'd0;
    for (int position = 0; position < 3; position++) begin
      flagged_in_flight = flagged_in_flight + 4'(new_q[position].valid & new_q[position].flag);
      flagged_in_flight = flagged_in_flight + 4'(carry_q[position].valid & carry_q[position].flag);
      flagged_in_flight = flagged_in_flight + 4'(read_q[position].valid & (read_q[position].kind != KIND_RETIRE));
      flagged_in_flight = flagged_in_flight + 4'(compare_q[position].valid & (compare_q[position].kind != KIND_RETIRE));
    end
  end

endmodule
