`timescale 1ns / 1ps

package lq_tb_pkg;

  localparam int LQ_DEPTH = 128;
  localparam int REEXEC_DEPTH = 16;
  localparam logic [31:0] ID_VALUE = 32'h4C51_1080;

  // Register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_SSN = 8'h0C;
  localparam logic [7:0] REG_CNT_ALLOC = 8'h10;
  localparam logic [7:0] REG_CNT_RETIRE = 8'h14;
  localparam logic [7:0] REG_CNT_CHECK = 8'h18;
  localparam logic [7:0] REG_CNT_HELD = 8'h1C;
  localparam logic [7:0] REG_CNT_REEXEC = 8'h20;
  localparam logic [7:0] REG_CNT_MISMATCH = 8'h24;
  localparam logic [7:0] REG_CNT_VFLUSH = 8'h28;
  localparam logic [7:0] REG_CNT_CLEAR = 8'h2C;
  localparam logic [7:0] REG_CNT_WBWAIT = 8'h30;
  localparam logic [7:0] REG_CNT_URGENT = 8'h34;

  // AHB-Lite transfer types
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

  // Verdict outcomes
  localparam int RETIRE = 1;
  localparam int HELD = 2;
  localparam int FLUSH = 3;

  // STAMPS AND HASHES

  function automatic bit newer16(logic [15:0] stamp, logic [15:0] than);
    logic [15:0] distance;
    distance = stamp - than;
    return distance != 16'd0 && distance[15] == 1'b0;
  endfunction

  function automatic logic [9:0] ssbf_slot(logic [43:0] paddr);
    logic [40:0] a;
    a = paddr[43:3];
    return a[9:0] ^ a[19:10] ^ a[29:20] ^ a[39:30] ^ {9'b0, a[40]};
  endfunction

  function automatic logic [7:0] invf_slot(logic [43:0] paddr);
    logic [37:0] b;
    b = paddr[43:6];
    return b[7:0] ^ b[15:8] ^ b[23:16] ^ b[31:24] ^ {2'b0, b[37:32]};
  endfunction

  function automatic logic [63:0] byte_mask(logic [7:0] mask);
    logic [63:0] bits;
    for (int b = 0; b < 8; b++)
      bits[8*b +: 8] = {8{mask[b]}};
    return bits;
  endfunction

  function automatic bit masked_equal(logic [63:0] a, logic [63:0] b, logic [7:0] mask);
    return ((a ^ b) & byte_mask(mask)) == 64'd0;
  endfunction

  // Contents of a doubleword that no store or external write has touched
  function automatic logic [63:0] memory_default(logic [40:0] doubleword);
    logic [63:0] z;
    z = {23'd0, doubleword} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // RANDOM NUMBERS

  // Own generator, so that a seed gives the same run in every simulator.
  class lq_random;
    logic [63:0] state;

    function new(int unsigned seed);
      state = 64'h2545_F491_4F6C_DD1D ^ {32'd0, seed} * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      logic [63:0] value;
      value = next64();
      return limit == 0 ? 0 : int'(value[62:31] % limit);
    endfunction

    function bit percent(int unsigned chance);
      return below(100) < chance;
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction
  endclass

endpackage
