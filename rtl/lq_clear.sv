// Filter stamp, wrap detection and the background clear of both filters.
module lq_clear
  import lq_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  ssn_t ssn_now,
  input  logic clear_request,

  output ssn_t stamp,
  output logic clear_zero,
  output logic init_done,
  output logic busy,

  // SSBF BANKS
  output logic [1:0] ssbf_valid,
  output logic [13:0] ssbf_word,
  output logic [1:0] ssbf_force,
  input  logic [1:0] ssbf_grant,

  // INVALIDATION FILTER
  output logic invf_valid,
  output logic [5:0] invf_word,
  input  logic invf_grant,

  output logic event_clear
);

  logic [1:0] ssbf_active_q;
  logic [6:0] ssbf_pointer_q [2];
  logic [2:0] ssbf_idle_q [2];
  logic invf_active_q;
  logic [5:0] invf_pointer_q;
  logic init_done_q;
  logic [2:0] region_q;
  logic start_q;
  ssn_t stamp_q;

  // START
  // A clear starts after reset, when ssn_now enters a new eighth of the stamp space, and on request.
  logic start;

  assign start = (ssn_now[15:13] != region_q) | clear_request;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      region_q <= 3'd0;
      start_q <= 1'b1;
    end else begin
      region_q <= ssn_now[15:13];
      start_q <= start;
    end
  end

  // STAMP
  // The stamp lags ssn_now by one cycle. A store leaves its bank queue two cycles after its
  // transfer at the earliest, when the stamp already covers the store's own SSN.
  always_ff @(posedge clk) begin
    stamp_q <= ssn_now + 16'd1;
  end

  // SSBF WALK
  // Each bank gets a forced write slot after seven cycles without one.
  for (genvar bank = 0; bank < 2; bank++) begin : g_ssbf
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        ssbf_active_q[bank] <= 1'b1;
        ssbf_pointer_q[bank] <= 7'd0;
        ssbf_idle_q[bank] <= 3'd0;
      end else if (start) begin
        ssbf_active_q[bank] <= 1'b1;
        ssbf_pointer_q[bank] <= 7'd0;
        ssbf_idle_q[bank] <= 3'd0;
      end else if (ssbf_grant[bank]) begin
        ssbf_active_q[bank] <= ssbf_pointer_q[bank] != 7'd127;
        ssbf_pointer_q[bank] <= ssbf_pointer_q[bank] + 7'd1;
        ssbf_idle_q[bank] <= 3'd0;
      end else if (ssbf_active_q[bank] && (ssbf_idle_q[bank] != 3'd7)) begin
        ssbf_idle_q[bank] <= ssbf_idle_q[bank] + 3'd1;
      end
    end

    assign ssbf_valid[bank] = ssbf_active_q[bank];
    assign ssbf_word[7*bank +: 7] = ssbf_pointer_q[bank];
    assign ssbf_force[bank] = ssbf_idle_q[bank] == 3'd7;
  end

  // INVALIDATION FILTER WALK
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      invf_active_q <= 1'b1;
      invf_pointer_q <= 6'd0;
    end else if (start) begin
      invf_active_q <= 1'b1;
      invf_pointer_q <= 6'd0;
    end else if (invf_grant) begin
      invf_active_q <= invf_pointer_q != 6'd63;
      invf_pointer_q <= invf_pointer_q + 6'd1;
    end
  end

  // FIRST CLEAR
  logic busy_now;

  assign busy_now = (|ssbf_active_q) | invf_active_q;

  // The clear that reset starts writes zero, and every later one writes the current stamp.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_done_q <= 1'b0;
    end else if (!busy_now) begin
      init_done_q <= 1'b1;
    end
  end

  // OUTPUTS
  assign stamp = stamp_q;
  assign clear_zero = ~init_done_q;
  assign init_done = init_done_q;
  assign busy = busy_now;
  assign invf_valid = invf_active_q;
  assign invf_word = invf_pointer_q;
  assign event_clear = start_q;

endmodule
