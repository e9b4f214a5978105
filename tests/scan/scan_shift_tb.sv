`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;            // shift mode, both clocks
  localparam real HCLK_START_NS = 32.5;        // hclk starts late and out of phase
  localparam int MAX_LENGTH = 4096;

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
  logic rst_n = 1'b1;
  logic hclk = 1'b0;
  logic hresetn = 1'b1;
  logic ahb_hsel = 1'b0;
  logic [7:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready = 1'b1;
  logic scan_en = 1'b1;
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
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(HCLK_START_NS);
    forever begin
      hclk = 1'b1;
      #(PERIOD_NS / 2);
      hclk = 1'b0;
      #(PERIOD_NS / 2);
    end
  end

  // CHAINS FROM THE LAYOUT
  int length [CHAINS];
  int inversion [CHAINS];
  int domain [CHAINS];
  int longest;
  int segment;
  int steps;

  initial begin
    int count;
    if (!$value$plusargs("chains=%d", count) || count != CHAINS)
      $fatal(1, "SCAN FAIL: +chains=%0d missing or wrong", CHAINS);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", c), length[c]) ||
          !$value$plusargs($sformatf("inversion_%0d=%%d", c), inversion[c]) ||
          !$value$plusargs($sformatf("domain_%0d=%%d", c), domain[c]))
        $fatal(1, "SCAN FAIL: chain %0d not given", c);
      if (length[c] < 1 || length[c] > MAX_LENGTH || domain[c] < 0 || domain[c] > 1)
        $fatal(1, "SCAN FAIL: chain %0d given as length %0d domain %0d", c, length[c], domain[c]);
      if (length[c] > longest)
        longest = length[c];
    end
    segment = longest + CHAINS + 8;
    steps = 4 * segment;
    make_patterns();
  end

  // PATTERNS
  // Walking one, walking zero, then pseudo-random bits for two segments. The
  // walking bit sits at a different step in each chain and every chain has its
  // own random stream, so that two crossed chains of equal length still fail.
  bit pattern [CHAINS][4 * (MAX_LENGTH + CHAINS + 8)];

  function automatic bit [31:0] xorshift(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic make_patterns();
    bit [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h2545_f491 + 32'h9e37_79b9 * (c + 1);
      for (int t = 0; t < steps; t++) begin
        state = xorshift(state);
        if (t < segment)
          pattern[c][t] = t == c + 1;
        else if (t < 2 * segment)
          pattern[c][t] = t != segment + c + 1;
        else
          pattern[c][t] = state[16];
      end
    end
  endtask

  // SHIFT AND COMPARE
  // Each domain drives its scan inputs and samples its scan outputs on the
  // falling edge, half a period away from the shifting edge.
  int errors [CHAINS];
  bit seen [CHAINS][4 * (MAX_LENGTH + CHAINS + 8)];
  bit done [2];

  task automatic shift_domain(int which);
    logic expected;
    if (which == 0)
      @(negedge clk);
    else
      @(negedge hclk);
    for (int t = 0; t <= steps; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (domain[c] != which)
          continue;
        if (t > 0) begin
          seen[c][t] = scan_out[c] === 1'b1;
          if (t >= length[c]) begin
            expected = pattern[c][t - length[c]] ^ inversion[c][0];
            if (scan_out[c] !== expected) begin
              if (errors[c] < 4)
                $display("chain %0d step %0d: scan_out %b, expected %b", c, t, scan_out[c], expected);
              errors[c]++;
            end
          end
        end
        if (t < steps)
          scan_in[c] = pattern[c][t];
      end
      if (which == 0)
        @(negedge clk);
      else
        @(negedge hclk);
    end
    done[which] = 1'b1;
  endtask

  initial begin
    #1;
    fork
      shift_domain(0);
      shift_domain(1);
    join
  end

  // For a failing chain, the shortest delay and inversion that explain the
  // known part of what it shifted out.
  function automatic string diagnose(int c);
    for (int delay = 1; delay <= steps - segment; delay++)
      for (int invert = 0; invert < 2; invert++) begin
        bit match = 1'b1;
        for (int t = steps - segment; t <= steps && match; t++)
          if (seen[c][t] != (pattern[c][t - delay] ^ invert[0]))
            match = 1'b0;
        if (match)
          return $sformatf("shifts like a chain of length %0d, inversion %0d", delay, invert);
      end
    return "matches no chain length";
  endfunction

  // RESULT
  initial begin
    int failed;
    wait (done[0] && done[1]);
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("chain %2d %4s length %4d inversion %0d: pass", c, domain[c] ? "hclk" : "clk",
                 length[c], inversion[c]);
      end else begin
        $display("chain %2d %4s length %4d inversion %0d: FAIL, %0d wrong bits, %s", c,
                 domain[c] ? "hclk" : "clk", length[c], inversion[c], errors[c], diagnose(c));
        failed++;
      end
    end
    $display("%0d steps on each chain, %0d chains failed", steps, failed);
    if (failed != 0) begin
      $error("SCAN FAIL");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 4 * (MAX_LENGTH + CHAINS + 8) + 1000.0);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
