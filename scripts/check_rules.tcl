proc stop {message} {
  puts "check_rules: $message"
  exit 2
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS LIB_FILES DEF_FILE PAD_SITES PAD_MIN_SIGNAL_PINS
              BLOCKED_TRACK_LAYERS BLOCKED_TRACK_EVERY CLOCK_TRUNK_LAYERS TRUNK_ACCESS_UM} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LIB_FILES) $::env(DEF_FILE)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(DEF_FILE) gave no design"
}
set tech [[ord::get_db] getTech]
set violations {}

proc miss {kind message} {
  global violations
  dict incr violations $kind
  if {[dict get $violations $kind] <= 50} {
    puts "check_rules: MISS $kind: $message"
  }
}

proc microns {value} {
  return [format %.3f [expr {$value / double([[ord::get_db_block] getDefUnits])}]]
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# PADDING
# The site on each side of a padded cell may hold fill, decap or tap cells,
# which have no signal pins, and nothing else.
set site_width 0
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}
if {$site_width == 0} {
  stop "the design has no rows"
}
set pad [expr {$::env(PAD_SITES) * $site_width}]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && ![string match "CORE_*" [$master getType]]} continue
  set box [$inst getBBox]
  set padded [expr {[$master isSequential] || [signal_pins $master] >= $::env(PAD_MIN_SIGNAL_PINS)}]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[signal_pins $master] > 0}] $padded [$inst getName]]
}
set padded_count 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x_min x_max signal padded name
    if {!$padded} continue
    incr padded_count
    for {set j [expr {$i - 1}]} {$j >= 0} {incr j -1} {
      lassign [lindex $cells $j] other_min other_max other_signal _ other_name
      if {$other_max <= $x_min - $pad} {
        if {$other_max <= $x_min - 40 * $site_width} break
        continue
      }
      if {$other_signal} {
        miss padding "$other_name lies within [microns $pad] um west of $name at ([microns $x_min], [microns $y])"
      }
    }
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $cells $j] other_min other_max other_signal _ other_name
      if {$other_min >= $x_max + $pad} break
      if {$other_signal} {
        miss padding "$other_name lies within [microns $pad] um east of $name at ([microns $x_max], [microns $y])"
      }
    }
  }
}
puts "check_rules: $padded_count padded cells checked"
if {$padded_count == 0} {
  stop "no padded cell found"
}

# RESERVED TRACKS
# A shape on M6 or M7 must keep the layer's spacing from a wire of the
# layer's width on every reserved track.
proc reserved_tracks {layer} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    stop "no tracks on [$layer getName]"
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set coordinates [$grid getGridY]
  } else {
    set coordinates [$grid getGridX]
  }
  set reserved {}
  set index 0
  foreach coordinate [lsort -integer $coordinates] {
    if {$index % $::env(BLOCKED_TRACK_EVERY) == 0} {
      lappend reserved $coordinate
    }
    incr index
  }
  return $reserved
}

set reserved {}
foreach layer_name $::env(BLOCKED_TRACK_LAYERS) {
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    stop "no layer $layer_name"
  }
  dict set reserved $layer_name [reserved_tracks $layer]
  puts "check_rules: [llength [dict get $reserved $layer_name]] reserved $layer_name tracks"
}

# Index of the first reserved track at or above a coordinate.
proc first_at_or_above {tracks value} {
  set low 0
  set high [llength $tracks]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $tracks $middle] < $value} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

proc check_reserved {net_name layer x_min y_min x_max y_max} {
  global reserved
  set layer_name [$layer getName]
  if {![dict exists $reserved $layer_name]} return
  set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set low $y_min
    set high $y_max
  } else {
    set low $x_min
    set high $x_max
  }
  set tracks [dict get $reserved $layer_name]
  set index [first_at_or_above $tracks [expr {$low - $half + 1}]]
  if {$index < [llength $tracks] && [lindex $tracks $index] < $high + $half} {
    miss "reserved track" "$net_name on $layer_name at ([microns $x_min], [microns $y_min]) to ([microns $x_max], [microns $y_max]) touches the track at [microns [lindex $tracks $index]]"
  }
}

# CLOCK TRUNKS
# A clock net that reaches no clock pin of a sequential cell or a macro is a
# trunk net. Its wires may lie only on the trunk layers; vias down to the
# pins of its driver and loads are allowed.
lassign [split $::env(CLOCK_TRUNK_LAYERS) -] trunk_low trunk_high
set trunk_layers {}
set inside 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getName] eq $trunk_low} {
    set inside 1
  }
  if {$inside} {
    lappend trunk_layers [$layer getName]
  }
  if {[$layer getName] eq $trunk_high} {
    set inside 0
  }
}
if {[llength $trunk_layers] == 0} {
  stop "no trunk layers in $::env(CLOCK_TRUNK_LAYERS)"
}

proc is_trunk {net} {
  if {[$net getSigType] ne "CLOCK"} {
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

# Boxes of a via placed at x y, each with its layer.
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getBlockVia]
  }
  if {$via eq "NULL"} {
    stop "a via of unknown kind at [$shape xMin] [$shape yMin]"
  }
  return $via
}

# Boxes that overlap or touch are joined into their bounding box.
proc merge_touching {boxes} {
  set merged 1
  while {$merged} {
    set merged 0
    set result {}
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set kept {}
      foreach other $result {
        lassign $other a1 b1 a2 b2
        if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
          set x1 [expr {min($x1, $a1)}]
          set y1 [expr {min($y1, $b1)}]
          set x2 [expr {max($x2, $a2)}]
          set y2 [expr {max($y2, $b2)}]
          set merged 1
        } else {
          lappend kept $other
        }
      }
      set result [lappend kept [list $x1 $y1 $x2 $y2]]
    }
    set boxes $result
  }
  return $boxes
}

# SHAPES
# Off the trunk layers, a trunk net may have the landing pads of its via
# stacks down to the pins, no longer than TRUNK_ACCESS_UM.
set access_length [expr {round($::env(TRUNK_ACCESS_UM) * [$block getDefUnits])}]
set access_shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set trunk_count 0
set wired 0
foreach net [$block getNets] {
  set net_name [$net getName]
  set trunk [is_trunk $net]
  incr trunk_count $trunk

  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set boxes [via_boxes [shape_via $box] {*}[$box getViaXY]]
      } else {
        set boxes [list [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach item $boxes {
        set layer [lindex $item 0]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        check_reserved $net_name {*}$item
      }
    }
  }

  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr wired
  set low_wires [dict create]
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [$path_shape cget -point]
        foreach item [via_boxes $via [$point getX] [$point getY]] {
          set layer [lindex $item 0]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
          check_reserved $net_name {*}$item
        }
        continue
      }
      set layer [$shape getTechLayer]
      check_reserved $net_name $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      if {$trunk && [$layer getName] ni $trunk_layers} {
        dict lappend low_wires [$layer getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }

  # The router may split one landing into touching shapes, so they are merged
  # before their length is judged.
  foreach layer_name [dict keys $low_wires] {
    foreach box [merge_touching [dict get $low_wires $layer_name]] {
      lassign $box x_min y_min x_max y_max
      if {max($x_max - $x_min, $y_max - $y_min) <= $access_length} {
        incr access_shapes
        continue
      }
      miss "clock trunk" "$net_name has a wire on $layer_name at ([microns $x_min], [microns $y_min]) to ([microns $x_max], [microns $y_max])"
    }
  }
}
puts "check_rules: $wired routed nets, $trunk_count clock trunk nets with $access_shapes via landings off the trunk layers"
if {$wired == 0} {
  stop "$::env(DEF_FILE) has no routed net"
}
if {$trunk_count == 0} {
  stop "no clock trunk net found"
}

set total 0
foreach kind {padding "reserved track" "clock trunk"} {
  set count [expr {[dict exists $violations $kind] ? [dict get $violations $kind] : 0}]
  puts "check_rules: $kind: $count violations"
  incr total $count
}
if {$total > 0} {
  puts "check_rules: $total violations of the manufacturability rules"
  exit 1
}
puts "check_rules: no violation of the manufacturability rules"
exit 0
