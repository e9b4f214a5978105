`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CLK_PERIOD_NS = 1.176;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real RESET_NS = 4 * HCLK_PERIOD_NS;   // four cycles of both clocks
  localparam int CYCLES = 600;

  // INPUTS
  logic [2:0] rob_commit_valid = '0;
  logic rob_squash_valid = 1'b0;
  logic [6:0] rob_squash_index = '0;
  logic [3:0] alloc_valid = '0;
  logic [63:0] alloc_ssn = '0;
  logic stc0_valid = 1'b0;
  logic stc1_valid = 1'b0;
  logic [40:0] stc0_paddr = '0;
  logic [40:0] stc1_paddr = '0;
  logic [15:0] stc0_ssn = '0;
  logic [15:0] stc1_ssn = '0;
  logic inv_valid = 1'b0;
  logic [37:0] inv_paddr = '0;
  logic wb0_valid = 1'b0;
  logic [6:0] wb0_index = '0;
  logic [43:0] wb0_paddr = '0;
  logic [7:0] wb0_mask = '0;
  logic [63:0] wb0_data = '0;
  logic wb0_unresolved = 1'b0;
  logic wb1_valid = 1'b0;
  logic [6:0] wb1_index = '0;
  logic [43:0] wb1_paddr = '0;
  logic [7:0] wb1_mask = '0;
  logic [63:0] wb1_data = '0;
  logic wb1_unresolved = 1'b0;
  logic wb2_valid = 1'b0;
  logic [6:0] wb2_index = '0;
  logic [43:0] wb2_paddr = '0;
  logic [7:0] wb2_mask = '0;
  logic [63:0] wb2_data = '0;
  logic wb2_unresolved = 1'b0;
  logic lp2_req_valid = 1'b0;
  logic dc_resp_valid = 1'b0;
  logic [3:0] dc_resp_tag = '0;
  logic [127:0] dc_resp_data = '0;
  logic clk = 1'b0;
  logic rst_n;
  logic hclk = 1'b0;
  logic hresetn;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // OUTPUTS
  wire rob_commit_ready;
  wire [2:0] rob_verdict_valid;
  wire [20:0] rob_verdict_index;
  wire [2:0] rob_verdict_retire;
  wire [2:0] rob_verdict_flush;
  wire rob_reexec_valid;
  wire [6:0] rob_reexec_index;
  wire rob_reexec_ok;
  wire rob_flush_valid;
  wire [6:0] rob_flush_index;
  wire alloc_ready;
  wire [6:0] alloc_index;
  wire stc_ready;
  wire wb0_ready;
  wire wb1_ready;
  wire wb2_ready;
  wire lp2_req_grant;
  wire dc_rx_valid;
  wire [39:0] dc_rx_paddr;
  wire [3:0] dc_rx_tag;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [15:0] scan_out;

  saramacca_lq dut (.*);

  // CLOCKS
  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // CONTROL OUTPUTS
  localparam int CORE_BITS = 41;
  localparam int FABRIC_BITS = 2;

  wire [CORE_BITS-1:0] core_control = {
    rob_commit_ready, rob_verdict_valid, rob_verdict_index, rob_verdict_retire,
    rob_verdict_flush, rob_reexec_valid, rob_reexec_ok, rob_flush_valid, alloc_ready,
    stc_ready, wb0_ready, wb1_ready, wb2_ready, lp2_req_grant, dc_rx_valid
  };
  wire [FABRIC_BITS-1:0] fabric_control = {ahb_hreadyout, ahb_hresp};

  function automatic string core_names();
    string names;
    names = "";
    if ($isunknown(rob_commit_ready)) names = {names, " rob_commit_ready"};
    if ($isunknown(rob_verdict_valid)) names = {names, " rob_verdict_valid"};
    if ($isunknown(rob_verdict_index)) names = {names, " rob_verdict_index"};
    if ($isunknown(rob_verdict_retire)) names = {names, " rob_verdict_retire"};
    if ($isunknown(rob_verdict_flush)) names = {names, " rob_verdict_flush"};
    if ($isunknown(rob_reexec_valid)) names = {names, " rob_reexec_valid"};
    if ($isunknown(rob_reexec_ok)) names = {names, " rob_reexec_ok"};
    if ($isunknown(rob_flush_valid)) names = {names, " rob_flush_valid"};
    if ($isunknown(alloc_ready)) names = {names, " alloc_ready"};
    if ($isunknown(stc_ready)) names = {names, " stc_ready"};
    if ($isunknown(wb0_ready)) names = {names, " wb0_ready"};
    if ($isunknown(wb1_ready)) names = {names, " wb1_ready"};
    if ($isunknown(wb2_ready)) names = {names, " wb2_ready"};
    if ($isunknown(lp2_req_grant)) names = {names, " lp2_req_grant"};
    if ($isunknown(dc_rx_valid)) names = {names, " dc_rx_valid"};
    return names;
  endfunction

  function automatic string fabric_names();
    string names;
    names = "";
    if ($isunknown(ahb_hreadyout)) names = {names, " ahb_hreadyout"};
    if ($isunknown(ahb_hresp)) names = {names, " ahb_hresp"};
    return names;
  endfunction

  // RESETS
  // Both resets are low from power-up for the minimum width and rise between
  // clock edges.
  initial begin
    rst_n = 1'b0;
    hresetn = 1'b0;
    #0.2;
    if (!$isunknown({core_control, fabric_control}))
      $fatal(1, "XCHECK FAIL: control outputs known before any clock edge, the run did not start unknown");
    #(RESET_NS - 0.2);
    rst_n = 1'b1;
    hresetn = 1'b1;
  end

  // SAMPLING
  // Outputs are sampled at each falling edge, which holds what the next rising
  // edge receives. In clk, edge 1 after the release sets the synchronizer's
  // first stage and edge 2 its output, so every reset register has taken its
  // value by edge 2. The clk check starts with the sample after edge 2.
  // The slave takes hresetn directly, so its registers take their reset
  // values at the first hclk edge in reset, and the hclk check starts there.
  localparam int FIRST_CHECKED_EDGE = 2;
  localparam int FIRST_CHECKED_FABRIC_EDGE = 1;

  int core_errors = 0;
  int fabric_errors = 0;
  int core_samples = 0;
  int fabric_samples = 0;
  int core_last_unknown = -1;
  int fabric_last_unknown = -1;
  bit core_done = 1'b0;
  bit fabric_done = 1'b0;

  initial begin
    int edge_count;
    wait (rst_n === 1'b1);
    edge_count = 0;
    while (edge_count < CYCLES) begin
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      if ($isunknown(core_control)) begin
        core_last_unknown = edge_count;
        if (edge_count >= FIRST_CHECKED_EDGE) begin
          if (core_errors < 8)
            $display("clk edge %0d after release: unknown%s", edge_count, core_names());
          core_errors++;
        end
      end
      if (edge_count >= FIRST_CHECKED_EDGE)
        core_samples++;
    end
    core_done = 1'b1;
  end

  initial begin
    int edge_count;
    edge_count = 0;
    while (edge_count < (RESET_NS + CYCLES * CLK_PERIOD_NS) / HCLK_PERIOD_NS) begin
      @(posedge hclk);
      edge_count++;
      @(negedge hclk);
      if ($isunknown(fabric_control)) begin
        fabric_last_unknown = edge_count;
        if (edge_count >= FIRST_CHECKED_FABRIC_EDGE) begin
          if (fabric_errors < 8)
            $display("hclk edge %0d after power-up: unknown%s", edge_count, fabric_names());
          fabric_errors++;
        end
      end
      if (edge_count >= FIRST_CHECKED_FABRIC_EDGE)
        fabric_samples++;
    end
    fabric_done = 1'b1;
  end

  // RESULT
  initial begin
    wait (core_done && fabric_done);
    $display("clk: %0d samples checked, %0d unknown, last unknown after edge %0d", core_samples,
             core_errors, core_last_unknown);
    $display("hclk: %0d samples checked, %0d unknown, last unknown after edge %0d", fabric_samples,
             fabric_errors, fabric_last_unknown);
    if (core_samples == 0 || fabric_samples == 0 || core_errors != 0 || fabric_errors != 0)
      $error("XCHECK FAIL");
    else
      $display("XCHECK PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #(RESET_NS + 2 * CYCLES * CLK_PERIOD_NS);
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
