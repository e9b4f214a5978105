// Reset synchronizer, asserted asynchronously and released on the second clk edge.
module lq_reset_sync (
  input  logic clk,
  input  logic async_reset_n,
  output logic sync_reset_n
);

  logic meta;  // first stage, feeds only sync_reset_n

  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      meta <= 1'b0;
      sync_reset_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      sync_reset_n <= meta;
    end
  end

endmodule
