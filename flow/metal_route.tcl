source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
read_def $::env(ECO_PLACED_DEF)

set handle [open $::env(ECO_PROPERTIES)]
while {[gets $handle line] >= 0} {
  lassign $line name value
  odb::dbStringProperty_create [block] $name $value
}
close $handle

set touched {}
set handle [open $::env(ECO_TOUCHED_NETS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set touched [string trim $line] 1
  }
}
close $handle
set cells [llength [[block] getInsts]]

# HELD NETS
# As in the functional ECO's route session, every net but those to route
# turns special with its segments and vias as special shapes, so that the
# router takes it as fixed metal. The nets that only lost a pin are held too,
# already cut back. No held net is freed here, since the fix may change no
# other net.
set held 0
set shapes 0
set shape [odb::dbShape]
foreach net [[block] getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "metal_route: $held nets held as special wiring, $shapes shapes"

# Shapes of the touched nets outside the fix's layers, which the route must
# leave as they are
lassign [split $::env(METAL_LAYERS) -] bottom top
set levels {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set levels [$layer getName] [$layer getRoutingLevel]
  }
}
set low [dict get $levels $bottom]
set high [dict get $levels $top]

proc outside_shapes {net} {
  global levels low high shape
  set found {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $found
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
      set label "[$via getName] [$shape getViaXY]"
    } else {
      set layer [[$shape getTechLayer] getName]
      set label "$layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
    }
    if {[dict get $levels $layer] < $low || [dict get $levels $layer] > $high} {
      lappend found $label
    }
  }
  return [lsort $found]
}

set kept {}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    dict set kept $name [outside_shapes $net]
    if {[llength [dict get $kept $name]] > 0} {
      puts "metal_route: $name keeps [llength [dict get $kept $name]] shapes outside $::env(METAL_LAYERS)"
    }
  }
}

# ROUTE
# Only the fix's layers take new wiring. A net that kept its wiring gets the
# branch to its new pin.
source $::env(RC_TCL)
set_routing_layers -signal $::env(METAL_LAYERS)
global_route -congestion_report_file $::env(REPORTS_DIR)/9_eco_congestion.rpt -verbose
set drc_report $::env(REPORTS_DIR)/9_eco_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
set violations [drc_markers $drc_report]
puts "metal_route: $violations router violations"

# ANTENNAS
# Metal bridges alone, since the fix may add no cell. Faults that remain are
# reported, and the cell count is checked below.
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/9_eco_antenna.rpt]
puts "metal_route: $antennas antenna violations after the route"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $drc_report -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
  set violations [drc_markers $drc_report]
  set antennas [check_antennas -report_file $::env(REPORTS_DIR)/9_eco_antenna.rpt]
  puts "metal_route: $antennas antenna violations left after repair, $violations router violations"
}

# LAYERS OF THE NEW WIRING
# Every touched net's new wiring must lie on the fix's layers, each via with
# its upper layer among them, so that pins are entered from the lowest. What
# it had outside them stays.
set used {}
set outside {}
set unrouted {}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unrouted $name
    }
    continue
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      dict incr used [$via getName]
    } else {
      dict incr used [[$shape getTechLayer] getName]
    }
  }
  if {[outside_shapes $net] ne [dict get $kept $name]} {
    lappend outside $name
    puts "metal_route: $name changed its wiring outside $::env(METAL_LAYERS)"
  }
}
puts "metal_route: shapes of the touched nets by layer and via: [lsort -stride 2 $used]"

write_def $::env(ECO_ROUTED_DEF)
if {[llength [[block] getInsts]] != $cells} {
  fail "the route changed the cell count from $cells to [llength [[block] getInsts]]"
}
if {[llength $unrouted] > 0} {
  fail "[llength $unrouted] touched nets have no wiring: [lsort $unrouted]"
}
if {[llength $outside] > 0} {
  fail "[llength $outside] touched nets changed their wiring outside $::env(METAL_LAYERS)"
}
if {$violations > 0} {
  fail "$violations router violations remain"
}
