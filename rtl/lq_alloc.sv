// Allocation tail, occupancy, four-wide allocation and the newest stamp of loads and stores.
module lq_alloc
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic init_done,

  // PORT
  input  logic [3:0] alloc_valid,
  input  logic [63:0] alloc_ssn,
  output logic alloc_ready,
  output index_t alloc_index,

  // SQUASH
  input  logic squash_pin,
  input  index_t squash_pin_index,

  // RELEASE
  input  index_t release_pointer,
  input  logic [1:0] release_count,

  // STORE COMMIT (pins cycle)
  input  logic [1:0] store_taken,
  input  logic [31:0] store_ssn,

  // ENTRY WRITE (A0)
  output logic [3:0] write_valid,
  output index_t write_start,
  output logic [63:0] write_ssn,

  // STATE
  output logic [7:0] allocated_count,
  output logic [7:0] written_count,
  output ssn_t ssn_now,
  output logic [2:0] event_alloc
);

  localparam logic [7:0] DEPTH = 8'(LQ_DEPTH);

  logic ready_q;
  index_t tail_q;
  logic [7:0] count_q;
  logic [3:0] a0_valid_q;
  index_t a0_start_q;
  logic [63:0] a0_ssn_q;
  ssn_t ssn_now_q;

  // PIN TRANSFERS
  logic [3:0] accept;
  logic [2:0] accept_count;

  assign accept = alloc_valid & {4{ready_q}};

  always_comb begin
    if (accept[3]) begin
      accept_count = 3'd4;
    end else if (accept[2]) begin
      accept_count = 3'd3;
    end else if (accept[1]) begin
      accept_count = 3'd2;
    end else if (accept[0]) begin
      accept_count = 3'd1;
    end else begin
      accept_count = 3'd0;
    end
  end

  // A0 COUNT
  logic [2:0] a0_count;

  always_comb begin
    if (a0_valid_q[3]) begin
      a0_count = 3'd4;
    end else if (a0_valid_q[2]) begin
      a0_count = 3'd3;
    end else if (a0_valid_q[1]) begin
      a0_count = 3'd2;
    end else if (a0_valid_q[0]) begin
      a0_count = 3'd1;
    end else begin
      a0_count = 3'd0;
    end
  end

  // TAIL CANDIDATES
  // The sums do not depend on the pins, so the late allocation lanes only select among them.
  index_t tail_step [5];

  always_comb begin
    for (int step = 0; step < 5; step++) begin
      tail_step[step] = index_add(tail_q, 3'(step), LQ_DEPTH);
    end
  end

  // OCCUPANCY
  // A squash on the pins sets the count and the tail at the end of its own cycle and drops the
  // group taken with it. The count after it is measured from the release pointer of the next
  // cycle, so the late index meets one subtraction.
  logic [7:0] count_base;
  index_t release_next;
  logic [7:0] count_after_squash;
  logic [7:0] count_next;
  logic [4:0] room_for;
  logic ready_next;

  assign count_base = count_q - {6'd0, release_count};
  assign release_next = index_add(release_pointer, 3'(release_count), LQ_DEPTH);
  assign count_after_squash = {1'b0, index_distance(squash_pin_index, release_next, LQ_DEPTH)};

  always_comb begin
    for (int step = 0; step < 5; step++) begin
      room_for[step] = (count_base + 8'(step)) <= (DEPTH - 8'd4);
    end
  end

  assign count_next = squash_pin ? count_after_squash : count_base + {5'd0, accept_count};
  assign ready_next = room_for[accept_count] & init_done & ~squash_pin;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      tail_q <= '0;
      count_q <= '0;
      a0_valid_q <= '0;
      a0_start_q <= '0;
    end else begin
      ready_q <= ready_next;
      count_q <= count_next;
      a0_valid_q <= accept & {4{~squash_pin}};
      a0_start_q <= tail_q;
      if (squash_pin) begin
        tail_q <= squash_pin_index;
      end else begin
        tail_q <= tail_step[accept_count];
      end
    end
  end

  // A0 STAMPS
  logic ssn_clk;

  lq_clock_gate u_ssn_gate (
    .clk(clk),
    .enable(accept[0]),
    .test_enable(test_enable),
    .gated_clk(ssn_clk)
  );

  always_ff @(posedge ssn_clk) begin
    a0_ssn_q <= alloc_ssn;
  end

  // NEWEST STAMP
  ssn_t youngest_ssn;
  ssn_t load_ssn;
  ssn_t store_youngest;
  ssn_t ssn_next;

  always_comb begin
    youngest_ssn = a0_ssn_q[15:0];
    for (int lane = 1; lane < 4; lane++) begin
      if (a0_valid_q[lane]) begin
        youngest_ssn = a0_ssn_q[16*lane +: 16];
      end
    end
  end

  assign load_ssn = (a0_valid_q[0] && newer(youngest_ssn, ssn_now_q)) ? youngest_ssn : ssn_now_q;

  // A store moves ssn_now at the edge that ends its transfer cycle. Its SSN comes late from the
  // pins, so it gets one compare against the result of the loads.
  assign store_youngest = store_taken[1] ? store_ssn[31:16] : store_ssn[15:0];
  assign ssn_next = ((|store_taken) && newer(store_youngest, load_ssn)) ? store_youngest : load_ssn;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ssn_now_q <= '0;
    end else begin
      ssn_now_q <= ssn_next;
    end
  end

  // OUTPUTS
  assign alloc_ready = ready_q;
  assign alloc_index = tail_q;
  assign write_valid = a0_valid_q;
  assign write_start = a0_start_q;
  assign write_ssn = a0_ssn_q;
  assign allocated_count = count_q;
  assign written_count = count_q - {5'd0, a0_count};
  assign ssn_now = ssn_now_q;
  assign event_alloc = a0_valid_q[0] ? a0_count : 3'd0;

endmodule
