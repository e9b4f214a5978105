// Flop array of per-entry stamp, flag, SSBF bank and retire state.
module lq_entries
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,

  // ALLOCATION WRITE
  input  logic [3:0] alloc_valid,
  input  index_t alloc_start,
  input  logic [63:0] alloc_ssn,

  // WRITE-BACK STATE
  input  logic [2:0] wb_valid,
  input  logic [3*INDEX_WIDTH-1:0] wb_index,
  input  logic [2:0] wb_flag,
  input  logic [2:0] wb_bank,

  // RETIRE MARKS
  input  logic [3:0] retire_valid,
  input  logic [4*INDEX_WIDTH-1:0] retire_index,

  // CHECK POINTER READ
  input  logic [LQ_DEPTH-1:0] check_pointer,
  output logic [2:0] check_flag,
  output logic [2:0] check_bank,
  output logic [3*SSN_WIDTH-1:0] check_stamp,

  // RELEASE POINTER READ
  input  logic [LQ_DEPTH-1:0] release_pointer,
  output logic [2:0] release_retired
);

  localparam int GROUP_SIZE = 8;
  localparam int GROUPS = (LQ_DEPTH + GROUP_SIZE - 1) / GROUP_SIZE;

  logic [SSN_WIDTH-1:0] stamp [LQ_DEPTH];
  logic [LQ_DEPTH-1:0] flag;
  logic [LQ_DEPTH-1:0] bank;
  logic [LQ_DEPTH-1:0] retired;

  // ALLOCATION SELECT
  logic [LQ_DEPTH-1:0] start_onehot;
  logic [LQ_DEPTH-1:0] alloc_lane [4];
  logic [LQ_DEPTH-1:0] alloc_write;

  assign start_onehot = index_decode(alloc_start)[LQ_DEPTH-1:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int entry = 0; entry < LQ_DEPTH; entry++) begin
        alloc_lane[lane][entry] = alloc_valid[lane] & start_onehot[(entry - lane + LQ_DEPTH) % LQ_DEPTH];
      end
    end
  end

  assign alloc_write = alloc_lane[0] | alloc_lane[1] | alloc_lane[2] | alloc_lane[3];

  // Lane k lands on entries k apart from the start, so with a depth that is a multiple of four the
  // lane of an entry follows from its index modulo four and one rotated bus serves each residue.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SSN_WIDTH-1:0] residue_ssn [4];       // unused when the depth is not a multiple of four
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] start_residue;

  assign start_residue = alloc_start[1:0];

  always_comb begin
    for (int residue = 0; residue < 4; residue++) begin
      logic [1:0] lane;
      lane = 2'(residue) - start_residue;
      residue_ssn[residue] = alloc_ssn[16*lane +: 16];
    end
  end

  // WRITE-BACK AND RETIRE DECODE
  logic [LQ_DEPTH-1:0] wb_write;
  logic [LQ_DEPTH-1:0] wb_flag_bit;
  logic [LQ_DEPTH-1:0] wb_bank_bit;
  logic [LQ_DEPTH-1:0] retire_set;

  always_comb begin
    wb_write = '0;
    wb_flag_bit = '0;
    wb_bank_bit = '0;
    for (int link = 0; link < 3; link++) begin
      logic [LQ_DEPTH-1:0] hit;
      hit = index_decode(wb_index[INDEX_WIDTH*link +: INDEX_WIDTH])[LQ_DEPTH-1:0] & {LQ_DEPTH{wb_valid[link]}};
      wb_write = wb_write | hit;
      wb_flag_bit = wb_flag_bit | (hit & {LQ_DEPTH{wb_flag[link]}});
      wb_bank_bit = wb_bank_bit | (hit & {LQ_DEPTH{wb_bank[link]}});
    end
  end

  always_comb begin
    retire_set = '0;
    for (int lane = 0; lane < 4; lane++) begin
      retire_set = retire_set | (index_decode(retire_index[INDEX_WIDTH*lane +: INDEX_WIDTH])[LQ_DEPTH-1:0] & {LQ_DEPTH{retire_valid[lane]}});
    end
  end

  // GROUP CLOCK GATES
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clk;

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_enable[group] = ~reset_n;
      for (int offset = 0; offset < GROUP_SIZE; offset++) begin
        if (group * GROUP_SIZE + offset < LQ_DEPTH) begin
          group_enable[group] = group_enable[group] | alloc_write[group*GROUP_SIZE+offset] | wb_write[group*GROUP_SIZE+offset] | retire_set[group*GROUP_SIZE+offset];
        end
      end
    end
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_gate
    lq_clock_gate u_gate (
      .clk(clk),
      .enable(group_enable[group]),
      .test_enable(test_enable),
      .gated_clk(group_clk[group])
    );
  end

  // ENTRY REGISTERS
  for (genvar entry = 0; entry < LQ_DEPTH; entry++) begin : g_entry
    logic [SSN_WIDTH-1:0] stamp_next;

    if (LQ_DEPTH % 4 == 0) begin : g_residue
      assign stamp_next = residue_ssn[entry % 4];
    end else begin : g_lane
      always_comb begin
        stamp_next = '0;
        for (int lane = 0; lane < 4; lane++) begin
          stamp_next = stamp_next | (alloc_ssn[16*lane +: 16] & {SSN_WIDTH{alloc_lane[lane][entry]}});
        end
      end
    end

    ssn_t stamp_q;
    logic flag_q;
    logic bank_q;
    logic retired_q;

    always_ff @(posedge group_clk[entry / GROUP_SIZE]) begin
      if (alloc_write[entry]) begin
        stamp_q <= stamp_next;
      end
      if (wb_write[entry]) begin
        flag_q <= wb_flag_bit[entry];
        bank_q <= wb_bank_bit[entry];
      end
      if (!reset_n) begin
        retired_q <= 1'b0;
      end else if (alloc_write[entry]) begin
        retired_q <= 1'b0;
      end else if (retire_set[entry]) begin
        retired_q <= 1'b1;
      end
    end

    assign stamp[entry] = stamp_q;
    assign flag[entry] = flag_q;
    assign bank[entry] = bank_q;
    assign retired[entry] = retired_q;
  end

  // CHECK POINTER READ
  logic [LQ_DEPTH-1:0] check_select [3];
  logic [LQ_DEPTH-1:0] stamp_column [SSN_WIDTH];

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      for (int entry = 0; entry < LQ_DEPTH; entry++) begin
        check_select[position][entry] = check_pointer[(entry - position + LQ_DEPTH) % LQ_DEPTH];
      end
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < SSN_WIDTH; bit_index++) begin
      for (int entry = 0; entry < LQ_DEPTH; entry++) begin
        stamp_column[bit_index][entry] = stamp[entry][bit_index];
      end
    end
  end

  always_comb begin
    for (int position = 0; position < 3; position++) begin
      check_flag[position] = |(check_select[position] & flag);
      check_bank[position] = |(check_select[position] & bank);
      for (int bit_index = 0; bit_index < SSN_WIDTH; bit_index++) begin
        check_stamp[SSN_WIDTH*position+bit_index] = |(check_select[position] & stamp_column[bit_index]);
      end
    end
  end

  // RELEASE POINTER READ
  always_comb begin
    for (int position = 0; position < 3; position++) begin
      logic [LQ_DEPTH-1:0] release_select;
      for (int entry = 0; entry < LQ_DEPTH; entry++) begin
        release_select[entry] = release_pointer[(entry - position + LQ_DEPTH) % LQ_DEPTH];
      end
      release_retired[position] = |(release_select & retired);
    end
  end

endmodule
