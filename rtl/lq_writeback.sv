// Write-back links, value and address bank steering, write buffers and read bypass.
module lq_writeback
  import lq_pkg::*;
#(
  parameter int LQ_DEPTH = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_enable,
  input  logic init_done,

  // LOAD PIPE LINKS
  input  logic [2:0] wb_valid,
  output logic wb_ready,
  input  logic [3*INDEX_WIDTH-1:0] wb_index,
  input  logic [3*41-1:0] wb_paddr,           // paddr[43:3] of each link
  input  logic [23:0] wb_mask,
  input  logic [191:0] wb_data,
  input  logic [2:0] wb_unresolved,

  // SQUASH
  input  logic squash_valid,
  input  index_t squash_index,
  input  index_t release_pointer,

  // ENTRY STATE
  output logic [2:0] state_valid,
  output logic [3*INDEX_WIDTH-1:0] state_index,
  output logic [2:0] state_flag,
  output logic [2:0] state_bank,

  // VALUE AND ADDRESS BANK WRITES
  output logic [1:0] bank_write_enable,
  output logic [11:0] bank_write_address,
  output logic [127:0] value_write_data,
  output logic [127:0] address_write_data,

  // ADDRESS BANK READS
  input  logic [1:0] address_read_valid,
  input  logic [2*INDEX_WIDTH-1:0] address_read_index,
  output logic [1:0] address_macro_read_enable,
  output logic [11:0] address_macro_read_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] address_macro_read_data,  // bits above the 49-bit word are never written
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2*ADDR_WORD_WIDTH-1:0] address_read_data,

  // VALUE BANK READ
  input  logic value_read_valid,
  input  index_t value_read_index,
  output logic [1:0] value_macro_read_enable,
  output logic [11:0] value_macro_read_address,
  input  logic [127:0] value_macro_read_data,
  output logic [63:0] value_read_data,

  output logic [1:0] event_wb_wait
);

  localparam int DEPTH = WB_BUFFER_DEPTH;

  // W0: LINK REGISTERS
  logic ready_q;
  logic [2:0] link_valid_q;
  index_t link_index_q [3];
  logic [40:0] link_paddr_q [3];
  logic [7:0] link_mask_q [3];
  logic [63:0] link_data_q [3];
  logic [2:0] link_unresolved_q;
  logic [2:0] accept;

  assign accept = wb_valid & {3{ready_q}};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      link_valid_q <= 3'b000;
    end else begin
      link_valid_q <= accept;
    end
  end

  for (genvar link = 0; link < 3; link++) begin : g_link
    logic link_clk;

    lq_clock_gate u_gate (
      .clk(clk),
      .enable(accept[link]),
      .test_enable(test_enable),
      .gated_clk(link_clk)
    );

    index_t index_q;
    logic [40:0] paddr_q;
    logic [7:0] mask_q;
    logic [63:0] data_q;
    logic unresolved_q;

    always_ff @(posedge link_clk) begin
      index_q <= wb_index[INDEX_WIDTH*link +: INDEX_WIDTH];
      paddr_q <= wb_paddr[41*link +: 41];
      mask_q <= wb_mask[8*link +: 8];
      data_q <= wb_data[64*link +: 64];
      unresolved_q <= wb_unresolved[link];
    end

    assign link_index_q[link] = index_q;
    assign link_paddr_q[link] = paddr_q;
    assign link_mask_q[link] = mask_q;
    assign link_data_q[link] = data_q;
    assign link_unresolved_q[link] = unresolved_q;
  end

  // Write-backs to entries that a squash in the same cycle removed are dropped.
  logic [2:0] link_live;

  always_comb begin
    for (int link = 0; link < 3; link++) begin
      link_live[link] = link_valid_q[link] & ~squash_hit(squash_valid, link_index_q[link], squash_index, release_pointer, LQ_DEPTH);
    end
  end

  // ENTRY STATE
  always_comb begin
    for (int link = 0; link < 3; link++) begin
      state_valid[link] = link_live[link];
      state_index[INDEX_WIDTH*link +: INDEX_WIDTH] = link_index_q[link];
      state_flag[link] = link_unresolved_q[link];
      state_bank[link] = ssbf_hash(link_paddr_q[link])[0];
    end
  end

  // BANKS
  logic [1:0] occupancy_ok;
  logic [63:0] value_bank_data [2];
  logic [1:0] push_total [2];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [DEPTH-1:0] entry_valid_q;
    index_t entry_index_q [DEPTH];
    logic [63:0] entry_value_q [DEPTH];
    logic [ADDR_WORD_WIDTH-1:0] entry_address_q [DEPTH];
    logic [2:0] head_q;
    logic [2:0] tail_q;
    logic [3:0] count_q;

    // incoming links of this bank, oldest link first
    logic [2:0] incoming;
    logic head_live;
    logic direct;
    logic pop;
    logic [1:0] push_count;
    logic [2:0] push_link [3];
    logic [1:0] first_link;
    logic [3:0] count_next;

    always_comb begin
      for (int link = 0; link < 3; link++) begin
        incoming[link] = link_live[link] & (link_index_q[link][0] == bank[0]);
      end
    end

    assign first_link = incoming[0] ? 2'd0 : (incoming[1] ? 2'd1 : 2'd2);
    assign pop = count_q != 4'd0;
    assign head_live = pop & entry_valid_q[head_q];

    // The macro takes the buffer head, else the oldest incoming link.
    assign direct = ~head_live & (incoming != 3'b000);

    // links that go into the buffer, in order
    always_comb begin
      logic skip;
      push_count = 2'd0;
      skip = direct;
      for (int slot = 0; slot < 3; slot++) begin
        push_link[slot] = 3'b000;
      end
      for (int link = 0; link < 3; link++) begin
        if (incoming[link]) begin
          if (skip) begin
            skip = 1'b0;
          end else begin
            push_link[push_count][link] = 1'b1;
            push_count = push_count + 2'd1;
          end
        end
      end
    end

    assign count_next = count_q - 4'(pop) + 4'(push_count);
    assign push_total[bank] = push_count;

    // BUFFER ENTRIES
    logic [DEPTH-1:0] entry_push;
    logic [1:0] entry_source [DEPTH];

    always_comb begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        entry_push[entry] = 1'b0;
        entry_source[entry] = 2'd0;
        for (int slot = 0; slot < 3; slot++) begin
          if ((push_link[slot] != 3'b000) && (3'(entry) == 3'(tail_q + 3'(slot)))) begin
            entry_push[entry] = 1'b1;
            entry_source[entry] = push_link[slot][0] ? 2'd0 : (push_link[slot][1] ? 2'd1 : 2'd2);
          end
        end
      end
    end

    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_clk;

      lq_clock_gate u_gate (
        .clk(clk),
        .enable(entry_push[entry]),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      index_t index_q;
      logic [63:0] value_q;
      logic [ADDR_WORD_WIDTH-1:0] address_q;

      always_ff @(posedge entry_clk) begin
        index_q <= link_index_q[entry_source[entry]];
        value_q <= link_data_q[entry_source[entry]];
        address_q <= {link_mask_q[entry_source[entry]], link_paddr_q[entry_source[entry]]};
      end

      assign entry_index_q[entry] = index_q;
      assign entry_value_q[entry] = value_q;
      assign entry_address_q[entry] = address_q;

      always_ff @(posedge clk) begin
        if (!reset_n) begin
          entry_valid_q[entry] <= 1'b0;
        end else if (entry_push[entry]) begin
          entry_valid_q[entry] <= 1'b1;
        end else if (pop && (head_q == 3'(entry))) begin
          entry_valid_q[entry] <= 1'b0;
        end else if (squash_hit(squash_valid, entry_index_q[entry], squash_index, release_pointer, LQ_DEPTH)) begin
          entry_valid_q[entry] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_q <= 3'd0;
        tail_q <= 3'd0;
        count_q <= 4'd0;
      end else begin
        head_q <= head_q + 3'(pop);
        tail_q <= tail_q + 3'(push_count);
        count_q <= count_next;
      end
    end

    // MACRO WRITE
    always_comb begin
      bank_write_enable[bank] = head_live | direct;
      if (head_live) begin
        bank_write_address[6*bank +: 6] = entry_index_q[head_q][6:1];
        value_write_data[64*bank +: 64] = entry_value_q[head_q];
        address_write_data[64*bank +: 64] = {15'd0, entry_address_q[head_q]};
      end else begin
        bank_write_address[6*bank +: 6] = link_index_q[first_link][6:1];
        value_write_data[64*bank +: 64] = link_data_q[first_link];
        address_write_data[64*bank +: 64] = {15'd0, link_mask_q[first_link], link_paddr_q[first_link]};
      end
    end

    // READY TERM
    // The next W0 can bring three more to this bank, and one leaves each cycle.
    logic [1:0] pin_count;

    assign pin_count = 2'(accept[0] & (wb_index[0] == bank[0])) + 2'(accept[1] & (wb_index[INDEX_WIDTH] == bank[0])) + 2'(accept[2] & (wb_index[2*INDEX_WIDTH] == bank[0]));
    assign occupancy_ok[bank] = (count_next + 4'(pin_count)) <= 4'd7;

    // READ BYPASS
    // A word still in the buffer, or leaving it in this cycle, is taken from the buffer because
    // the macro returns the old word for a read and write in one cycle.
    logic address_hit;
    logic [ADDR_WORD_WIDTH-1:0] address_bypass;
    logic address_hit_q;
    logic [ADDR_WORD_WIDTH-1:0] address_bypass_q;
    logic value_hit;
    logic [63:0] value_bypass;
    logic value_hit_q;
    logic [63:0] value_bypass_q;
    index_t address_index;

    assign address_index = address_read_index[INDEX_WIDTH*bank +: INDEX_WIDTH];

    always_comb begin
      address_hit = 1'b0;
      address_bypass = '0;
      value_hit = 1'b0;
      value_bypass = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        if (entry_valid_q[entry] && (entry_index_q[entry] == address_index)) begin
          address_hit = 1'b1;
          address_bypass = address_bypass | entry_address_q[entry];
        end
        if (entry_valid_q[entry] && (entry_index_q[entry] == value_read_index)) begin
          value_hit = 1'b1;
          value_bypass = value_bypass | entry_value_q[entry];
        end
      end
    end

    always_ff @(posedge clk) begin
      address_hit_q <= address_hit;
      value_hit_q <= value_hit;
    end

    logic address_bypass_clk;
    logic value_bypass_clk;

    lq_clock_gate u_address_bypass_gate (
      .clk(clk),
      .enable(address_read_valid[bank]),
      .test_enable(test_enable),
      .gated_clk(address_bypass_clk)
    );

    lq_clock_gate u_value_bypass_gate (
      .clk(clk),
      .enable(value_read_valid),
      .test_enable(test_enable),
      .gated_clk(value_bypass_clk)
    );

    always_ff @(posedge address_bypass_clk) begin
      address_bypass_q <= address_bypass;
    end

    always_ff @(posedge value_bypass_clk) begin
      value_bypass_q <= value_bypass;
    end

    assign address_macro_read_enable[bank] = address_read_valid[bank];
    assign address_macro_read_address[6*bank +: 6] = address_index[6:1];
    assign address_read_data[ADDR_WORD_WIDTH*bank +: ADDR_WORD_WIDTH] = address_hit_q ? address_bypass_q : address_macro_read_data[64*bank +: ADDR_WORD_WIDTH];

    assign value_macro_read_enable[bank] = value_read_valid & (value_read_index[0] == bank[0]);
    assign value_macro_read_address[6*bank +: 6] = value_read_index[6:1];

    assign value_bank_data[bank] = value_hit_q ? value_bypass_q : value_macro_read_data[64*bank +: 64];
  end

  // VALUE READ SELECT
  logic value_bank_q;

  always_ff @(posedge clk) begin
    value_bank_q <= value_read_index[0];
  end

  assign value_read_data = value_bank_q ? value_bank_data[1] : value_bank_data[0];

  // READY
  logic ready_next;

  assign ready_next = init_done & (&occupancy_ok);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign wb_ready = ready_q;
  assign event_wb_wait = push_total[0] + push_total[1];

endmodule
