# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The flow sources this file again once the tree is built, with ::clock_tree_built set to 1.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode holds scan_en high, so every scan flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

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

# CLK: CORE PORTS AND CHAINS 0 TO 14
set core_inputs [get_ports -filter "direction == input" {rob_* alloc_* stc* inv_* wb* lp2_req_* dc_resp_* scan_en}]
set core_inputs [concat $core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]]
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs

set core_outputs [get_ports -filter "direction == output" {rob_* alloc_* stc_* wb* lp2_req_* dc_rx_*}]
set core_outputs [concat $core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]]
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# HCLK: AHB-LITE AND CHAIN 15
set fabric_inputs [concat [get_ports -filter "direction == input" ahb_*] [get_ports {scan_in[15]}]]
set_input_delay {*}$fabric_edge -max 4000 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0 $fabric_inputs

set fabric_outputs [concat [get_ports -filter "direction == output" ahb_*] [get_ports {scan_out[15]}]]
set_output_delay {*}$fabric_edge -max 4000 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0 $fabric_outputs

# RESETS
# rst_n reaches only the asynchronous clear of its synchronizer in the core clock and the first stage of
# its synchronizer in the fabric clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
# rst_n has no clock of its own. An arrival at the hclk edge only gives the timer a start for the bound
# above, which stays the path's only requirement, so the synchronizer's first stage is not left unconstrained.
set_input_delay 0 -clock hclk [get_ports rst_n]
# Neither synchronizer needs a hold check on rst_n, because its second stage absorbs a late edge.
set_false_path -hold -from [get_ports rst_n]
# Both resets are held high while the chains shift, so hresetn gets the core period here and not the
# 4 ns budget of the fabric inputs, which would leave no time for its path into the core clock.
set_max_delay 1000 -ignore_clock_latency -from [get_ports hresetn]
# As for rst_n, an arrival at the hclk edge gives the bound above a start.
set_input_delay 0 -clock hclk [get_ports hresetn]
# A late edge of a reset that is held high in this mode is absorbed by the synchronizer's second stage.
set_false_path -hold -from [get_ports hresetn]

# CLK AND HCLK CROSSING
# No chain crosses the clocks, so only the handshake answers of functional mode leave the core clock,
# with the functional bound of one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The handshake requests that enter the core clock get the same bound.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so hold between them has no defined edge pair.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so hold between them has no defined edge pair.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
