source $::env(FLOW_DIR)/stage.tcl
open_checkpoint final

# ROUTING AIDS
# The reserved-track blockages and the cut blockages over the macro pins only
# steer the block's own router, and are not carried into the abstract.
foreach obstruction [[block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}

# LAYERS BELOW THE RESERVED TRACKS
set die [[block] getDieArea]
set lowest [[tech_layer [lindex $::env(BLOCKED_TRACK_LAYERS) 0]] getRoutingLevel]
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING IMPLANT MASTERSLICE}} continue
  if {[$layer getRoutingLevel] >= $lowest} continue
  odb::dbObstruction_create [block] $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# RESERVED-TRACK LAYERS
# Everything but a corridor around each reserved track is closed. The corridor
# holds a wire of the layer's width with its spacing on either side, and no
# block shape enters it, so the block's own wires merge into the closed parts.
foreach layer_name $::env(BLOCKED_TRACK_LAYERS) {
  set layer [tech_layer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set start [$die yMin]
    set end [$die yMax]
  } else {
    set start [$die xMin]
    set end [$die xMax]
  }
  set closed 0
  foreach coordinate [concat [blocked_tracks $layer_name] [expr {$end + $clearance}]] {
    set low $start
    set high [expr {min($coordinate - $clearance, $end)}]
    set start [expr {$coordinate + $clearance}]
    if {$high <= $low} continue
    if {$horizontal} {
      odb::dbObstruction_create [block] $layer [$die xMin] $low [$die xMax] $high
    } else {
      odb::dbObstruction_create [block] $layer $low [$die yMin] $high [$die yMax]
    }
    incr closed
  }
  puts "abstract: $layer_name closed in $closed strips around [llength [blocked_tracks $layer_name]] reserved tracks"
}

# ABSTRACT
# Shapes are written as they are. Any bloat would join the wires next to a
# reserved track across it.
file mkdir $::env(RESULTS_DIR)/views
write_abstract_lef -bloat_factor 0 $::env(RESULTS_DIR)/views/$::env(TOP).lef
