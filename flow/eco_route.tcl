source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
read_def $::env(ECO_PLACED_DEF)

# Properties of the 1.0 database, which DEF does not carry
set handle [open $::env(ECO_PROPERTIES)]
while {[gets $handle line] >= 0} {
  lassign $line name value
  odb::dbStringProperty_create [block] $name $value
}
close $handle

# HELD NETS
# The router moves the wires of neighbouring nets to clear its own
# violations, and neither a fixed wire type nor dont_touch stops it. Every
# net that the ECO did not touch therefore turns special here, with its
# segments and vias as special shapes, so that the router takes them as
# fixed metal and routes the touched nets alone. Only those nets' wiring
# leaves this session.
set touched {}
set handle [open $::env(ECO_TOUCHED_NETS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set touched [string trim $line] 1
  }
}
close $handle

# A new cell may sit under the wires of a neighbouring net, which then
# shorts its metal or shuts in its pins. Each round frees more of the held
# nets from what the rounds before found: the nets of their violations
# (ECO_VIOLATION_NETS), nets with a shape on M1 or M2 over a pin found shut
# in (ECO_BLOCKED_PINS), and from the third round nets on M1 to M3 near a
# violation (ECO_VIOLATION_BOXES). The router then reroutes those that are
# in the way.
set boxes {}
set handle [open $::env(ECO_BLOCKED_PINS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} continue
  lassign [split [string trim $line] " "] inst_name pin_name
  set inst [[block] findInst $inst_name]
  if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    fail "no pin $inst_name/$pin_name"
  }
  set box [[$inst findITerm $pin_name] getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] {M1 M2} "over the shut-in pin $inst_name/$pin_name"]
}
close $handle
set free_names {}
set handle [open $::env(ECO_VIOLATION_NETS)]
while {[gets $handle line] >= 0} {
  if {[string trim $line] ne ""} {
    dict set free_names [string trim $line] 1
  }
}
close $handle

# Around each violation that the last round left, 0.2 um to every side,
# once freeing the nets of the violations alone has not served
set reach [dbu 0.2]
set handle [open $::env(ECO_VIOLATION_BOXES)]
while {[gets $handle line] >= 0} {
  if {[llength $line] != 4} continue
  lassign [lmap value $line {dbu $value}] x_min y_min x_max y_max
  lappend boxes [list [expr {$x_min - $reach}] [expr {$y_min - $reach}] [expr {$x_max + $reach}] [expr {$y_max + $reach}] \
    {M1 M2 M3} "near a violation at ([lindex $line 0], [lindex $line 1])"]
}
close $handle
puts "eco_route: nets over [llength $boxes] flops, pins and violations and [dict size $free_names] nets of earlier violations are free to move"
set low_layers {M1 M2 M3}
set region_x_min [tcl::mathfunc::min 1e12 {*}[lmap box $boxes {lindex $box 0}]]
set region_x_max [tcl::mathfunc::max -1e12 {*}[lmap box $boxes {lindex $box 2}]]

proc over_new_cell {layer x_min y_min x_max y_max} {
  global boxes
  foreach box $boxes {
    lassign $box box_x_min box_y_min box_x_max box_y_max layers reason
    if {$layer in $layers && $x_min < $box_x_max && $x_max > $box_x_min && $y_min < $box_y_max && $y_max > $box_y_min} {
      return "$reason on $layer"
    }
  }
  return ""
}

set held 0
set shapes 0
set freed {}
set shape [odb::dbShape]
foreach net [[block] getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  # Clock nets stay held, so that the tree keeps its wiring.
  set over ""
  if {[dict exists $free_names [$net getName]] && [$net getSigType] ne "CLOCK"} {
    set over "in a violation of an earlier round"
  }
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {$over eq "" && [$net getSigType] ne "CLOCK" && [$iterator next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getName] ni $low_layers} continue
    if {[$shape xMax] < $region_x_min || [$shape xMin] > $region_x_max} continue
    set over [over_new_cell [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
  }
  if {$over ne ""} {
    lappend freed [list [$net getName] $over]
    continue
  }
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
puts "eco_route: [llength $freed] nets left free to move"
set handle [open $::env(ECO_FREED_NETS) w]
foreach item [lsort -index 0 $freed] {
  puts $handle "[lindex $item 0] [lindex $item 1]"
}
close $handle
puts "eco_route: $held nets held as special wiring, $shapes shapes"

# ROUTE
source $::env(RC_TCL)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [block_property clock_trunk_layers]
global_route -congestion_report_file $::env(REPORTS_DIR)/9_eco_congestion.rpt -verbose
set drc_report $::env(REPORTS_DIR)/9_eco_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
write_def $::env(ECO_ROUTED_DEF)
set violations [drc_markers $drc_report]
puts "eco_route: $violations router violations"
if {$violations > 0} {
  fail "$violations router violations remain"
}
