# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again once the tree is built, with ::clock_tree_built set to 1.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in functional mode, so the scan flops take their data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The register-file macros have a typical view only, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# CLK: LOAD PIPES, ALLOCATION, STORE COMMIT, INVALIDATION, CACHE REQUEST
set core_inputs [get_ports -filter "direction == input" {alloc_* stc* inv_* wb* lp2_req_*}]
set_input_delay {*}$core_edge -max 400 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs

set core_outputs [get_ports -filter "direction == output" {alloc_* stc_* wb* lp2_req_* dc_rx_*}]
set_output_delay {*}$core_edge -max 450 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# CLK: ROB COMMIT AND FLUSH
set rob_inputs [get_ports -filter "direction == input" rob_*]
set_input_delay {*}$core_edge -max 500 $rob_inputs
set_input_delay {*}$core_edge -min 0 $rob_inputs

set rob_outputs [get_ports -filter "direction == output" rob_*]
set_output_delay {*}$core_edge -max 500 $rob_outputs
set_output_delay {*}$core_edge -min 0 $rob_outputs

# CLK: CACHE RETURN
set_input_delay {*}$core_edge -max 450 [get_ports dc_resp_*]
set_input_delay {*}$core_edge -min 0 [get_ports dc_resp_*]

# CLK: SCAN
# Chains 0 to 14 hold core registers and chain 15 the fabric registers.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core_edge -max 400 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core_edge -max 450 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs

# HCLK: AHB-LITE
# hresetn is released just after an hclk edge, as AHB-Lite asks, and the slave takes it like its other inputs.
set ahb_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports hresetn]]
set_input_delay {*}$fabric_edge -max 1000 $ahb_inputs
set_input_delay {*}$fabric_edge -min 0 $ahb_inputs

set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_output_delay {*}$fabric_edge -max 1000 $ahb_outputs
set_output_delay {*}$fabric_edge -min 0 $ahb_outputs

# HCLK: SCAN
set_input_delay {*}$fabric_edge -max 470 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_edge -max 530 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_edge -min 0 [get_ports {scan_out[15]}]

# RESETS
# rst_n reaches only the asynchronous clear of its synchronizer in the core clock and the first stage of
# its synchronizer in the fabric clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock of its own. An arrival at the hclk edge only gives the timer a start for the bound
# above, which stays the path's only requirement, so the synchronizer's first stage is not left unconstrained.
set_input_delay 0 -clock hclk [get_ports rst_n]
# Neither synchronizer needs a hold check on rst_n, because its second stage absorbs a late edge.
set_false_path -hold -from [get_ports rst_n]

# CLK AND HCLK CROSSING
# Answers of the register handshake leave the core clock as a toggle through a three-flop synchronizer
# with held data, so each path needs only to settle within one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# Requests enter the core clock the same way and get the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# hresetn arrives 1 ns after its hclk edge and enters the core clock only at the first stage of its
# synchronizer, which has a whole fabric period to settle, so it gets one fabric period and not one core period.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no defined edge pair.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold between them has no defined edge pair.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
