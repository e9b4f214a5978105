`timescale 1ns / 1ps

module saramacca_lq_port_checks (
  input logic       clk,
  input logic       core_up,        // rst_n high at this edge and the one before
  input logic       hclk,
  input logic       fabric_up,
  input logic [2:0] rob_commit_valid,
  input logic [2:0] rob_verdict_valid,
  input logic [2:0] rob_verdict_retire,
  input logic [2:0] rob_verdict_flush,
  input logic       rob_reexec_valid,
  input logic       rob_reexec_ok,
  input logic [6:0] rob_reexec_index,
  input logic       rob_flush_valid,
  input logic [6:0] rob_flush_index,
  input logic [3:0] alloc_valid,
  input logic       lp2_req_valid,
  input logic       lp2_req_grant,
  input logic       dc_rx_valid,
  input logic       ahb_hreadyout,
  input logic       ahb_hresp
);

  function automatic bit thermometer3(logic [2:0] lanes);
    return lanes == 3'b000 || lanes == 3'b001 || lanes == 3'b011 || lanes == 3'b111;
  endfunction

  // CORE PORTS

  verdict_lanes_thermometer: assert property (@(posedge clk) disable iff (!core_up)
    thermometer3(rob_verdict_valid))
    else $error("rob_verdict_valid %b is not thermometer coded", rob_verdict_valid);

  verdict_never_retire_and_flush: assert property (@(posedge clk) disable iff (!core_up)
    (rob_verdict_valid & rob_verdict_retire & rob_verdict_flush) == 3'b000)
    else $error("verdict with retire and flush both set");

  flush_exactly_with_mismatch: assert property (@(posedge clk) disable iff (!core_up)
    rob_flush_valid == (rob_reexec_valid && !rob_reexec_ok))
    else $error("rob_flush_valid %b with reexec valid %b ok %b", rob_flush_valid, rob_reexec_valid, rob_reexec_ok);

  flush_names_the_mismatch: assert property (@(posedge clk) disable iff (!core_up)
    rob_flush_valid |-> rob_flush_index == rob_reexec_index)
    else $error("flush index %0d differs from re-execution index %0d", rob_flush_index, rob_reexec_index);

  cache_port_never_shared: assert property (@(posedge clk) disable iff (!core_up)
    !(dc_rx_valid && lp2_req_valid && lp2_req_grant))
    else $error("dc_rx_valid together with a granted lp2_req_valid");

  grant_low_only_for_urgent: assert property (@(posedge clk) disable iff (!core_up)
    !lp2_req_grant |-> dc_rx_valid)
    else $error("lp2_req_grant low without an urgent cache read");

  // Stimulus rules of the bench itself
  commit_lanes_thermometer: assert property (@(posedge clk) disable iff (!core_up)
    thermometer3(rob_commit_valid))
    else $error("bench drove rob_commit_valid %b", rob_commit_valid);

  alloc_lanes_thermometer: assert property (@(posedge clk) disable iff (!core_up)
    alloc_valid inside {4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1111})
    else $error("bench drove alloc_valid %b", alloc_valid);

  // AHB-LITE

  error_response_second_cycle: assert property (@(posedge hclk) disable iff (!fabric_up)
    (ahb_hresp && !ahb_hreadyout) |=> (ahb_hresp && ahb_hreadyout))
    else $error("ERROR response not completed in its second cycle");

  error_response_first_cycle: assert property (@(posedge hclk) disable iff (!fabric_up)
    (ahb_hresp && ahb_hreadyout) |-> $past(ahb_hresp && !ahb_hreadyout))
    else $error("ERROR response without its first cycle");

endmodule

// Bound to every macro model, so that it also runs on the flat netlists.
// A read is allowed only in a cycle whose read data the block can use in the
// next cycle, as the bench works it out from the ports.
module lq_macro_read_check (
  input logic clock,
  input logic read_enable
);

  string names [8] = '{"u_value0", "u_value1", "u_addr0", "u_addr1", "u_ssbf0", "u_ssbf1", "u_invf0", "u_invf1"};
  int    macro = -1;
  string path;

  initial begin
    path = $sformatf("%m");
    foreach (names[i])
      for (int k = 0; k + names[i].len() <= path.len(); k++)
        if (path.substr(k, k + names[i].len() - 1) == names[i])
          macro = i;
    if (macro < 0)
      $error("no read rule for the macro at %s", path);
  end

  read_only_for_use: assert property (@(negedge clock) disable iff (!saramacca_lq_tb.core_up || macro < 0)
    read_enable |-> saramacca_lq_tb.macro_read_allowed[macro])
    else $error("%s read in cycle %0d, whose data the block has no use for", names[macro], saramacca_lq_tb.cycle);

endmodule
