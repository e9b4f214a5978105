source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
read_def $::env(ECO_SPLICED_DEF)

set handle [open $::env(ECO_PROPERTIES)]
while {[gets $handle line] >= 0} {
  lassign $line name value
  odb::dbStringProperty_create [block] $name $value
}
close $handle

# dont_touch of the base, on the same cells and nets
set handle [open $::env(METAL_PROTECTED)]
while {[gets $handle line] >= 0} {
  lassign $line kind name
  set object [expr {$kind eq "inst" ? [[block] findInst $name] : [[block] findNet $name]}]
  if {$object eq "NULL"} {
    fail "no $kind $name to set dont_touch on"
  }
  $object setDoNotTouch 1
}
close $handle
read_constraints

check_placement -verbose
save_checkpoint 9_eco

proc read_names {path} {
  set handle [open $path]
  set names [lsearch -all -inline -not -exact [split [read $handle] \n] ""]
  close $handle
  return $names
}
set routed [read_names $::env(ECO_TOUCHED_NETS)]
set pruned [read_names $::env(METAL_PRUNED_NETS)]

# RULES AROUND THE CHANGE
# The route session saw the cut-back nets as held wiring only. Every changed
# net is checked here, in the box of its wiring with 1 um around it, before
# the extraction drops the router's patches.
set margin [dbu 1]
set markers 0
set shape [odb::dbShape]
foreach name [concat $routed $pruned] {
  set net [[block] findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  set box {}
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {$box eq ""} {
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
    lassign $box x0 y0 x1 y1
    set box [list [expr {min($x0, [$shape xMin])}] [expr {min($y0, [$shape yMin])}] \
      [expr {max($x1, [$shape xMax])}] [expr {max($y1, [$shape yMax])}]]
  }
  lassign $box x0 y0 x1 y1
  set report $::env(REPORTS_DIR)/9_eco_check_drc.rpt
  drt::check_drc -box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] \
    -output_file $report
  set count [drc_markers $report]
  if {$count > 0} {
    file copy -force $report $::env(REPORTS_DIR)/9_eco_check_drc_[regsub -all {[^A-Za-z0-9_.]} $name _].rpt
    puts "metal: $count rule violations around $name"
  }
  incr markers $count
}
puts "metal: $markers rule violations around the [llength [concat $routed $pruned]] changed nets"
update_parasitics routed
report_slacks "metal"
puts "metal: [limit_violations] slew, capacitance and fanout violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/9_eco_limits.rpt
puts "metal: [drc_markers $::env(REPORTS_DIR)/9_eco_drc.rpt] router violations"
puts "metal: [check_antennas -report_file $::env(REPORTS_DIR)/9_eco_antenna_final.rpt] antenna violations"

# PATHS THROUGH THE CHANGE
# The worst setup path at SS and hold path at FF through each changed net.
# Tie nets carry a constant and have none.
set report $::env(REPORTS_DIR)/9_eco_paths.rpt
file delete $report
foreach name [concat $routed $pruned] {
  set net [get_nets -quiet $name]
  if {$net eq ""} continue
  set slacks {}
  foreach {kind corner} {max ss min ff} {
    set path [lindex [find_timing_paths -through $net -path_delay $kind -corner $corner] 0]
    if {$path eq ""} {
      lappend slacks "none"
      continue
    }
    lappend slacks [format "%.1f ps" [get_property $path slack]]
    report_checks -through $net -path_delay $kind -corner $corner -fields {slew cap fanout} -digits 1 >> $report
  }
  puts "metal: through $name setup at SS [lindex $slacks 0], hold at FF [lindex $slacks 1]"
}
