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

  // ADDRESS FILL
  output logic fill_valid,
  output index_t fill_index,
  input  logic fill_data_valid,
  input  logic [ADDR_WORD_WIDTH-1:0] fill_data,

  // SQUASH
  input  logic squash_valid,
  input  index_t squash_index,
  input  index_t release_pointer,

  // CACHE REQUEST
  output logic request_valid,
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

  logic [SLOT_WIDTH:0] alloc_q;
  logic [SLOT_WIDTH:0] free_q;
  logic [SLOT_WIDTH:0] send_q;
  logic [SLOTS-1:0] sent_q;
  logic [SLOTS-1:0] done_q;
  logic [SLOTS-1:0] dropped_q;
  logic [SLOTS-1:0] known_q;
  index_t index_q [SLOTS];
  ssn_t stamp_q [SLOTS];
  logic [ADDR_WORD_WIDTH-1:0] word_q [SLOTS];
  logic [4:0] available_q;

  // OCCUPANCY
  logic [SLOT_WIDTH:0] occupied;
  logic [SLOTS-1:0] busy;

  assign occupied = alloc_q - free_q;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      busy[slot] = {1'b0, SLOT_WIDTH'(SLOT_WIDTH'(slot) - free_q[SLOT_WIDTH-1:0])} < occupied;
    end
  end

  // INSERT
  logic [1:0] insert_count;
  logic [SLOTS-1:0] insert_here;
  logic [1:0] insert_lane [SLOTS];

  assign insert_count = 2'(hold_valid[0]) + 2'(hold_valid[1]) + 2'(hold_valid[2]);

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      insert_here[slot] = 1'b0;
      insert_lane[slot] = 2'd0;
      for (int lane = 0; lane < 3; lane++) begin
        if (hold_valid[lane] && (SLOT_WIDTH'(slot) == SLOT_WIDTH'(alloc_q[SLOT_WIDTH-1:0] + SLOT_WIDTH'(lane)))) begin
          insert_here[slot] = 1'b1;
          insert_lane[slot] = 2'(lane);
        end
      end
    end
  end

  // RELEASE IN ORDER
  logic [SLOT_WIDTH-1:0] free_slot0;
  logic [SLOT_WIDTH-1:0] free_slot1;
  logic free0;
  logic free1;
  logic [1:0] free_count;

  assign free_slot0 = free_q[SLOT_WIDTH-1:0];
  assign free_slot1 = free_q[SLOT_WIDTH-1:0] + 4'd1;
  assign free0 = busy[free_slot0] & done_q[free_slot0];
  assign free1 = free0 & busy[free_slot1] & done_q[free_slot1];
  assign free_count = 2'(free0) + 2'(free1);

  // SLOT COUNT
  logic [SLOT_WIDTH:0] occupied_next;

  assign occupied_next = occupied + 5'(insert_count) - 5'(free_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_q <= '0;
      free_q <= '0;
      available_q <= 5'(SLOTS);
    end else begin
      alloc_q <= alloc_q + 5'(insert_count);
      free_q <= free_q + 5'(free_count);
      available_q <= 5'(SLOTS) - occupied_next - 5'(hold_count_now);
    end
  end

  // ADDRESS FILL
  // A load held without its address read gets it through an idle address port before it is sent.
  logic fill_request_q;
  logic fill_wait_q;
  logic [SLOT_WIDTH-1:0] fill_slot_q;
  logic [SLOTS-1:0] fill_needed;
  logic fill_found;
  logic [SLOT_WIDTH-1:0] fill_pick;

  assign fill_needed = busy & ~known_q & ~done_q;

  always_comb begin
    fill_found = 1'b0;
    fill_pick = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (fill_needed[slot]) begin
        fill_found = 1'b1;
        fill_pick = SLOT_WIDTH'(slot);
      end
    end
  end

  index_t fill_index_q;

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

  logic [SLOTS-1:0] fill_here;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_here[slot] = fill_wait_q & fill_data_valid & (fill_slot_q == SLOT_WIDTH'(slot));
    end
  end

  assign fill_valid = fill_request_q;
  assign fill_index = fill_index_q;

  // REQUEST REGISTER
  logic request_valid_q;
  logic [SLOT_WIDTH-1:0] request_slot_q;
  logic [39:0] request_paddr_q;
  logic [SLOT_WIDTH-1:0] send_slot;
  logic send_busy;
  logic send_skip;
  logic send_load;
  logic request_removed;

  assign send_slot = send_q[SLOT_WIDTH-1:0];
  assign send_busy = send_q != alloc_q;
  assign request_removed = squash_hit(squash_valid, index_q[request_slot_q], squash_index, release_pointer, LQ_DEPTH);

  always_comb begin
    send_skip = 1'b0;
    send_load = 1'b0;
    if ((!request_valid_q || request_sent) && !squash_valid && send_busy) begin
      if (done_q[send_slot]) begin
        send_skip = 1'b1;
      end else if (known_q[send_slot] && !newer(stamp_q[send_slot], ssn_committed)) begin
        send_load = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid_q <= 1'b0;
      send_q <= '0;
    end else begin
      if (send_load) begin
        request_valid_q <= 1'b1;
      end else if (request_sent) begin
        request_valid_q <= 1'b0;
      end else if (request_removed) begin
        request_valid_q <= 1'b0;
      end
      send_q <= send_q + 5'(send_load | send_skip);
    end
  end

  logic request_clk;

  lq_clock_gate u_request_gate (
    .clk(clk),
    .enable(send_load),
    .test_enable(test_enable),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_slot_q <= send_slot;
    request_paddr_q <= word_q[send_slot][40:1];
  end

  assign request_valid = request_valid_q;
  assign request_paddr = request_paddr_q;
  assign request_tag = request_slot_q;

  // SLOT STATE
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic removed;
    logic inserted_removed;
    logic in_request;

    assign removed = busy[slot] & ~done_q[slot] & squash_hit(squash_valid, index_q[slot], squash_index, release_pointer, LQ_DEPTH);
    assign inserted_removed = squash_hit(squash_valid, hold_index[INDEX_WIDTH*insert_lane[slot] +: INDEX_WIDTH], squash_index, release_pointer, LQ_DEPTH);
    assign in_request = request_valid_q & (request_slot_q == SLOT_WIDTH'(slot));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        sent_q[slot] <= 1'b0;
        done_q[slot] <= 1'b0;
        dropped_q[slot] <= 1'b0;
        known_q[slot] <= 1'b0;
      end else if (insert_here[slot]) begin
        sent_q[slot] <= 1'b0;
        done_q[slot] <= inserted_removed;
        dropped_q[slot] <= inserted_removed;
        known_q[slot] <= hold_address_known[insert_lane[slot]];
      end else begin
        if (in_request && request_sent) begin
          sent_q[slot] <= 1'b1;
        end
        if (removed) begin
          dropped_q[slot] <= 1'b1;
        end
        // An unsent slot of a removed load is done at once; a sent one waits for its response.
        if (removed && !sent_q[slot] && !(in_request && request_sent)) begin
          done_q[slot] <= 1'b1;
        end
        if (response_valid && (response_tag == SLOT_WIDTH'(slot)) && busy[slot]) begin
          done_q[slot] <= 1'b1;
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
  assign response_index = index_q[response_tag];
  assign response_offset = word_q[response_tag][0];
  assign response_mask = word_q[response_tag][48:41];
  assign response_dropped = dropped_q[response_tag];

  assign slots_available = available_q;
  assign slots_busy = occupied;

endmodule
