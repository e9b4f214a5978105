source $::env(FLOW_DIR)/stage.tcl
open_checkpoint 1_floorplan

# PADDING
# Every sequential cell is padded, clock gates and latches too, which is
# stricter than padding the flops alone.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] ne "CORE"} continue
    set pins [llength [signal_pin_names $master]]
    if {[$master isSequential] || $pins >= $::env(PAD_MIN_SIGNAL_PINS)} {
      lappend padded [$master getName]
    }
  }
}
puts "rules: [llength $padded] masters padded by $::env(PAD_SITES) site each side"
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
odb::dbStringProperty_create [block] padded_masters $padded

# RESERVED TRACKS
set die [[block] getDieArea]
foreach layer_name $::env(BLOCKED_TRACK_LAYERS) {
  set layer [tech_layer $layer_name]
  set half [expr {[$layer getWidth] / 2}]
  set count 0
  foreach coordinate [blocked_tracks $layer_name] {
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbObstruction_create [block] $layer [$die xMin] [expr {$coordinate - $half}] \
        [$die xMax] [expr {$coordinate + $half}]
    } else {
      odb::dbObstruction_create [block] $layer [expr {$coordinate - $half}] [$die yMin] \
        [expr {$coordinate + $half}] [$die yMax]
    }
    incr count
  }
  puts "rules: $count $layer_name tracks reserved"
}

# CLOCK TRUNK LAYERS
# Kept in the database for the tree and routing stages, which pass it to
# set_routing_layers -clock. That range binds only the clock nets that reach
# no register or macro clock pin, that is the trunk above the leaf nets.
odb::dbStringProperty_create [block] clock_trunk_layers $::env(CLOCK_TRUNK_LAYERS)

save_checkpoint 2_rules
