// Re-execution queue: held loads, address fill, in-order cache requests and slot release.
module lq_reexec
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  ssn_t ssn_committed,

  // HELD LOADS
  input  logic [1:0] hold_count_now,
  input  logic [2:0] hold_valid,
  input  logic [3*INDEX_WIDTH-1:0] hold_index,
  input  logic [3*SSN_WIDTH-1:0] hold_stamp,
  input  logic [2:0] hold_address_known,
  input  logic [3*ADDR_WORD_WIDTH-1:0] hold_address,
  output logic [4:0] slots_available,
  output logic [4:0] slots_busy,
  output logic [4:0] slots_kept,
  output logic [1:0] slots_leaving,

  // ADDRESS FILL
  output logic fill_valid,
  output index_t fill_index,
  input  logic fill_data_valid,
  input  logic [ADDR_WORD_WIDTH-1:0] fill_data,

  // SQUASH
  input  logic squash_pin,
  input  index_t squash_pin_index,
  input  logic squash_valid,
  input  index_t squash_index,
  input  index_t release_pointer,

  // CACHE REQUEST
  output logic request_valid,
  output logic request_kept,
  output logic [39:0] request_paddr,          // paddr[43:4]
  output logic [SLOT_WIDTH-1:0] request_tag,
  input  logic request_sent,

  // RESPONSE LOOKUP
  input  logic response_valid,
  input  logic [SLOT_WIDTH-1:0] response_tag,
  output index_t response_index,
  output logic response_offset,               // paddr[3]
  output logic [7:0] response_mask,
  output logic response_dropped
);

  localparam int SLOTS = REEXEC_DEPTH;

  logic [SLOTS-1:0] busy_q;
  logic [SLOTS-1:0] queued_q;                 // in the send order
  logic [SLOTS-1:0] sent_q;
  logic [SLOTS-1:0] dropped_q;
  logic [SLOTS-1:0] known_q;
  logic [SLOTS-1:0] fill_here;
  logic [4:0] count_q;
  logic [4:0] available_q;
  index_t index_q [SLOTS];
  ssn_t stamp_q [SLOTS];
  logic [ADDR_WORD_WIDTH-1:0] word_q [SLOTS];

  // FREE SLOT PICK
  // Lane 0 takes the lowest free slot, lane 1 the highest and lane 2 the second lowest. The
  // verdicts never hold more loads than there are free slots, so the three picks differ.
  logic [SLOT_WIDTH-1:0] free_lowest;
  logic [SLOT_WIDTH-1:0] free_second;
  logic [SLOT_WIDTH-1:0] free_highest;
  logic [SLOT_WIDTH-1:0] insert_slot [3];

  always_comb begin
    free_lowest = '0;
    free_highest = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!busy_q[slot]) begin
        free_lowest = SLOT_WIDTH'(slot);
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (!busy_q[slot]) begin
        free_highest = SLOT_WIDTH'(slot);
      end
    end
  end

  always_comb begin
    free_second = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (!busy_q[slot] && (SLOT_WIDTH'(slot) != free_lowest)) begin
        free_second = SLOT_WIDTH'(slot);
      end
    end
  end

  assign insert_slot[0] = free_lowest;
  assign insert_slot[1] = free_highest;
  assign insert_slot[2] = free_second;

  // INSERT
  logic [1:0] insert_count;
  logic [SLOTS-1:0] insert_here;
  logic [1:0] insert_lane [SLOTS];
  logic [2:0] hold_removed;

  assign insert_count = 2'(hold_valid[0]) + 2'(hold_valid[1]) + 2'(hold_valid[2]);

  // The squash test runs per hold lane, beside the slot pick rather than after it.
  always_comb begin
    for (int lane = 0; lane < 3; lane++) begin
      hold_removed[lane] = squash_hit(squash_valid, hold_index[INDEX_WIDTH*lane +: INDEX_WIDTH], squash_index, release_pointer, LQ_DEPTH);
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      insert_here[slot] = 1'b0;
      insert_lane[slot] = 2'd0;
      for (int lane = 0; lane < 3; lane++) begin
        if (hold_valid[lane] && (insert_slot[lane] == SLOT_WIDTH'(slot))) begin
          insert_here[slot] = 1'b1;
          insert_lane[slot] = 2'(lane);
        end
      end
    end
  end

  // SEND ORDER
  // Slot numbers wait here in the order of their held verdicts until they are sent or skipped.
  logic [SLOT_WIDTH-1:0] order_q [SLOTS];
  logic [SLOT_WIDTH:0] head_q;
  logic [SLOT_WIDTH:0] tail_q;
  logic [SLOT_WIDTH-1:0] head_slot;
  logic order_busy;

  assign head_slot = order_q[head_q[SLOT_WIDTH-1:0]];
  assign order_busy = head_q != tail_q;

  always_ff @(posedge clk) begin
    for (int position = 0; position < SLOTS; position++) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (hold_valid[lane] && (SLOT_WIDTH'(position) == SLOT_WIDTH'(tail_q[SLOT_WIDTH-1:0] + SLOT_WIDTH'(lane)))) begin
          order_q[position] <= insert_slot[lane];
        end
      end
    end
  end

  // REQUEST REGISTER
  logic request_valid_q;
  logic request_live_q;                       // request_valid_q less a removal seen on the pins
  logic [SLOT_WIDTH-1:0] request_slot_q;
  logic [39:0] request_paddr_q;
  logic request_dropped_q;
  logic request_free;
  logic send_skip;
  logic send_load;
  logic send_direct;
  logic send_pop;
  logic send_purge;
  logic request_removed;
  logic request_dropped;
  logic request_next;

  assign request_removed = squash_hit(squash_valid, index_q[request_slot_q], squash_index, release_pointer, LQ_DEPTH);
  assign request_dropped = request_valid_q & ~request_sent & request_removed;

  assign request_free = ~request_valid_q | request_sent;

  // Once every load left in the send order has been removed, the order is emptied in one cycle
  // to avoid holding new loads behind a skip per cycle after a flush.
  assign send_purge = order_busy & ((queued_q & ~dropped_q) == '0);

  // A squash may remove the head in this cycle, so nothing is loaded until its removal is known.
  // With the send order empty, the oldest new hold goes to the request register as it is inserted,
  // and a head whose address arrives from a fill goes with the fill data.
  always_comb begin
    send_skip = 1'b0;
    send_load = 1'b0;
    send_direct = 1'b0;
    if (send_purge) begin
      send_skip = 1'b0;
    end else if (order_busy) begin
      if (dropped_q[head_slot]) begin
        send_skip = 1'b1;
      end else if (request_free && !squash_valid && (known_q[head_slot] || fill_here[head_slot]) && !newer(stamp_q[head_slot], ssn_committed)) begin
        send_load = 1'b1;
      end
    end else if (request_free && !squash_valid && hold_valid[0] && hold_address_known[0] && !newer(hold_stamp[SSN_WIDTH-1:0], ssn_committed)) begin
      send_direct = 1'b1;
    end
    send_pop = send_load | send_direct | send_skip;
  end

  assign request_next = send_load | send_direct | (request_valid_q & ~request_sent & ~request_removed);

  // REMOVAL ON THE PINS
  // The request that the register holds in the next cycle is tested against the squash on the
  // pins, each candidate beside the others, so that a removed request is never sent or urgent in
  // the cycle after its squash. The registered squash still drops and releases it as before.
  logic cut_current;
  logic cut_head;
  logic cut_direct;
  logic request_cut;

  assign cut_current = squash_pin_hit(squash_pin, index_q[request_slot_q], squash_pin_index, release_pointer);
  assign cut_head = squash_pin_hit(squash_pin, index_q[head_slot], squash_pin_index, release_pointer);
  assign cut_direct = squash_pin_hit(squash_pin, hold_index[INDEX_WIDTH-1:0], squash_pin_index, release_pointer);

  always_comb begin
    if (send_direct) begin
      request_cut = cut_direct;
    end else if (send_load) begin
      request_cut = cut_head;
    end else begin
      request_cut = cut_current;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      request_live_q <= 1'b0;
      request_dropped_q <= 1'b0;
      head_q <= '0;
      tail_q <= '0;
    end else begin
      request_valid_q <= request_next;
      request_live_q <= request_next & ~request_cut;
      request_dropped_q <= request_dropped;
      if (send_purge) begin
        head_q <= tail_q;
      end else begin
        head_q <= head_q + 5'(send_pop);
      end
      tail_q <= tail_q + 5'(insert_count);
    end
  end

  logic request_clk;

  lq_clock_gate u_request_gate (
    .clk(clk),
    .enable(send_load | send_direct | ~reset_n),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (!reset_n) begin
      request_slot_q <= '0;
      request_paddr_q <= '0;
    end else if (send_direct) begin
      request_slot_q <= insert_slot[0];
      request_paddr_q <= hold_address[40:1];
    end else if (known_q[head_slot]) begin
      request_slot_q <= head_slot;
      request_paddr_q <= word_q[head_slot][40:1];
    end else begin
      request_slot_q <= head_slot;
      request_paddr_q <= fill_data[40:1];
    end
  end

  assign request_valid = request_live_q;
  assign request_kept = ~request_cut;
  assign request_paddr = request_paddr_q;
  assign request_tag = request_slot_q;

  // RELEASE
  // A slot is released by its response, by a skip or purge of the send order, or in the cycle
  // after its unsent request was removed. No two of these name the same slot.
  logic response_release;
  logic [SLOTS-1:0] release_here;
  logic [1:0] release_count;
  logic [4:0] purge_count;

  assign response_release = response_valid & sent_q[response_tag];

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      release_here[slot] = (response_release & (response_tag == SLOT_WIDTH'(slot)))
                         | (send_skip & (head_slot == SLOT_WIDTH'(slot)))
                         | (request_dropped_q & (request_slot_q == SLOT_WIDTH'(slot)))
                         | (send_purge & queued_q[slot]);
    end
  end

  always_comb begin
    purge_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      purge_count = purge_count + 5'(queued_q[slot]);
    end
    if (!send_purge) begin
      purge_count = '0;
    end
  end

  assign release_count = 2'(response_release) + 2'(send_skip) + 2'(request_dropped_q);

  // SLOT COUNT
  // Slots emptied by a purge are left out of the count that the commit ready sees in this cycle.
  logic [4:0] count_kept;
  logic [4:0] count_next;

  assign count_kept = count_q + 5'(insert_count);
  assign count_next = count_kept - 5'(release_count) - purge_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count_q <= '0;
      available_q <= 5'(SLOTS);
    end else begin
      count_q <= count_next;
      available_q <= 5'(SLOTS) - count_next - 5'(hold_count_now);
    end
  end

  // ADDRESS FILL
  // A load held without its address read gets it through an idle address port before it is sent.
  // The head of the send order goes first, since every younger request waits for it.
  logic fill_request_q;
  logic fill_wait_q;
  logic [SLOT_WIDTH-1:0] fill_slot_q;
  index_t fill_index_q;
  logic [SLOTS-1:0] fill_needed;
  logic fill_found;
  logic [SLOT_WIDTH-1:0] fill_pick;

  assign fill_needed = busy_q & ~known_q & ~dropped_q;

  always_comb begin
    fill_found = 1'b0;
    fill_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (fill_needed[slot]) begin
        fill_found = 1'b1;
        fill_pick = SLOT_WIDTH'(slot);
      end
    end
    if (order_busy && fill_needed[head_slot]) begin
      fill_pick = head_slot;
    end
  end

  // The index leaves a register because the pick of the check pipeline depends on its bank.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_request_q <= 1'b0;
      fill_wait_q <= 1'b0;
      fill_slot_q <= '0;
      fill_index_q <= '0;
    end else begin
      fill_request_q <= fill_found & ~fill_request_q & ~fill_wait_q;
      fill_wait_q <= fill_request_q;
      if (!fill_request_q && !fill_wait_q) begin
        fill_slot_q <= fill_pick;
        fill_index_q <= index_q[fill_pick];
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_here[slot] = fill_wait_q & fill_data_valid & (fill_slot_q == SLOT_WIDTH'(slot));
    end
  end

  assign fill_valid = fill_request_q;
  assign fill_index = fill_index_q;

  // SLOT STATE
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic removed;
    logic in_request;

    assign removed = busy_q[slot] & ~dropped_q[slot] & squash_hit(squash_valid, index_q[slot], squash_index, release_pointer, LQ_DEPTH);
    assign in_request = request_valid_q & (request_slot_q == SLOT_WIDTH'(slot));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        busy_q[slot] <= 1'b0;
        queued_q[slot] <= 1'b0;
        sent_q[slot] <= 1'b0;
        dropped_q[slot] <= 1'b0;
        known_q[slot] <= 1'b0;
      end else if (insert_here[slot]) begin
        busy_q[slot] <= 1'b1;
        queued_q[slot] <= ~(send_direct & (insert_lane[slot] == 2'd0));
        sent_q[slot] <= 1'b0;
        dropped_q[slot] <= hold_removed[insert_lane[slot]];
        known_q[slot] <= hold_address_known[insert_lane[slot]];
      end else if (release_here[slot]) begin
        busy_q[slot] <= 1'b0;
        queued_q[slot] <= 1'b0;
        sent_q[slot] <= 1'b0;
        dropped_q[slot] <= 1'b0;
      end else begin
        if (send_load && (head_slot == SLOT_WIDTH'(slot))) begin
          queued_q[slot] <= 1'b0;
        end
        if (in_request && request_sent) begin
          sent_q[slot] <= 1'b1;
        end
        if (removed) begin
          dropped_q[slot] <= 1'b1;
        end
        if (fill_here[slot]) begin
          known_q[slot] <= 1'b1;
        end
      end
    end

    logic slot_clk;

    lq_clock_gate u_gate (
      .clk(clk),
      .enable(insert_here[slot] | fill_here[slot]),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    index_t slot_index_q;
    ssn_t slot_stamp_q;
    logic [ADDR_WORD_WIDTH-1:0] slot_word_q;

    always_ff @(posedge slot_clk) begin
      if (insert_here[slot]) begin
        slot_index_q <= hold_index[INDEX_WIDTH*insert_lane[slot] +: INDEX_WIDTH];
        slot_stamp_q <= hold_stamp[SSN_WIDTH*insert_lane[slot] +: SSN_WIDTH];
        slot_word_q <= hold_address[ADDR_WORD_WIDTH*insert_lane[slot] +: ADDR_WORD_WIDTH];
      end else begin
        slot_word_q <= fill_data;
      end
    end

    assign index_q[slot] = slot_index_q;
    assign stamp_q[slot] = slot_stamp_q;
    assign word_q[slot] = slot_word_q;
  end

  // RESPONSE LOOKUP
  // A response for a slot with no request outstanding is treated as one for a removed load.
  assign response_index = index_q[response_tag];
  assign response_offset = word_q[response_tag][0];
  assign response_mask = word_q[response_tag][48:41];
  assign response_dropped = dropped_q[response_tag] | ~sent_q[response_tag];

  // SLOT COUNTS
  assign slots_available = available_q;
  assign slots_busy = count_q;
  assign slots_kept = count_kept;
  assign slots_leaving = release_count;

endmodule
