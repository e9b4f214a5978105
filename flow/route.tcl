source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
open_checkpoint 7_cts
source $::env(RC_TCL)
update_parasitics placement
apply_padding

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [block_property clock_trunk_layers]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# A script of the router's own settings, where the make include names one.
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# MACRO PIN ACCESS
# Some register files end their supply stripes closer to the signal pins
# than the spacing to wide metal. A via dropped on such a pin puts its
# enclosure and area patch against the stripe or the macro's obstruction,
# so the cut layer above every signal pin of these macros is blocked and
# the router enters the pins on their own layer from outside the macro.
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc stripes_crowd_pins {master} {
  set stripes {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend stripes {*}[pin_shapes $mterm]
    }
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach pin [pin_shapes $mterm] {
      lassign $pin layer x1 y1 x2 y2
      foreach stripe $stripes {
        lassign $stripe stripe_layer sx1 sy1 sx2 sy2
        if {$stripe_layer ne $layer} continue
        set dx [expr {max(0, $sx1 - $x2, $x1 - $sx2)}]
        set dy [expr {max(0, $sy1 - $y2, $y1 - $sy2)}]
        set run [expr {max(0, min($x2, $sx2) - max($x1, $sx1), min($y2, $sy2) - max($y1, $sy1))}]
        set width [expr {min($sx2 - $sx1, $sy2 - $sy1)}]
        if {hypot($dx, $dy) < [$layer getSpacing $width $run]} {
          return 1
        }
      }
    }
  }
  return 0
}

set access_margin [dbu 0.1]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || ![stripes_crowd_pins $master]} continue
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set cut [[lindex [pin_shapes $mterm] 0 0] getUpperLayer]
    set box [$iterm getBBox]
    odb::dbObstruction_create [block] $cut [expr {[$box xMin] - $access_margin}] \
      [expr {[$box yMin] - $access_margin}] [expr {[$box xMax] + $access_margin}] \
      [expr {[$box yMax] + $access_margin}]
  }
  puts "route: [$cut getName] blocked over the signal pins of [$inst getName]"
}

# GLOBAL ROUTE
# No -allow_congestion: an overflow stops the stage here.
global_route -congestion_report_file $::env(REPORTS_DIR)/8_congestion.rpt -verbose
update_parasitics global
report_slacks "global route, before repair"

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
mend_port_buffers
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/8_congestion_repaired.rpt -verbose
check_scan_enable_tree

# The detailed route starts only from a global route that meets timing or
# misses it by little.
update_parasitics global
lassign [report_slacks "global route"] setup hold
write_db $::env(RESULTS_DIR)/8_global.odb
if {$setup < -$::env(ROUTE_SETUP_LIMIT) || $hold < -$::env(ROUTE_HOLD_LIMIT)} {
  fail "global route misses timing by more than the detailed route can mend"
}

# FILL
# Decap cells carry M1 shapes of their own, so the rows are filled ahead of
# the detailed route, which then keeps clear of them.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# DETAILED ROUTE
set drc_report $::env(REPORTS_DIR)/8_route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# ANTENNAS
# The kit states no antenna rules, so this finds nothing unless a rule is
# added to its LEF. The kit has no diode cell either, so a repair uses metal
# bridges alone.
if {[check_antennas -report_file $::env(REPORTS_DIR)/8_antenna.rpt] > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -verbose 1
  if {[check_antennas -report_file $::env(REPORTS_DIR)/8_antenna.rpt] > 0} {
    fail "antenna violations remain after repair"
  }
}

# ROUTED TIMING
# Extraction drops the router's patches, so the database is written first and
# written again only after a repair and a new detailed route.
save_checkpoint 8_route
update_parasitics routed
lassign [report_slacks route] setup hold
set limits [limit_violations]
if {$setup < 0 || $hold < 0 || $limits > 0} {
  repair_routed $drc_report $setup $hold $limits $::env(SETUP_MARGIN) $::env(HOLD_MARGIN)
  save_checkpoint 8_route
  update_parasitics routed
  report_slacks "route repair"
}
report_design_area

puts "route: [drc_markers $drc_report] router violations"
