// Invalidation capture and the write port of both invalidation-filter copies.
module lq_invf
  import lq_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // INVALIDATION PORT
  input  logic inv_valid,
  input  logic [37:0] inv_paddr,               // paddr[43:6]

  // STAMP AND CLEAR
  input  ssn_t stamp,
  input  logic clear_zero,
  input  logic clear_valid,
  input  logic [5:0] clear_word,
  output logic clear_grant,

  // MACRO WRITE PORT, SHARED BY BOTH COPIES
  output logic write_enable,
  output logic [5:0] write_address,
  output logic [63:0] write_data,
  output logic [63:0] write_mask,

  // STAMP NOT YET WRITTEN
  output logic pending_valid,
  output logic [7:0] pending_hash
);

  // CAPTURE REGISTER
  logic capture_valid_q;
  logic [37:0] capture_paddr_q;
  logic capture_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= inv_valid;
    end
  end

  lq_clock_gate u_gate (
    .clk(clk),
    .enable(inv_valid),
    .test_enable(test_enable),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_paddr_q <= inv_paddr;
  end

  logic [7:0] capture_hash;

  assign capture_hash = invf_hash(capture_paddr_q);

  // WRITE PORT
  // Invalidations win the port and the clear takes idle cycles. The clear after reset is the
  // exception: no load is allocated before it ends, so an invalidation then has nothing to mark.
  logic invalidation_write;

  assign clear_grant = clear_valid & (~capture_valid_q | clear_zero);
  assign invalidation_write = capture_valid_q & ~clear_grant;

  always_comb begin
    write_enable = clear_grant | invalidation_write;
    if (clear_grant) begin
      write_address = clear_word;
      write_mask = {64{1'b1}};
      write_data = clear_zero ? 64'd0 : {4{stamp}};
    end else begin
      write_address = capture_hash[5:0];
      write_mask = 64'(16'hffff) << (16 * capture_hash[7:6]);
      write_data = {4{stamp}};
    end
  end

  assign pending_valid = invalidation_write;
  assign pending_hash = capture_hash;

endmodule
