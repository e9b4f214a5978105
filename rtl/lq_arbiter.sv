// Data-cache read port shared between load pipe 2 and re-execution.
module lq_arbiter (
  input  logic clk,
  input  logic reset_n,
  input  logic request_valid,
  input  logic request_kept,
  input  logic lp2_req_valid,
  output logic lp2_req_grant,
  output logic dc_rx_valid,
  output logic request_sent,
  output logic event_urgent
);

  logic urgent_q;
  logic [3:0] wait_q;

  // Only this output is combinational. It is one gate from lp2_req_valid, whose pins sit beside it.
  assign dc_rx_valid = request_valid & (urgent_q | ~lp2_req_valid);
  assign request_sent = dc_rx_valid;

  // WAIT COUNT
  // The head request turns urgent after 16 cycles in which it could have been sent. A request
  // that a squash removes at that edge does not, so that the grant never falls without a read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wait_q <= 4'd0;
      urgent_q <= 1'b0;
    end else if (request_valid && !dc_rx_valid) begin
      wait_q <= wait_q + 4'd1;
      urgent_q <= (wait_q == 4'd15) & request_kept;
    end else begin
      wait_q <= 4'd0;
      urgent_q <= 1'b0;
    end
  end

  assign lp2_req_grant = ~urgent_q;
  assign event_urgent = dc_rx_valid & urgent_q;

endmodule
