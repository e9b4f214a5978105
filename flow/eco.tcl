source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
open_checkpoint 8_route
source $::env(RC_TCL)
apply_padding
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [block_property clock_trunk_layers]
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# TRUNK JOGS
# A trunk net may leave M6 and M7 only in the via stacks down to its pins.
# A run below M6 longer than TRUNK_ACCESS_UM, with touching shapes of one
# layer merged, is a jog at a pin that the router could not reach straight
# down from M6. The tree stage clears the M5 straps by the pin centre only,
# and the router may enter a wide output pin at its far end, under a strap
# or in the gap between the VDD and VSS straps. The cell at each jog moves
# to the nearest place, mirrored or not, in its row or up to two rows away,
# where every trunk pin clears the straps and which it has not had before,
# and the nets on its pins are routed again, for four rounds at most.
proc trunk_net {net} {
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK" || [$master isSequential]} {
      return 0
    }
  }
  return 1
}

proc merge_touching {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box layer x_min y_min x_max y_max
      set index 0
      foreach other $result {
        lassign $other other_layer other_x_min other_y_min other_x_max other_y_max
        if {$other_layer eq $layer && $x_min <= $other_x_max && $x_max >= $other_x_min
            && $y_min <= $other_y_max && $y_max >= $other_y_min} {
          lset result $index [list $layer [expr {min($x_min, $other_x_min)}] [expr {min($y_min, $other_y_min)}] \
            [expr {max($x_max, $other_x_max)}] [expr {max($y_max, $other_y_max)}]]
          set merged 1
          break
        }
        incr index
      }
      if {$index == [llength $result]} {
        lappend result $box
      }
    }
    set boxes $result
  }
  return $boxes
}

proc trunk_jogs {} {
  lassign [split [block_property clock_trunk_layers] -] low high
  set allowed {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $low} {
      set inside 1
    }
    if {$inside} {
      lappend allowed [$layer getName]
    }
    if {[$layer getName] eq $high} {
      set inside 0
    }
  }
  set landing [dbu $::env(TRUNK_ACCESS_UM)]
  set jogs {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [[block] getNets] {
    if {![trunk_net $net] || [$net getWire] eq "NULL"} continue
    set boxes {}
    set iterator [odb::dbWirePathItr]
    $iterator begin [$net getWire]
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia] || [[$shape getTechLayer] getName] in $allowed} continue
        lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    foreach box [merge_touching $boxes] {
      lassign $box layer x_min y_min x_max y_max
      if {max($x_max - $x_min, $y_max - $y_min) > $landing} {
        lappend jogs [list $net {*}$box]
      }
    }
  }
  return $jogs
}

# The pin of the net nearest to the jog.
proc jog_pin {net x_min y_min x_max y_max} {
  set best NULL
  set best_gap 1e30
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set gap [expr {max(0, [$box xMin] - $x_max, $x_min - [$box xMax])
                   + max(0, [$box yMin] - $y_max, $y_min - [$box yMax])}]
    if {$gap < $best_gap} {
      set best $iterm
      set best_gap $gap
    }
  }
  return $best
}

proc strap_bands {} {
  set clearance [dbu $::env(CLOCK_STRAP_CLEARANCE)]
  set bands {}
  foreach net_name {VDD VSS} {
    foreach swire [[[block] findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
        lappend bands [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
          [$box yMin] [$box yMax]]
      }
    }
  }
  return $bands
}

# Every shape of a trunk pin, not only its centre, must clear the bands at
# the new place, with the pins mirrored about the cell's vertical axis when
# the new orientation is.
proc pins_clear {inst x y mirror} {
  global bands
  set cell [$inst getBBox]
  set width [expr {[$cell xMax] - [$cell xMin]}]
  set top [expr {$y + [[$inst getMaster] getHeight]}]
  foreach iterm [$inst getITerms] {
    if {![trunk_net [$iterm getNet]]} continue
    set box [$iterm getBBox]
    set low [expr {[$box xMin] - [$cell xMin]}]
    set high [expr {[$box xMax] - [$cell xMin]}]
    if {$mirror} {
      lassign [list [expr {$width - $high}] [expr {$width - $low}]] low high
    }
    set low [expr {$x + $low}]
    set high [expr {$x + $high}]
    foreach band $bands {
      lassign $band band_low band_high band_bottom band_top
      if {$low < $band_high && $high > $band_low && $y < $band_top && $top > $band_bottom} {
        return 0
      }
    }
  }
  return 1
}

proc on_trunk {inst} {
  foreach iterm [$inst getITerms] {
    if {[trunk_net [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

proc cell_span {inst x} {
  global pad padded_masters
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] getName] in $padded_masters ? $pad : 0}]
  return [list [expr {$x - $margin}] [expr {$x + [$box xMax] - [$box xMin] + $margin}]]
}

# A place is free when it keeps clear of every other cell and of the padding
# on either side, and open when it overlaps only cells that the legalizer
# may push aside. Fixed cells and other trunk cells stay where they are.
proc place_kind {inst x y} {
  global row_spans cells
  lassign [cell_span $inst $x] low high
  if {![dict exists $row_spans $y]} {
    return none
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return none
  }
  set kind free
  if {[dict exists $cells $y]} {
    foreach other [dict get $cells $y] {
      lassign $other other_low other_high other_inst
      if {$other_inst eq $inst || $other_low >= $high || $other_high <= $low} continue
      if {[$other_inst isFixed] || [on_trunk $other_inst]} {
        return none
      }
      set kind open
    }
  }
  return $kind
}

set drc_report $::env(REPORTS_DIR)/9_eco_drc.rpt
set bands [strap_bands]
set padded_masters [block_property padded_masters]
set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
set pad [expr {$::env(PAD_SITES) * $site_width}]
set row_spans {}
set row_orients {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orients [$box yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_spans]]
set mirrored {R0 MY MY R0 MX R180 R180 MX}

set changed 0
set visited {}
for {set round 1} {1} {incr round} {
  set jogs [trunk_jogs]
  puts "eco: trunk pass $round, [llength $jogs] runs below the trunk layers"
  if {[llength $jogs] == 0 || $round > 4} break

  remove_fillers
  global_route -start_incremental
  set before {}
  set cells {}
  foreach inst [[block] getInsts] {
    dict set before $inst [list {*}[$inst getLocation] [$inst getOrient]]
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    lassign [$inst getLocation] x y
    dict lappend cells $y [list {*}[cell_span $inst $x] $inst]
  }

  set moved {}
  foreach jog $jogs {
    lassign $jog net layer x_min y_min x_max y_max
    set inst [[jog_pin $net $x_min $y_min $x_max $y_max] getInst]
    if {$inst in $moved || [[$inst getMaster] getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    dict lappend visited $inst [list $x $y [$inst getOrient]]
    set mirror_now [expr {[$inst getOrient] in {MY R180}}]

    # Places in order of distance, a row counting as five sites and a
    # mirror as half a site. A free place wins over an open one up to 40
    # sites further away.
    set index [lsearch -exact -integer $row_ys $y]
    set row_cost [expr {5.0 * $site_width / [[$inst getMaster] getHeight]}]
    set best ""
    set best_cost 1e30
    foreach offset {0 1 -1 2 -2} {
      if {$index + $offset < 0 || $index + $offset >= [llength $row_ys]} continue
      set target [lindex $row_ys [expr {$index + $offset}]]
      set row_orient [dict get $row_orients $target]
      foreach orient [list $row_orient [dict get $mirrored $row_orient]] {
        set mirror [expr {($orient in {MY R180}) != $mirror_now}]
        for {set step 0} {$step <= 40} {incr step} {
          foreach sign {1 -1} {
            set new_x [expr {$x + $sign * $step * $site_width}]
            set cost [expr {$step * $site_width + abs($target - $y) * $row_cost + $mirror * $site_width / 2.0}]
            if {$cost >= $best_cost || [list $new_x $target $orient] in [dict get $visited $inst]} continue
            if {![pins_clear $inst $new_x $target $mirror]} continue
            set kind [place_kind $inst $new_x $target]
            if {$kind eq "open"} {
              set cost [expr {$cost + 40 * $site_width}]
            }
            if {$kind ne "none" && $cost < $best_cost} {
              set best [list $new_x $target $orient]
              set best_cost $cost
            }
          }
        }
      }
    }
    if {$best eq ""} {
      puts "eco: no place clear of the straps for [$inst getName] ([$net getName] on $layer)"
      continue
    }

    # The moved cell is held while the legalizer makes room around it.
    lassign $best new_x target orient
    dict set cells $y [lsearch -all -inline -not -index 2 [dict get $cells $y] $inst]
    $inst setOrient $orient
    $inst setLocation $new_x $target
    $inst setPlacementStatus FIRM
    dict lappend cells $target [list {*}[cell_span $inst $new_x] $inst]
    lappend moved $inst
    puts [format "eco: %s to (%.3f, %.3f) %s for %s, %.3f um on %s at (%.3f, %.3f)" [$inst getName] \
      [microns $new_x] [microns $target] $orient [$net getName] \
      [microns [expr {max($x_max - $x_min, $y_max - $y_min)}]] $layer [microns $x_min] [microns $y_min]]
  }
  if {[llength $moved] == 0} {
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    break
  }
  detailed_placement
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }

  # Every cell that the legalizer moved as well has its nets routed again.
  set touched {}
  foreach inst [[block] getInsts] {
    if {![dict exists $before $inst]} continue
    if {[dict get $before $inst] eq [list {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets routed again: [lsort [dict keys $touched]]"
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
  set changed 1
}
if {$changed} {
  check_placement -verbose
  save_checkpoint 9_eco
}

# Hold ends that a repair left behind get a delay cell ahead of their pin.
proc pad_hold_ends {} {
  set count 0
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} continue
    set name [get_full_name $pin]
    insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins [list $name] \
      -buffer_name eco_hold -net_name eco_hold_net
    incr count
  }
  return $count
}

# FIRST LOOK
update_parasitics routed
lassign [report_slacks "eco before"] setup hold
set limits [limit_violations]
puts "eco: $limits slew, capacitance and fanout violations before"

# REPAIR ROUNDS
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {$setup >= 0 && $hold >= 0 && $limits == 0} break
  if {$round > 1 && $hold < 0} {
    remove_fillers
    global_route -start_incremental
    puts "eco: round $round pads [pad_hold_ends] hold ends"
    detailed_placement
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
    detailed_route -output_drc $drc_report -verbose 1
  } else {
    repair_routed $drc_report $setup $hold $limits $::env(ECO_SETUP_MARGIN) $::env(ECO_HOLD_MARGIN)
  }
  save_checkpoint 9_eco
  set changed 1
  update_parasitics routed
  lassign [report_slacks "eco round $round"] setup hold
  set limits [limit_violations]
  puts "eco: $limits slew, capacitance and fanout violations after round $round"
}

# With nothing to mend, the routed checkpoint passes on as it is, because
# the database in memory has lost the router's patches to the extraction.
if {!$changed} {
  foreach suffix {odb def v} {
    file copy -force $::env(RESULTS_DIR)/8_route.$suffix $::env(RESULTS_DIR)/9_eco.$suffix
  }
  file copy -force $::env(REPORTS_DIR)/8_route_drc.rpt $drc_report
}
puts "eco: [drc_markers $drc_report] router violations"
