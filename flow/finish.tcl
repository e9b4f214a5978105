source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
open_checkpoint 9_eco
source $::env(RC_TCL)

# FINAL CHECKS
check_placement -verbose
puts "finish: [drc_markers $::env(REPORTS_DIR)/9_eco_drc.rpt] router violations"

# VIEWS
# Database, DEF and netlist are written ahead of the extraction, which would
# drop the router's patches from the database in memory.
write_db $::env(RESULTS_DIR)/final.odb
write_def $::env(RESULTS_DIR)/final.def
write_verilog $::env(RESULTS_DIR)/final.v
extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults
write_spef $::env(RESULTS_DIR)/final.spef
read_spef $::env(RESULTS_DIR)/final.spef
read_propagated_constraints
report_slacks final
report_design_area
