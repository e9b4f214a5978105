source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $::env(ECO_START)
read_constraints
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [block_property clock_trunk_layers]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set bterm [[block] findBTerm $name]
    if {$bterm ne "NULL"} {
      return [port_net $name]
    }
    fail "no net $name"
  }
  return $net
}

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# CHANGE LIST
set cells {}
set new_nets {}
set pins {}
set endpoints {}
set removed {}
set clocks {}
set handle [open $::env(ECO_CHANGES)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  set words [split [string trim $line]]
  switch [lindex $words 0] {
    cell { lappend cells [lrange $words 1 2] }
    net { lappend new_nets [lindex $words 1] }
    pin { lappend pins [lrange $words 1 3] }
    endpoint { lappend endpoints [lrange $words 1 3] }
    remove { lappend removed [lindex $words 1] }
    clock { dict set clocks [lindex $words 1] [lrange $words 2 end] }
    default { fail "unparsed change: $line" }
  }
}
close $handle
puts "eco: [llength $cells] cells to add, [llength $removed] to remove, [llength $endpoints] end points to move"

# START STATE
# Every placed cell of 1.0 but the fill is held, and each one's place is
# compared at the end.
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental

# NETLIST CHANGES
set scan_table [scan_master_table]
set flops {}
foreach cell $cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name"
  }
  if {[$master isSequential] && [$master getType] eq "CORE" && [$master findMTerm SI] eq "NULL"
      && [$master findMTerm ENA] eq "NULL"} {
    set master [scan_master_for $scan_table $master]
    if {$master eq "NULL"} {
      fail "no scan flop for $master_name"
    }
    lappend flops $name
  }
  odb::dbInst_create [block] $master $name
}
foreach name $new_nets {
  odb::dbNet_create [block] $name
}
foreach pin $pins {
  lassign $pin name pin_name net_name
  set iterm [[find_inst $name] findITerm $pin_name]
  if {$iterm eq "NULL"} {
    fail "no pin $pin_name on $name"
  }
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}
foreach endpoint $endpoints {
  lassign $endpoint name pin_name net_name
  set iterm [[find_inst $name] findITerm $pin_name]
  touch [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  touch $net
}

# Each removed cell must have lost every load.
foreach name $removed {
  set inst [find_inst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      fail "$name still drives [$net getName]"
    }
    touch $net
  }
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# PLACEMENT
# A new cell starts at the mean of the cells on its nets, fan-in and fan-out
# alike, leaving out nets of more than 30 pins. New cells that depend on
# other new cells take three passes to settle.
set new_insts {}
foreach cell $cells {
  lappend new_insts [find_inst [lindex $cell 0]]
}
set placed {}
foreach inst [[block] getInsts] {
  if {[$inst isPlaced]} {
    dict set placed $inst 1
  }
}
for {set pass 0} {$pass < 3} {incr pass} {
  foreach inst $new_insts {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 30} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![dict exists $placed $other_inst]} continue
        lassign [center [$other_inst getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [center [$bterm getBBox]] x y
        lappend xs $x
        lappend ys $y
      }
    }
    # A flop on a gated clock of one net is drawn to that net's sinks as
    # well, four times over, to keep its clock wire short.
    set name [$inst getName]
    if {[dict exists $clocks $name] && [llength [dict get $clocks $name]] == 2} {
      set clock_net [find_net [lindex [dict get $clocks $name] 1]]
      foreach other [$clock_net getITerms] {
        if {[$other isOutputSignal]} continue
        lassign [center [[$other getInst] getBBox]] sink_x sink_y
        for {set weight 0} {$weight < 4} {incr weight} {
          lappend xs $sink_x
          lappend ys $sink_y
        }
      }
    }
    if {[llength $xs] == 0} continue
    set x [expr {round([mean $xs])}]
    set y [expr {round([mean $ys])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_insts {
  if {![$inst isPlaced]} {
    fail "no place for [$inst getName]"
  }
}

# Old cells are locked while the new ones are legalized with the padding
# rule, so that only new cells move.
set held {}
foreach inst [[block] getInsts] {
  if {$inst in $new_insts || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend held $inst
}
apply_padding
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "eco: %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
}

# FLOP SITES
# A new flop's own M2 crosses most of its width, so every wire of another
# net that runs over it must be routed again. Each new flop takes the free
# place within two rows and 4 um of the legalizer's whose M2 meets wires of
# the fewest other nets, the nearest of those, in the row's orientation.
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set pad [expr {$::env(PAD_SITES) * $site_width}]
set padded_masters [block_property padded_masters]
set row_spans {}
set row_orients {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set row_height [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

proc span_of {inst x} {
  global pad padded_masters
  set width [[$inst getMaster] getWidth]
  set margin [expr {[[$inst getMaster] getName] in $padded_masters ? $pad : 0}]
  return [list [expr {$x - $margin}] [expr {$x + $width + $margin}]]
}

set occupied {}
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach y $row_ys {
    if {$y >= [$box yMax] || $y + $row_height <= [$box yMin]} continue
    dict lappend occupied $y [list {*}[span_of $inst [$box xMin]] $inst]
  }
}

# M2 shapes of the new flop masters, by orientation
proc flop_shapes {master orient} {
  set height [$master getHeight]
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes $box
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
  }
  set shapes {}
  foreach box $boxes {
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M2"} continue
    if {$orient eq "MX"} {
      lappend shapes [list [$box xMin] [expr {$height - [$box yMax]}] [$box xMax] [expr {$height - [$box yMin]}]]
    } else {
      lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

set reach_x [dbu 4]
set windows {}
foreach inst $new_insts {
  if {![[$inst getMaster] isSequential]} continue
  set box [$inst getBBox]
  lappend windows [list $inst [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - 2 * $row_height}] \
    [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + 2 * $row_height}]]
}
set wires {}
set shape [odb::dbShape]
foreach net [[block] getNets] {
  if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net getWire] eq "NULL"} continue
  set iterator [odb::dbWireShapeItr]
  $iterator begin [$net getWire]
  while {[$iterator next $shape]} {
    if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M2"} continue
    foreach window $windows {
      lassign $window inst x_min y_min x_max y_max
      if {[$shape xMax] > $x_min && [$shape xMin] < $x_max && [$shape yMax] > $y_min && [$shape yMin] < $y_max} {
        dict lappend wires $inst [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
}

proc crossed_nets {inst x y orient} {
  global wires
  set spacing [dbu 0.018]
  set names {}
  if {![dict exists $wires $inst]} {
    return 0
  }
  foreach box [flop_shapes [$inst getMaster] $orient] {
    lassign $box box_x_min box_y_min box_x_max box_y_max
    set x_min [expr {$x + $box_x_min - $spacing}]
    set x_max [expr {$x + $box_x_max + $spacing}]
    set y_min [expr {$y + $box_y_min - $spacing}]
    set y_max [expr {$y + $box_y_max + $spacing}]
    foreach wire [dict get $wires $inst] {
      lassign $wire name wire_x_min wire_y_min wire_x_max wire_y_max
      if {$wire_x_max > $x_min && $wire_x_min < $x_max && $wire_y_max > $y_min && $wire_y_min < $y_max} {
        dict set names $name 1
      }
    }
  }
  return [dict size $names]
}

proc place_free {inst x y} {
  global row_spans occupied
  lassign [span_of $inst $x] low high
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside || ![dict exists $occupied $y]} {
    return $inside
  }
  foreach other [dict get $occupied $y] {
    lassign $other other_low other_high other_inst
    if {$other_inst ne $inst && $other_low < $high && $other_high > $low} {
      return 0
    }
  }
  return 1
}

foreach window $windows {
  set inst [lindex $window 0]
  lassign [[$inst getBBox] xMin] x
  set y [[$inst getBBox] yMin]
  set index [lsearch -exact -integer $row_ys $y]
  set crossed [crossed_nets $inst $x $y [$inst getOrient]]
  set best [list $crossed 0 $x $y [$inst getOrient]]
  foreach offset {0 1 -1 2 -2} {
    if {$index + $offset < 0 || $index + $offset >= [llength $row_ys]} continue
    set target [lindex $row_ys [expr {$index + $offset}]]
    set orient [dict get $row_orients $target]
    for {set step -74} {$step <= 74} {incr step} {
      set new_x [expr {$x + $step * $site_width}]
      set distance [expr {abs($step) * $site_width + abs($offset) * $row_height}]
      if {![place_free $inst $new_x $target]} continue
      set count [crossed_nets $inst $new_x $target $orient]
      if {$count < [lindex $best 0] || ($count == [lindex $best 0] && $distance < [lindex $best 1])} {
        set best [list $count $distance $new_x $target $orient]
      }
    }
  }
  lassign $best count distance new_x target orient
  if {$new_x != $x || $target != $y} {
    foreach row_y [list $y $target] {
      dict set occupied $row_y [lsearch -all -inline -not -index 2 [dict get $occupied $row_y] $inst]
    }
    $inst setOrient $orient
    $inst setLocation $new_x $target
    dict lappend occupied $target [list {*}[span_of $inst $new_x] $inst]
  }
  puts [format "eco: %s crosses wires of %d nets, %d where the legalizer put it, %.2f um away" [$inst getName] \
    $count $crossed [microns [expr {round($distance)}]]]
}

# CLOCKS
# The new flops of one register hang together on the leaf of their clock
# whose sinks centre nearest to them: of the old clock nets that the
# register's neighbours in the new netlist share.
set registers {}
foreach name $flops {
  dict lappend registers [regsub {\\\[.*$} $name {}] $name
}
dict for {register names} $registers {
  set xs {}
  set ys {}
  foreach name $names {
    lassign [center [[find_inst $name] getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [mean $xs]
  set y [mean $ys]
  set root [lindex [dict get $clocks [lindex $names 0]] 0]
  set best NULL
  set best_distance 1e30
  foreach net_name [lrange [dict get $clocks [lindex $names 0]] 1 end] {
    set net [find_net $net_name]
    set sink_xs {}
    set sink_ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [center [[$iterm getInst] getBBox]] sink_x sink_y
      lappend sink_xs $sink_x
      lappend sink_ys $sink_y
    }
    set distance [expr {abs([mean $sink_xs] - $x) + abs([mean $sink_ys] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  foreach name $names {
    [[find_inst $name] findITerm CLK] connect $best
  }
  touch $best
  puts [format "eco: %s (%d flops) on clock %s (%s), %.1f um from its sinks' centre" $register [llength $names] \
    [$best getName] $root [microns [expr {round($best_distance)}]]]
}

# SCAN CHAINS
# The chains are traced from their ports. The new flops of each register
# join the chain of their clock whose flop lies nearest to their centre,
# right behind that flop, in the order of a walk from it, so that no scan
# link crosses the block; the chains' ends stay.
# The link to the next flop may pass hold buffers, so the walk goes through
# cells of one input.
proc chain_link {inst} {
  set front [list [output_net $inst QN]]
  set seen {}
  for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
    set next_front {}
    foreach net $front {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list $load [expr {$depth == 0}]]
        }
        if {[[$load getMaster] isSequential]} continue
        set inputs 0
        set output NULL
        foreach other [$load getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getNet] getSigType] in {POWER GROUND}} continue
          if {[$other isOutputSignal]} {
            set output [$other getNet]
          } else {
            incr inputs
          }
        }
        if {$inputs == 1 && $output ne "NULL"} {
          lappend next_front $output
        }
      }
    }
    set front $next_front
  }
  return [list NULL 0]
}

proc next_in_chain {inst} {
  return [lindex [chain_link $inst] 0]
}

set chains {}
set chain_of {}
set handle [open $::env(ECO_SCAN_REPORT)]
set report_lines {}
while {[gets $handle line] >= 0} {
  if {![regexp {^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$} $line -> index clock length first last]} {
    fail "unparsed chain line: $line"
  }
  set members {}
  set inst [find_inst $first]
  while {$inst ne "NULL"} {
    lappend members $inst
    dict set chain_of $inst $index
    if {[$inst getName] eq $last} break
    set inst [next_in_chain $inst]
  }
  if {[llength $members] != $length} {
    fail "chain $index traces to [llength $members] flops, its report gives $length"
  }
  dict set chains $index [list $clock $members]
}
close $handle

dict for {register names} $registers {
  set root [lindex [dict get $clocks [lindex $names 0]] 0]
  set group [lmap name $names {find_inst $name}]
  set sum_x 0
  set sum_y 0
  foreach inst $group {
    lassign [center [$inst getBBox]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]

  # The host is any flop of the clock but a chain's last, whose link to the
  # next flop has no hold buffer. Its output and scan enable nets are routed
  # again, so a host whose nets the change already touches counts 15 um
  # nearer for each.
  set host NULL
  set best_distance 1e30
  set credit [dbu 15]
  dict for {index chain} $chains {
    lassign $chain clock members
    if {$clock ne $root} continue
    foreach inst [lrange $members 0 end-1] {
      if {![lindex [chain_link $inst] 1]} continue
      lassign [center [$inst getBBox]] host_x host_y
      set distance [expr {abs($host_x - $x) + abs($host_y - $y)}]
      foreach pin {QN SE} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
          set distance [expr {$distance - $credit}]
        }
      }
      if {$distance < $best_distance} {
        set host $inst
        set best_distance $distance
      }
    }
  }
  if {$host eq "NULL"} {
    fail "no chain on $root for $register"
  }
  set index [dict get $chain_of $host]
  set next [next_in_chain $host]

  # Nearest neighbour walk from the host
  set order {}
  set left $group
  set current $host
  while {[llength $left] > 0} {
    lassign [center [$current getBBox]] current_x current_y
    set nearest ""
    set nearest_distance 1e30
    foreach inst $left {
      lassign [center [$inst getBBox]] inst_x inst_y
      set distance [expr {abs($inst_x - $current_x) + abs($inst_y - $current_y)}]
      if {$distance < $nearest_distance} {
        set nearest $inst
        set nearest_distance $distance
      }
    }
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    set current $nearest
  }

  set enable [[$host findITerm SE] getNet]
  set previous [output_net $host QN]
  touch $previous
  [$next findITerm SI] disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable
    set previous [output_net $inst QN]
  }
  [$next findITerm SI] connect $previous
  touch $enable
  lassign [dict get $chains $index] clock members
  set position [lsearch -exact $members $host]
  dict set chains $index [list $clock [linsert $members [expr {$position + 1}] {*}$order]]
  foreach inst $order {
    dict set chain_of $inst $index
  }
  puts "eco: chain $index on $root takes $register ([llength $order] flops) behind [$host getName]"
}

file mkdir $::env(REPORTS_DIR)
set handle [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  puts $handle "chain $index clock $clock length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
}
close $handle

# NO CELL OF 1.0 MOVED
set moved 0
dict for {name place} $before {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} continue
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
    puts "eco: $name moved"
    incr moved
  }
}
if {$moved > 0} {
  fail "$moved cells of 1.0 moved"
}

# ROUTING
# The touched nets lose their wires, and a scratch session routes them with
# every other net's wiring held (flow/eco_route.tcl). Incremental global
# route stops here, since that session routes from its own DEF.
foreach name [lsort [dict keys $touched]] {
  set net [[block] findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [dict size $touched] nets to route again: [lsort [dict keys $touched]]"
set handle [open $::env(REPORTS_DIR)/eco_touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] \n]
close $handle

# The database's own properties do not pass through DEF, so they are kept
# beside it for the sessions that read it.
set handle [open $::env(RESULTS_DIR)/9_eco_properties.txt w]
foreach property {clock_trunk_layers padded_masters} {
  puts $handle [list $property [block_property $property]]
}
close $handle

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/9_eco_placed.odb
write_def $::env(RESULTS_DIR)/9_eco_placed.def
