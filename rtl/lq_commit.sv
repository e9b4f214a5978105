// Check and release pointers, squash port and the commit ready.
module lq_commit
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic init_done,

  // ROB PORT
  input  logic [2:0] rob_commit_valid,
  output logic rob_commit_ready,
  input  logic rob_squash_valid,
  input  index_t rob_squash_index,

  // SQUASH, REGISTERED
  output logic squash_valid,
  output index_t squash_index,

  // CHECK POINTER
  output logic [2:0] request_valid,
  output logic [3*INDEX_WIDTH-1:0] request_index,
  output logic [LQ_DEPTH-1:0] check_onehot,
  input  logic [2:0] check_flag,

  // RELEASE
  output index_t release_pointer,
  output logic [LQ_DEPTH-1:0] release_onehot,
  input  logic [2:0] release_retired,
  input  logic [7:0] written_count,
  output logic [1:0] release_count,

  // READY TERMS
  input  logic [2:0] carry_next_count,
  input  logic [3:0] flagged_in_flight,
  input  logic [4:0] slots_kept,
  input  logic [1:0] slots_leaving
);

  logic ready_q;
  logic squash_valid_q;
  index_t squash_index_q;
  index_t check_q;
  logic check_lap_q;
  logic [LQ_DEPTH-1:0] check_onehot_q;
  index_t release_q;
  logic release_lap_q;
  logic [LQ_DEPTH-1:0] release_onehot_q;

  // SQUASH PORT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      squash_valid_q <= 1'b0;
      squash_index_q <= '0;
    end else begin
      squash_valid_q <= rob_squash_valid;
      squash_index_q <= rob_squash_index;
    end
  end

  // REQUESTS ON THE PINS
  logic [2:0] accept;
  logic [1:0] accept_count;

  assign accept = rob_commit_valid & {3{ready_q}};

  always_comb begin
    if (accept[2]) begin
      accept_count = 2'd3;
    end else if (accept[1]) begin
      accept_count = 2'd2;
    end else if (accept[0]) begin
      accept_count = 2'd1;
    end else begin
      accept_count = 2'd0;
    end
  end

  // CHECK POINTER
  // Each pointer carries a lap bit, so that equal check and release indices tell all loads
  // requested from none.
  index_t check_step [4];
  logic [3:0] check_lap_step;
  logic [LQ_DEPTH-1:0] check_rotated [4];
  logic all_requested;
  logic check_beyond;
  logic squash_lap;

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      check_step[step] = index_add(check_q, 3'(step), LQ_DEPTH);
      check_lap_step[step] = check_lap_q ^ (check_step[step] < check_q);
      for (int entry = 0; entry < LQ_DEPTH; entry++) begin
        check_rotated[step][entry] = check_onehot_q[(entry - step + LQ_DEPTH) % LQ_DEPTH];
      end
    end
  end

  assign all_requested = (check_lap_q != release_lap_q) & (check_q == release_q);
  assign check_beyond = all_requested | (index_distance(check_q, release_q, LQ_DEPTH) > index_distance(squash_index_q, release_q, LQ_DEPTH));
  assign squash_lap = release_lap_q ^ (squash_index_q < release_q);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      check_q <= '0;
      check_lap_q <= 1'b0;
      check_onehot_q <= LQ_DEPTH'(1);
    end else if (squash_valid_q && check_beyond) begin
      check_q <= squash_index_q;
      check_lap_q <= squash_lap;
      check_onehot_q <= index_decode(squash_index_q)[LQ_DEPTH-1:0];
    end else begin
      check_q <= check_step[accept_count];
      check_lap_q <= check_lap_step[accept_count];
      check_onehot_q <= check_rotated[accept_count];
    end
  end

  // RELEASE POINTER
  logic [1:0] release_limit;
  logic [1:0] release_run;
  index_t release_step [4];
  logic [LQ_DEPTH-1:0] release_rotated [4];

  always_comb begin
    if (release_retired[0] && release_retired[1] && release_retired[2]) begin
      release_run = 2'd3;
    end else if (release_retired[0] && release_retired[1]) begin
      release_run = 2'd2;
    end else if (release_retired[0]) begin
      release_run = 2'd1;
    end else begin
      release_run = 2'd0;
    end
  end

  // Retire marks beyond the written tail are stale, from entries that a squash removed.
  assign release_limit = (written_count > 8'd3) ? 2'd3 : written_count[1:0];
  assign release_count = (release_run < release_limit) ? release_run : release_limit;

  always_comb begin
    for (int step = 0; step < 4; step++) begin
      release_step[step] = index_add(release_q, 3'(step), LQ_DEPTH);
      for (int entry = 0; entry < LQ_DEPTH; entry++) begin
        release_rotated[step][entry] = release_onehot_q[(entry - step + LQ_DEPTH) % LQ_DEPTH];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_q <= '0;
      release_lap_q <= 1'b0;
      release_onehot_q <= LQ_DEPTH'(1);
    end else begin
      release_q <= release_step[release_count];
      release_lap_q <= release_lap_q ^ (release_step[release_count] < release_q);
      release_onehot_q <= release_rotated[release_count];
    end
  end

  // COMMIT READY
  // Every flagged load in flight or on the pins may need a re-execution slot, and slots released
  // in this cycle count as free. Only two are kept for the next cycle's three requests, so that
  // a full queue can still be reached at the ports and then costs at most one flush verdict.
  localparam int NEXT_RESERVE = 2;

  logic [1:0] pin_flagged;
  logic [5:0] space_needed [4];
  logic [5:0] space_limit;
  logic [3:0] space_ok;
  logic [3:0] pressure_ok;
  logic ready_next;

  assign pin_flagged = 2'(accept[0] & check_flag[0]) + 2'(accept[1] & check_flag[1]) + 2'(accept[2] & check_flag[2]);
  assign space_limit = 6'(REEXEC_DEPTH) + 6'(slots_leaving);

  always_comb begin
    for (int count = 0; count < 4; count++) begin
      space_needed[count] = 6'(slots_kept) + 6'(flagged_in_flight) + 6'(count) + 6'(NEXT_RESERVE);
      space_ok[count] = space_needed[count] <= space_limit;
      pressure_ok[count] = (3'(carry_next_count) + 3'(count)) <= 3'd3;
    end
  end

  assign ready_next = init_done & space_ok[pin_flagged] & pressure_ok[accept_count];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // OUTPUTS
  assign rob_commit_ready = ready_q;
  assign squash_valid = squash_valid_q;
  assign squash_index = squash_index_q;
  assign request_valid = accept;
  assign request_index = {check_step[2], check_step[1], check_step[0]};
  assign check_onehot = check_onehot_q;
  assign release_pointer = release_q;
  assign release_onehot = release_onehot_q;

endmodule
