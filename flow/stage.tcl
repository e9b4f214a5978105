source $::env(FLOW_DIR)/kit.tcl

proc open_checkpoint {name} {
  read_db $::env(RESULTS_DIR)/$name.odb
}

proc save_checkpoint {name} {
  write_db $::env(RESULTS_DIR)/$name.odb
  write_def $::env(RESULTS_DIR)/$name.def
  write_verilog $::env(RESULTS_DIR)/$name.v
}

proc read_constraints {} {
  read_sdc $::env(SDC_FILE)
  source $::env(RC_TCL)
}

proc block {} {
  return [ord::get_db_block]
}

proc fail {message} {
  puts "FLOW-FAIL: $message"
  exit 1
}

proc signal_pin_names {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

proc dbu {value} {
  return [ord::microns_to_dbu $value]
}

proc tech_layer {name} {
  return [[[ord::get_db] getTech] findLayer $name]
}

# Track coordinates across the layer's routing direction, in DBU.
proc track_coordinates {layer_name} {
  set layer [tech_layer $layer_name]
  set grid [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    return [$grid getGridY]
  }
  return [$grid getGridX]
}

# Every n-th track of a layer is left to the chip's own wiring; phase 0 is the
# first track of the grid.
proc blocked_tracks {layer_name} {
  set blocked {}
  set every $::env(BLOCKED_TRACK_EVERY)
  set index 0
  foreach coordinate [track_coordinates $layer_name] {
    if {$index % $every == 0} {
      lappend blocked $coordinate
    }
    incr index
  }
  return $blocked
}
