source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
open_checkpoint 8_route
source $::env(RC_TCL)
apply_padding
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [block_property clock_trunk_layers]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Hold ends that a repair left behind get a delay cell ahead of their pin.
proc pad_hold_ends {} {
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $name] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr count
  }
  return $count
}

# FIRST LOOK
set drc_report $::env(REPORTS_DIR)/9_eco_drc.rpt
update_parasitics routed
lassign [report_slacks "eco before"] setup hold
set limits [limit_violations]
puts "eco: $limits slew, capacitance and fanout violations before"

# REPAIR ROUNDS
set changed 0
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {$setup >= 0 && $hold >= 0 && $limits == 0} break
  if {$round > 1 && $hold < 0} {
    remove_fillers
    global_route -start_incremental
    puts "eco: round $round pads [pad_hold_ends] hold ends"
    detailed_placement
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  } else {
    repair_routed $drc_report $setup $hold $limits $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  }
  save_checkpoint 9_eco
  set changed 1
  update_parasitics routed
  lassign [report_slacks "eco round $round"] setup hold
  set limits [limit_violations]
  puts "eco: $limits slew, capacitance and fanout violations after round $round"
}

# With nothing to mend, the routed checkpoint passes on as it is, because
# the database in memory has lost the router's patches to the extraction.
if {!$changed} {
  foreach suffix {odb def v} {
    file copy -force $::env(RESULTS_DIR)/8_route.$suffix $::env(RESULTS_DIR)/9_eco.$suffix
  }
  file copy -force $::env(REPORTS_DIR)/8_route_drc.rpt $drc_report
}
puts "eco: [drc_markers $drc_report] router violations"
