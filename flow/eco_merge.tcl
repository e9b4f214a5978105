source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
read_def $::env(ECO_SPLICED_DEF)

set handle [open $::env(ECO_PROPERTIES)]
while {[gets $handle line] >= 0} {
  lassign $line name value
  odb::dbStringProperty_create [block] $name $value
}
close $handle
read_constraints

check_placement -verbose
save_checkpoint 9_eco
update_parasitics routed
report_slacks "eco"
puts "eco: [limit_violations] slew, capacitance and fanout violations"
puts "eco: [drc_markers $::env(REPORTS_DIR)/9_eco_drc.rpt] router violations"
