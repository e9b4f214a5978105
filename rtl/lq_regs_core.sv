// Core-clock side of the register block: control, status, event counters and the answer to each request.
module lq_regs_core (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic        crossing_reset_n,  // fabric reset, seen in clk
  input  logic        scan_en,

  // Crossing
  input  logic        request_toggle,    // hclk domain
  input  logic        request_write,     // hclk domain, held
  input  logic [3:0]  request_index,     // hclk domain, held
  input  logic [1:0]  request_data,      // hclk domain, held
  output logic        answer_toggle,
  output logic [31:0] answer_data,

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

  localparam int COUNTERS = 10;
  localparam logic [3:0] CTRL_INDEX = 4'd1;
  localparam logic [3:0] STATUS_INDEX = 4'd2;
  localparam logic [3:0] SSN_INDEX = 4'd3;
  localparam logic [3:0] FIRST_COUNTER = 4'd4;

  // REQUEST CAPTURE
  logic request_seen;
  logic request_last;
  logic request_new;
  logic capture_clk;
  logic access_valid;
  logic access_write;
  logic [3:0] access_index;
  logic [1:0] access_data;

  // Three stages against two for the fabric reset, so that a request toggle caused by that reset is
  // never seen ahead of it.
  lq_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk     (clk),
    .reset_n (crossing_reset_n),
    .d       (request_toggle),
    .q       (request_seen)
  );

  always_ff @(posedge clk) begin
    if (!crossing_reset_n)
      request_last <= 1'b0;
    else
      request_last <= request_seen;
  end

  assign request_new = request_seen != request_last;

  lq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (request_new | !crossing_reset_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!crossing_reset_n) begin
      access_write <= 1'b0;
      access_index <= '0;
      access_data <= '0;
    end else begin
      access_write <= request_write;
      access_index <= request_index;
      access_data <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!crossing_reset_n | !core_reset_n)
      access_valid <= 1'b0;
    else
      access_valid <= request_new;
  end

  // ANSWER
  // In core reset every request is answered without access, so that none is carried out after the
  // release. The fabric side has already ended such an access with ERROR.
  always_ff @(posedge clk) begin
    if (!crossing_reset_n)
      answer_toggle <= 1'b0;
    else if (!core_reset_n)
      answer_toggle <= request_seen;
    else if (access_valid)
      answer_toggle <= request_last;
  end

  // CONTROL
  logic control_write;

  assign control_write = access_valid & access_write & (access_index == CTRL_INDEX);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ctrl_filter_bypass <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      clear_request <= control_write & access_data[1];
      if (control_write)
        ctrl_filter_bypass <= access_data[0];
    end
  end

  // EVENT COUNTERS
  logic [2:0] increment [COUNTERS];
  logic [31:0] register_value [16];

  assign increment[0] = event_alloc;
  assign increment[1] = {1'b0, event_retire};
  assign increment[2] = {1'b0, event_check};
  assign increment[3] = {1'b0, event_held};
  assign increment[4] = {2'b0, event_reexec};
  assign increment[5] = {2'b0, event_mismatch};
  assign increment[6] = {1'b0, event_verdict_flush};
  assign increment[7] = {2'b0, event_clear};
  assign increment[8] = {1'b0, event_wb_wait};
  assign increment[9] = {2'b0, event_urgent};

  for (genvar k = 0; k < COUNTERS; k++) begin : g_counter
    logic [31:0] count;
    logic counter_clear;
    logic counter_clk;

    assign counter_clear = access_valid & access_write & (access_index == FIRST_COUNTER + 4'(k));

    lq_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      ((increment[k] != 3'd0) | counter_clear | !core_reset_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    // A write clears the counter and drops the events of its cycle.
    always_ff @(posedge counter_clk) begin
      if (!core_reset_n | counter_clear)
        count <= '0;
      else
        count <= count + 32'(increment[k]);
    end

    assign register_value[FIRST_COUNTER + 4'(k)] = count;
  end

  // READ DATA
  logic answer_clk;

  assign register_value[0] = '0;
  assign register_value[CTRL_INDEX] = {31'b0, ctrl_filter_bypass};
  assign register_value[STATUS_INDEX] = {11'b0, status_reexec_busy, status_allocated, 7'b0, status_clear_busy};
  assign register_value[SSN_INDEX] = {ssn_committed, ssn_now};
  assign register_value[14] = '0;
  assign register_value[15] = '0;

  lq_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      ((access_valid & !access_write) | !crossing_reset_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    if (!crossing_reset_n)
      answer_data <= '0;
    else
      answer_data <= register_value[access_index];
  end

endmodule
