source $::env(FLOW_DIR)/stage.tcl
open_checkpoint 2_rules

proc ports_in_order {order} {
  set names {}
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    lappend names [$bterm getName]
  }
  set names [lsort -dictionary $names]
  set ordered {}
  foreach prefix $order {
    foreach name $names {
      regsub {\[\d+\]$} $name {} base
      if {($base eq $prefix || [string match "${prefix}*" $base] && [string index $prefix end] eq "_")
          && $name ni $ordered} {
        lappend ordered $name
      }
    }
  }
  return $ordered
}

# Pins sit every few tracks, as one centred run along the edge.
proc place_edge {names layer_name pitch_tracks edge} {
  set tracks [track_coordinates $layer_name]
  set count [llength $names]
  set first [expr {([llength $tracks] - $count * $pitch_tracks) / 2}]
  if {$first < 0} {
    fail "$count pins do not fit on the $edge edge on $layer_name"
  }
  set layer [tech_layer $layer_name]
  set width [microns [$layer getWidth]]
  set depth [expr {4 * $width}]
  set index $first
  foreach name $names {
    set along [microns [lindex $tracks $index]]
    if {$edge eq "south"} {
      place_pin -pin_name $name -layer $layer_name -location [list $along 0] \
        -pin_size [list $width $depth] -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer_name -location [list 0 $along] \
        -pin_size [list $depth $width] -force_to_die_boundary
    }
    incr index $pitch_tracks
  }
  puts "pins: $count on the $edge edge, $layer_name, every $pitch_tracks tracks"
}

# SOUTH EDGE
set south [ports_in_order $::env(SOUTH_ORDER)]
place_edge $south $::env(SOUTH_PIN_LAYER) $::env(SOUTH_PIN_PITCH_TRACKS) south

# WEST EDGE
# Listed from north to south, so the clocks enter nearest the macro row.
set west [lreverse [ports_in_order $::env(WEST_ORDER)]]
place_edge $west $::env(WEST_PIN_LAYER) $::env(WEST_PIN_PITCH_TRACKS) west

# UNPLACED PORTS
set loose {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {[llength $loose] > 0} {
  fail "ports in no edge order: $loose"
}

save_checkpoint 3_pins
