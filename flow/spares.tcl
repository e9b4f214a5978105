# SPARE CELLS
# Groups of spare gates and scan flops for metal-only fixes, placed after
# global placement on legal sites, each group in one row segment around a
# planned point. Points come from a grid over the core, from the channels
# between macros and from the placed centres of the units named in
# SPARE_UNITS, where fixes are most likely. A cell left too far from every
# group then gets a group of its own.

proc spare_rows {} {
  set rows {}
  foreach row [[block] getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$row getOrient] \
      [[$row getSite] getWidth]]
  }
  return [lsort -integer -index 0 $rows]
}

# Fixed cells, macros with their halo, and placement blockages, as x spans in
# each row's y range.
proc spare_obstacles {rows} {
  set halo [dbu $::env(MACRO_HALO)]
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    set box [$inst getBBox]
    set margin [expr {[[$inst getMaster] getType] eq "BLOCK" ? $halo : 0}]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [[block] getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set spans {}
  set index 0
  foreach row $rows {
    lassign $row y0 y1
    set row_spans {}
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$by0 < $y1 && $by1 > $y0} {
        lappend row_spans [list $bx0 $bx1]
      }
    }
    dict set spans $index $row_spans
    incr index
  }
  return $spans
}

proc span_free {spans x0 x1} {
  foreach span $spans {
    lassign $span s0 s1
    if {$s0 < $x1 && $s1 > $x0} {
      return 0
    }
  }
  return 1
}

# Cells of one group from left to right, each padded master with its own
# empty sites on both sides so that the rules' padding holds inside the group.
proc spare_layout {masters padded site_width} {
  set pad [expr {$::env(PAD_SITES) * $site_width}]
  set layout {}
  set x 0
  foreach master $masters {
    set margin [expr {[$master getName] in $padded ? $pad : 0}]
    incr x $margin
    lappend layout [list $master $x]
    incr x [expr {[$master getWidth] + $margin}]
  }
  return [list $layout $x]
}

# The first free segment of the group's width, rows taken by distance from the
# point and positions by shift along the row.
proc spare_site {rows spans x y width} {
  set reach [dbu $::env(SPARE_SEARCH)]
  set candidates {}
  set index 0
  foreach row $rows {
    lassign $row y0 y1 rx0 rx1 orient site_width
    set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
    if {$distance <= $reach} {
      lappend candidates [list $distance $index]
    }
    incr index
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set index [lindex $candidate 1]
    lassign [lindex $rows $index] y0 y1 rx0 rx1 orient site_width
    set start [expr {$rx0 + (($x - $width / 2 - $rx0) / $site_width) * $site_width}]
    set steps [expr {$reach / $site_width}]
    for {set step 0} {$step <= $steps} {incr step} {
      foreach sign {1 -1} {
        set x0 [expr {$start + $sign * $step * $site_width}]
        set x1 [expr {$x0 + $width}]
        if {$x0 < $rx0 || $x1 > $rx1} continue
        if {[span_free [dict get $spans $index] [expr {$x0 - $site_width}] [expr {$x1 + $site_width}]]} {
          return [list $index $x0]
        }
      }
    }
  }
  return {}
}

proc spare_points {rows registers} {
  set x0 [lindex [lsort -integer -index 2 $rows] 0 2]
  set x1 [lindex [lsort -integer -decreasing -index 3 $rows] 0 3]
  set y0 [lindex $rows 0 0]
  set y1 [lindex $rows end 1]
  # Every other row of the grid is shifted by half a column, which covers the
  # core at a given Manhattan distance with fewer points than a square grid.
  set columns $::env(SPARE_GRID_COLUMNS)
  set points {}
  for {set j 0} {$j < $::env(SPARE_GRID_ROWS)} {incr j} {
    set y [expr {$y0 + (2 * $j + 1) * ($y1 - $y0) / (2 * $::env(SPARE_GRID_ROWS))}]
    for {set i 0} {$i <= $columns} {incr i} {
      if {$j % 2 == 0} {
        if {$i == $columns} break
        set x [expr {$x0 + (2 * $i + 1) * ($x1 - $x0) / (2 * $columns)}]
      } else {
        set x [expr {$x0 + $i * ($x1 - $x0) / $columns}]
      }
      lappend points [list grid $x $y]
    }
  }

  # Repair buffers may land in the channels between the macros of a pair,
  # which global placement leaves empty, so each channel gets a group.
  foreach blockage [[block] getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend points [list channel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Each unit's group takes the clock of most of the unit's registers and
  # stands at their placed centre, so that its flops join a leaf of that
  # clock's tree among them.
  foreach unit $::env(SPARE_UNITS) {
    set clocks {}
    foreach entry $registers {
      lassign $entry clock_name x y name
      if {[string match "$unit.*" $name]} {
        dict incr clocks $clock_name
      }
    }
    if {[dict size $clocks] == 0} {
      fail "spares: no register of unit $unit"
    }
    set clock_name [lindex [lsort -integer -decreasing -stride 2 -index 1 $clocks] 0]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach entry $registers {
      lassign $entry register_clock x y name
      if {[string match "$unit.*" $name] && $register_clock eq $clock_name} {
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    lappend points [list $unit [expr {$sum_x / $count}] [expr {$sum_y / $count}] $clock_name]
  }
  return $points
}

# The clock of most registers within SPARE_CLOCK_RADIUS of the point, the
# radius doubled until one is found.
proc spare_clock {registers x y} {
  set radius [dbu $::env(SPARE_CLOCK_RADIUS)]
  while {1} {
    set counts {}
    foreach entry $registers {
      lassign $entry clock_name rx ry
      if {abs($rx - $x) + abs($ry - $y) <= $radius} {
        dict incr counts $clock_name
      }
    }
    if {[dict size $counts] > 0} break
    set radius [expr {$radius * 2}]
  }
  set best ""
  set most 0
  foreach clock_name $::env(CLOCK_PORTS) {
    if {[dict exists $counts $clock_name] && [dict get $counts $clock_name] > $most} {
      set best $clock_name
      set most [dict get $counts $clock_name]
    }
  }
  return $best
}

proc insert_spares {report} {
  set padded [[odb::dbStringProperty_find [block] padded_masters] getValue]
  set masters {}
  foreach name $::env(SPARE_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "spares: no master $name"
    }
    lappend masters $master
  }
  set tie_master [[ord::get_db] findMaster $::env(SPARE_TIE)]
  if {$tie_master eq "NULL"} {
    fail "spares: no master $::env(SPARE_TIE)"
  }
  lappend masters $tie_master

  set rows [spare_rows]
  set site_width [lindex $rows 0 5]
  lassign [spare_layout $masters $padded $site_width] layout width
  set spans [spare_obstacles $rows]

  set registers {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock_name -cells] {
      set inst [[block] findInst [get_full_name $cell]]
      lassign [$inst getLocation] x y
      lappend registers [list $clock_name $x $y [$inst getName]]
    }
  }
  set enable [port_net $::env(SCAN_ENABLE_PORT)]

  set out [open $report w]
  set group 0
  set boxes {}
  set points [spare_points $rows $registers]
  while {1} {
    if {[llength $points] == 0} {
      # Cover the farthest cell with a group of its own while any lies beyond
      # the bound less SPARE_COVER_MARGIN, which leaves room for the cells
      # that legalization and repair move later.
      lassign [farthest_cell $boxes] distance x y
      if {[microns $distance] <= $::env(SPARE_DISTANCE) - $::env(SPARE_COVER_MARGIN)} break
      set points [list [list cover $x $y]]
    }
    set points [lassign $points point]
    lassign $point source x y clock_name
    if {$source eq "channel" && [microns [lindex [nearest_group $boxes $x $y] 0]] <= $::env(SPARE_SEARCH)} {
      puts "spares: channel point ([microns $x], [microns $y]) has a group nearby, point dropped"
      continue
    }
    set site [spare_site $rows $spans $x $y $width]
    if {$site eq ""} {
      if {$source eq "cover"} {
        fail "spares: no free segment near ([microns $x], [microns $y]) to cover the cell there"
      }
      puts "spares: no free segment near $source point ([microns $x], [microns $y]), point dropped"
      continue
    }
    lassign $site index x0
    lassign [lindex $rows $index] y0 y1 rx0 rx1 orient
    dict lappend spans $index [list [expr {$x0 - $site_width}] [expr {$x0 + $width + $site_width}]]
    lappend boxes [list $x0 $y0 [expr {$x0 + $width}] $y1]

    set prefix [format "spare.g%02d" $group]
    if {$clock_name eq ""} {
      set clock_name [spare_clock $registers [expr {$x0 + $width / 2}] [expr {($y0 + $y1) / 2}]]
    }
    set clock_net [port_net $clock_name]
    set tie_net [odb::dbNet_create [block] $prefix.tie]
    puts $out [format "group %02d source %s clock %s point %.3f %.3f box %.3f %.3f %.3f %.3f" $group $source \
      $clock_name [microns $x] [microns $y] [microns $x0] [microns $y0] [microns [expr {$x0 + $width}]] [microns $y1]]

    set counts {}
    foreach item $layout {
      lassign $item master offset
      set kind [lindex [split [$master getName] _] 0]
      dict incr counts $kind
      set inst [odb::dbInst_create [block] $master "$prefix.${kind}_[dict get $counts $kind]"]
      $inst setOrient $orient
      $inst setLocation [expr {$x0 + $offset}] $y0
      $inst setPlacementStatus FIRM

      # TIE, FLOPS AND GATES
      if {$master eq $tie_master} {
        foreach mterm [$master getMTerms] {
          if {[$mterm getIoType] eq "OUTPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      } elseif {[$master isSequential]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm CLK] connect $clock_net
        [$inst findITerm SE] connect $enable
      } else {
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $tie_net
          }
        }
        $inst setDoNotTouch 1
      }
      lassign [$inst getLocation] lx ly
      puts $out [format "spare %s %s %.3f %.3f %s" [$inst getName] [$master getName] [microns $lx] [microns $ly] $orient]
    }
    $tie_net setDoNotTouch 1
    incr group
  }
  close $out
  global_connect
  puts "spares: $group groups of [llength $masters] cells, [expr {$group * [llength $masters]}] cells"
  return $group
}

proc nearest_group {boxes x y} {
  set nearest [dbu 1e6]
  foreach group $boxes {
    lassign $group x0 y0 x1 y1
    set distance [expr {max(0, $x0 - $x, $x - $x1) + max(0, $y0 - $y, $y - $y1)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

# The cell of the function farthest from every group, by Manhattan distance
# from its centre to the group's box
proc farthest_cell {boxes} {
  set worst -1
  set worst_x 0
  set worst_y 0
  foreach inst [[block] getInsts] {
    set type [[$inst getMaster] getType]
    if {![string match "CORE*" $type] || $type in {CORE_WELLTAP CORE_SPACER}} continue
    if {[string match "spare.*" [$inst getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest [nearest_group $boxes $x $y]
    if {$nearest > $worst} {
      set worst $nearest
      set worst_x $x
      set worst_y $y
    }
  }
  return [list $worst $worst_x $worst_y]
}

proc spare_distance {report} {
  set boxes {}
  set source [open $report]
  foreach line [split [read $source] \n] {
    if {[regexp {^group \S+ .* box (\S+) (\S+) (\S+) (\S+)$} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
  }
  close $source
  lassign [farthest_cell $boxes] worst x y
  puts [format "spares: farthest cell at (%.2f, %.2f), %.2f um from a group (bound %s um)" \
    [microns $x] [microns $y] [microns $worst] $::env(SPARE_DISTANCE)]
  if {[microns $worst] > $::env(SPARE_DISTANCE)} {
    fail "spares: a cell lies farther than $::env(SPARE_DISTANCE) um from every group"
  }
}
