source $::env(FLOW_DIR)/stage.tcl
if {[info exists ::env(CHECKPOINT_FILE)]} {
  read_db $::env(CHECKPOINT_FILE)
} else {
  open_checkpoint $::env(CHECKPOINT)
}

# PARASITICS
# Behind the tree the SDC is read after the parasitics, because its port
# budgets count from the register nearest the mean clock arrival.
set parasitics placement
if {[info exists ::env(PARASITICS)]} {
  set parasitics $::env(PARASITICS)
}
source $::env(RC_TCL)
if {[info exists ::env(TREE)] && $::env(TREE)} {
  set ::clock_tree_built 1
}
switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global {
    estimate_parasitics -global_routing
  }
  routed {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing
  }
  default {
    puts "FLOW-FAIL: no parasitics of kind $parasitics"
    exit 1
  }
}
read_sdc $::env(SDC_FILE)

set name $::env(CHECKPOINT)_$::env(MODE)
if {[info exists ::env(CORNER)]} {
  append name _$::env(CORNER)
}
set report $::env(REPORTS_DIR)/$name.rpt
set paths $::env(REPORTS_DIR)/${name}_paths.rpt

check_setup -verbose
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_clock_latency >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $paths
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 >> $paths
