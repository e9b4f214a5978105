source $::env(FLOW_DIR)/stage.tcl

# A session with several corners writes the slow corner's clock-to-output
# into the fast model, so each model gets a session with one corner.
if {[info exists ::env(TIMING_CORNERS)] && [llength $::env(TIMING_CORNERS)] > 1} {
  fail "a timing model needs one corner, not $::env(TIMING_CORNERS)"
}
set corner [string tolower $::env(CORNER)]
set views $::env(RESULTS_DIR)/views
file mkdir $views

open_checkpoint final
source $::env(RC_TCL)
read_spef $::env(RESULTS_DIR)/final.spef

# CONSTRAINTS
# The model is written from the functional constraints without their driving
# cell, which would add a port driver's delay to every arc, the clock's too.
# set_drive cannot undo it, so the copy leaves the line out.
set sdc $views/$::env(TOP)_$corner.sdc
set source [open $::env(SDC_FILE)]
set target [open $sdc w]
foreach line [split [read $source] \n] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target

# The port budgets count from the mean clock arrival, so the constraints are
# read behind the parasitics.
set ::clock_tree_built 1
read_sdc $sdc

# MODEL
write_timing_model -library_name $::env(TOP)_$corner $views/$::env(TOP)_$corner.lib
