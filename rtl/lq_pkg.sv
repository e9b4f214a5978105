// Widths, index arithmetic and filter hashes shared by the load queue units.
package lq_pkg;

  localparam int INDEX_WIDTH = 7;
  localparam int SSN_WIDTH = 16;
  localparam int REEXEC_DEPTH = 16;
  localparam int SLOT_WIDTH = 4;
  localparam int ADDR_WORD_WIDTH = 49;    // paddr[43:3] and byte mask
  localparam int WB_BUFFER_DEPTH = 8;
  localparam int SSBF_QUEUE_DEPTH = 4;

  typedef logic [INDEX_WIDTH-1:0] index_t;
  typedef logic [SSN_WIDTH-1:0] ssn_t;

  // Verdict kinds in the check pipeline
  typedef enum logic [1:0] {
    KIND_RETIRE = 2'd0,
    KIND_CHECK = 2'd1,
    KIND_HOLD = 2'd2,
    KIND_HOLD_NO_ADDRESS = 2'd3
  } kind_t;

  // SSBF slot of paddr[43:3]
  function automatic logic [9:0] ssbf_hash(input logic [40:0] a);
    ssbf_hash = a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {9'b0, a[40]};
  endfunction

  // Invalidation-filter slot of paddr[43:6]
  function automatic logic [7:0] invf_hash(input logic [37:0] b);
    invf_hash = b[7:0] ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b0, b[37:32]};
  endfunction

  // Stamp f is newer than stamp s
  function automatic logic newer(input ssn_t f, input ssn_t s);
    ssn_t difference;
    difference = f - s;
    newer = ~difference[SSN_WIDTH-1] & (difference != '0);
  endfunction

  // (base + step) mod depth, for a step below depth
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic index_t index_add(input index_t base, input logic [2:0] step, input int depth);
    logic [INDEX_WIDTH:0] sum;
    logic [INDEX_WIDTH:0] limit;
    limit = (INDEX_WIDTH+1)'(depth);
    sum = {1'b0, base} + {{(INDEX_WIDTH-2){1'b0}}, step};
    if (sum >= limit) begin
      sum = sum - limit;
    end
    index_add = sum[INDEX_WIDTH-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Entries from base up to x, modulo depth
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic index_t index_distance(input index_t x, input index_t base, input int depth);
    logic [INDEX_WIDTH:0] difference;
    difference = {1'b0, x} - {1'b0, base};
    if (x < base) begin
      difference = difference + (INDEX_WIDTH+1)'(depth);
    end
    index_distance = difference[INDEX_WIDTH-1:0];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Entry x is removed by a squash from entry first, with base the oldest live entry
  function automatic logic squashed(input index_t x, input index_t first, input index_t base, input int depth);
    squashed = index_distance(x, base, depth) >= index_distance(first, base, depth);
  endfunction

  // A squash in this cycle removes entry x
  function automatic logic squash_hit(input logic valid, input index_t x, input index_t first, input index_t base, input int depth);
    squash_hit = valid & squashed(x, first, base, depth);
  endfunction

  // A squash on the pins removes entry x, with base the oldest live entry. The late index meets
  // two compares side by side rather than a subtraction.
  function automatic logic squash_pin_hit(input logic valid, input index_t x, input index_t first, input index_t base);
    logic from_base;
    logic up_to_x;
    from_base = first >= base;
    up_to_x = first <= x;
    if (x >= base) begin
      squash_pin_hit = valid & from_base & up_to_x;
    end else begin
      squash_pin_hit = valid & (from_base | up_to_x);
    end
  endfunction

  // One-hot code of an index
  function automatic logic [127:0] index_decode(input index_t x);
    index_decode = 128'd1 << x;
  endfunction

endpackage
