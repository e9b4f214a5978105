source $::env(FLOW_DIR)/stage.tcl
open_checkpoint $::env(CHECKPOINT)
read_constraints
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/$::env(CHECKPOINT)_$::env(MODE).rpt
set paths $::env(REPORTS_DIR)/$::env(CHECKPOINT)_$::env(MODE)_paths.rpt

check_setup -verbose
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -format end >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 1 > $paths
