// AHB-Lite slave of the register block, holding ID and the fabric side of the register crossing.
module lq_ahb_slave #(
  parameter int LQ_DEPTH = 128
) (
  input  logic        hclk,
  input  logic        fabric_reset_n,  // hresetn, released synchronously to hclk
  input  logic        core_ready,      // core out of reset, seen in hclk
  input  logic        scan_en,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [1:0]  ahb_hwdata,      // only CTRL takes write data
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // Crossing
  output logic        request_toggle,
  output logic        request_write,
  output logic [3:0]  request_index,
  output logic [1:0]  request_data,
  input  logic        answer_toggle,   // clk domain
  input  logic [31:0] answer_data      // clk domain, held
);

  localparam logic [31:0] ID_VALUE = {16'h4C51, 8'd16, 8'(LQ_DEPTH % 256)};
  localparam logic [5:0] LAST_INDEX = 6'd13;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  typedef enum logic [1:0] {
    READY,
    ISSUE,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  state_t state_next;
  logic access_write;
  logic [3:0] access_index;
  logic answer_seen;
  logic busy;
  logic issue;
  logic capture;
  logic request_clk;
  logic read_clk;

  // ADDRESS PHASE DECODE
  logic address_valid;
  logic word_access;
  logic [5:0] register_index;
  logic id_register;
  logic access_error;
  logic id_read;

  assign address_valid = ahb_hsel & ((ahb_htrans == NONSEQ) | (ahb_htrans == SEQ)) & ahb_hready;
  assign word_access = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign register_index = ahb_haddr[7:2];
  assign id_register = register_index == 6'd0;
  assign access_error = !word_access | (register_index > LAST_INDEX) | (!id_register & !core_ready);
  assign id_read = address_valid & word_access & id_register & !ahb_hwrite;

  // ANSWER SYNCHRONIZER
  // Three stages against two for core_ready, so that an answer caused by a core reset is never
  // seen ahead of that reset.
  lq_sync #(
    .STAGES (3)
  ) u_answer_sync (
    .clk     (hclk),
    .reset_n (fabric_reset_n),
    .d       (answer_toggle),
    .q       (answer_seen)
  );

  // A request is outstanding until its answer toggle returns, also after its access ended in ERROR.
  assign busy = answer_seen != request_toggle;

  // TRANSFER STATE
  always_comb begin
    state_next = state;
    issue = 1'b0;
    capture = 1'b0;
    case (state)
      READY: begin
        if (address_valid & access_error)
          state_next = ERROR;
        else if (address_valid & !id_register)
          state_next = ISSUE;
      end
      ISSUE: begin
        if (!core_ready)
          state_next = ERROR;
        else if (!busy) begin
          state_next = WAIT;
          issue = 1'b1;
        end
      end
      WAIT: begin
        if (!core_ready)
          state_next = ERROR;
        else if (!busy) begin
          state_next = READY;
          capture = !access_write;
        end
      end
      default: state_next = READY;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!fabric_reset_n) begin
      state <= READY;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      access_write <= 1'b0;
      access_index <= '0;
      request_toggle <= 1'b0;
    end else begin
      state <= state_next;
      ahb_hreadyout <= state_next == READY;
      ahb_hresp <= (state_next == ERROR) | (state == ERROR);
      if ((state == READY) & address_valid) begin
        access_write <= ahb_hwrite;
        access_index <= register_index[3:0];
      end
      if (issue)
        request_toggle <= !request_toggle;
    end
  end

  // HELD REQUEST
  lq_clock_gate u_request_gate (
    .clk         (hclk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  // Write data is taken at issue, which is legal because the master holds it through the wait states.
  // The held request has no reset. The core side can capture it at any time, and a reset that
  // cleared only part of it there would carry out a mixed request.
  always_ff @(posedge request_clk) begin
    request_write <= access_write;
    request_index <= access_index;
    request_data <= ahb_hwdata;
  end

  // READ DATA
  lq_clock_gate u_read_gate (
    .clk         (hclk),
    .enable      (id_read | capture | !fabric_reset_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!fabric_reset_n)
      ahb_hrdata <= '0;
    else if (capture)
      ahb_hrdata <= answer_data;
    else
      ahb_hrdata <= ID_VALUE;
  end

endmodule
