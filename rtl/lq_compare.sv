// Re-execution response: capture, doubleword select, masked compare and result.
module lq_compare
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // CACHE RESPONSE PORT
  input  logic dc_resp_valid,
  input  logic [SLOT_WIDTH-1:0] dc_resp_tag,
  input  logic [127:0] dc_resp_data,

  // SLOT LOOKUP
  output logic lookup_valid,
  output logic [SLOT_WIDTH-1:0] lookup_tag,
  input  index_t lookup_index,
  input  logic lookup_offset,
  input  logic [7:0] lookup_mask,
  input  logic lookup_dropped,

  // SQUASH
  input  logic squash_valid,
  input  index_t squash_index,
  input  index_t release_pointer,

  // VALUE BANK READ
  output logic value_read_valid,
  output index_t value_read_index,
  input  logic [63:0] value_read_data,

  // RESULT
  output logic rob_reexec_valid,
  output index_t rob_reexec_index,
  output logic rob_reexec_ok,
  output logic rob_flush_valid
);

  // R0: RESPONSE REGISTERS
  logic response_valid_q;
  logic [SLOT_WIDTH-1:0] response_tag_q;
  logic [127:0] response_data_q;
  logic response_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_valid_q <= 1'b0;
    end else begin
      response_valid_q <= dc_resp_valid;
    end
  end

  lq_clock_gate u_response_gate (
    .clk(clk),
    .enable(dc_resp_valid),
    .test_enable(test_enable),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_tag_q <= dc_resp_tag;
    response_data_q <= dc_resp_data;
  end

  // R0: LOOKUP AND VALUE READ
  logic live;

  assign lookup_valid = response_valid_q;
  assign lookup_tag = response_tag_q;
  assign live = response_valid_q & ~lookup_dropped & ~squash_hit(squash_valid, lookup_index, squash_index, release_pointer, LQ_DEPTH);
  assign value_read_valid = live;
  assign value_read_index = lookup_index;

  // R1 REGISTERS
  logic align_valid_q;
  index_t align_index_q;
  logic [7:0] align_mask_q;
  logic [63:0] align_data_q;
  logic align_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      align_valid_q <= 1'b0;
    end else begin
      align_valid_q <= live;
    end
  end

  lq_clock_gate u_align_gate (
    .clk(clk),
    .enable(live),
    .test_enable(test_enable),
    .gated_clk(align_clk)
  );

  always_ff @(posedge align_clk) begin
    align_index_q <= lookup_index;
    align_mask_q <= lookup_mask;
    align_data_q <= lookup_offset ? response_data_q[127:64] : response_data_q[63:0];
  end

  // R1: MASKED COMPARE
  logic match;
  logic result_valid;

  always_comb begin
    match = 1'b1;
    for (int byte_index = 0; byte_index < 8; byte_index++) begin
      if (align_mask_q[byte_index] && (align_data_q[8*byte_index +: 8] != value_read_data[8*byte_index +: 8])) begin
        match = 1'b0;
      end
    end
  end

  assign result_valid = align_valid_q & ~squash_hit(squash_valid, align_index_q, squash_index, release_pointer, LQ_DEPTH);

  // R2: RESULT REGISTERS
  logic result_valid_q;
  logic ok_q;
  logic flush_q;
  index_t result_index_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      result_valid_q <= 1'b0;
      ok_q <= 1'b0;
      flush_q <= 1'b0;
      result_index_q <= '0;
    end else begin
      result_valid_q <= result_valid;
      ok_q <= result_valid & match;
      flush_q <= result_valid & ~match;
      if (result_valid) begin
        result_index_q <= align_index_q;
      end
    end
  end

  assign rob_reexec_valid = result_valid_q;
  assign rob_reexec_index = result_index_q;
  assign rob_reexec_ok = ok_q;
  assign rob_flush_valid = flush_q;

endmodule
