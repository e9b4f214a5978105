source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/scan.tcl
read_db $::env(METAL_START)

proc find_inst {name} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin_name} {
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    fail "no signal pin $pin_name on [$inst getName]"
  }
  return $iterm
}

# A port net goes by its port's name, and a new net's name starts with
# metal_. Any other name must be a net of the base.
proc find_net {name} {
  set net [[block] findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {[[block] findBTerm $name] ne "NULL"} {
    return [port_net $name]
  }
  if {[string match "metal_*" $name]} {
    dict set ::new_nets $name 1
    return [odb::dbNet_create [block] $name]
  }
  fail "no net $name"
}

# Routing layers of a span such as M2-M5, lowest first
proc routing_span {span} {
  lassign [split $span -] low high
  set names {}
  set inside 0
  foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $low} {
      set inside 1
    }
    if {$inside} {
      lappend names [$layer getName]
    }
    if {[$layer getName] eq $high} {
      return $names
    }
  }
  fail "no routing layers $span"
}

proc net_name {net} {
  return [expr {$net eq "NULL" ? "none" : [$net getName]}]
}

proc gain {net} {
  dict set ::gained [$net getName] 1
}

proc lose {net} {
  if {$net ne "NULL"} {
    dict set ::lost [$net getName] 1
  }
}

# dont_touch guards the spare gates and the tie nets against repair, and the
# database refuses to rewire them while it is set. It is lifted on the used
# spares and the tie nets that they leave, and set again before the session
# ends.
proc release {object} {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend ::released $object
  }
}

# ASSIGNMENT
set uses {}
set moves {}
set handle [open $::env(METAL_SPARES)]
while {[gets $handle line] >= 0} {
  set words [lsearch -all -inline -not -exact [split [regsub {#.*$} $line ""]] ""]
  if {[llength $words] == 0} continue
  switch [lindex $words 0] {
    use {
      if {[llength $words] < 4} {
        fail "unparsed assignment: $line"
      }
      lappend uses [lrange $words 1 end]
    }
    move {
      if {[llength $words] != 4} {
        fail "unparsed assignment: $line"
      }
      lappend moves [lrange $words 1 end]
    }
    default { fail "unparsed assignment: $line" }
  }
}
close $handle
puts "metal: [llength $uses] spares to use, [llength $moves] pins to move"

# START STATE
set before {}
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
    [$inst getPlacementStatus]]
}
set protected_insts {}
foreach inst [[block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend protected_insts [$inst getName]
  }
}
set protected_nets {}
foreach net [[block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend protected_nets [$net getName]
  }
}

set new_nets {}
set gained {}
set lost {}
set released {}

# SPARES
# Each listed input leaves the group's tie net for its new net, and a gate
# output joins its net. A flop keeps its clock, scan enable and scan link.
set used {}
foreach use $uses {
  set pins [lassign $use name master_name]
  if {![string match "spare.*" $name]} {
    fail "$name is no spare"
  }
  if {[dict exists $used $name]} {
    fail "$name is used twice"
  }
  dict set used $name 1
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $master_name} {
    fail "$name is [[$inst getMaster] getName], the assignment gives $master_name"
  }
  if {![regexp {^(spare\.g\d+)\.} $name -> group]} {
    fail "$name names no group"
  }
  set tie [[block] findNet $group.tie]
  if {$tie eq "NULL"} {
    fail "no tie net $group.tie"
  }
  set sequential [[$inst getMaster] isSequential]
  foreach pin $pins {
    if {![regexp {^([^=]+)=([^=]+)$} $pin -> pin_name net_name]} {
      fail "unparsed pin $pin of $name"
    }
    set iterm [find_iterm $inst $pin_name]
    set old [$iterm getNet]
    if {$sequential && $pin_name ne "D"} {
      if {[net_name $old] ne [net_name [find_net $net_name]]} {
        fail "$name/$pin_name is on [net_name $old], and a spare flop keeps its $pin_name"
      }
      continue
    }
    if {[$iterm isInputSignal]} {
      if {$old ne $tie} {
        fail "$name/$pin_name is on [net_name $old], not on $group.tie: the spare is not unused"
      }
      lose $old
    } elseif {$old ne "NULL"} {
      fail "$name/$pin_name drives [net_name $old] already"
    }
    set net [find_net $net_name]
    release $inst
    release $tie
    release $net
    $iterm disconnect
    $iterm connect $net
    gain $net
    puts "metal: $name/$pin_name from [net_name $old] to $net_name"
  }
}

# MOVED PINS
foreach move $moves {
  lassign $move name pin_name net_name
  if {[string match "spare.*" $name]} {
    fail "$name is a spare, which only a use may name"
  }
  set inst [find_inst $name]
  set iterm [find_iterm $inst $pin_name]
  if {![$iterm isInputSignal]} {
    fail "$name/$pin_name is no input"
  }
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old isDoNotTouch]} {
    fail "$name/$pin_name is on the dont_touch net [$old getName]"
  }
  set net [find_net $net_name]
  if {$old eq $net} {
    fail "$name/$pin_name is on $net_name already"
  }
  lose $old
  release $net
  $iterm disconnect
  $iterm connect $net
  gain $net
  puts "metal: $name/$pin_name from [net_name $old] to $net_name"
}

foreach object $released {
  $object setDoNotTouch 1
}
foreach name [lsort [dict keys $used]] {
  if {[lsearch -exact $protected_insts $name] >= 0} {
    puts "metal: dont_touch lifted on $name while it was rewired"
  }
}
foreach object $released {
  if {[$object getObjectType] eq "dbNet"} {
    puts "metal: dont_touch lifted on [$object getName] while it was rewired"
  }
}

# NEW NETS
# Every touched net keeps a single driver, an input port or a cell output,
# and each new net has a load.
foreach name [lsort [concat [dict keys $gained] [dict keys $lost]]] {
  set net [[block] findNet $name]
  set drivers 0
  set loads 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1} {
    fail "$name has $drivers drivers"
  }
  if {[dict exists $new_nets $name] && $loads == 0} {
    fail "the new net $name has no load"
  }
}

# NO CELL CHANGED
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    puts "metal: $name added"
    incr changed
    continue
  }
  if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] \
      ne [dict get $before $name]} {
    puts "metal: $name changed"
    incr changed
  }
}
if {$changed > 0 || [llength [[block] getInsts]] != [dict size $before]} {
  fail "$changed cells of the base added or changed, [expr {[dict size $before] - [llength [[block] getInsts]]}] removed"
}

# WIRING
# A net that only gained a pin keeps its wiring, and the router adds the
# branch to the new pin. A net that only lost one keeps the wiring between
# its remaining pins: the branch to the lost pin is cut off later in the DEF
# (scripts/prune_def.py), down to what the held layers need, and the net is
# held in the route. A net that did both is routed again whole, which its
# wiring must allow, or the fix would change the layers that it must keep.
set allowed [routing_span $::env(METAL_LAYERS)]
set pruned {}
set handle [open $::env(METAL_TERMINALS) w]
foreach name [lsort [dict keys $lost]] {
  set net [[block] findNet $name]
  if {![dict exists $gained $name]} {
    lappend pruned $name
    puts $handle "net $name"
    foreach iterm [$net getITerms] {
      foreach item [$iterm getGeometries] {
        lassign $item layer box
        puts $handle "pin $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          puts $handle "pin $name [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set layers {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getTopLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    dict set layers $layer 1
  }
  puts "metal: $name loses its wiring on [lsort [dict keys $layers]]"
  foreach layer [dict keys $layers] {
    if {$layer ni $allowed} {
      fail "$name, which lost a pin and gained one, has wiring on $layer"
    }
  }
  odb::dbWire_destroy $wire
}
close $handle
set routed [lsort [dict keys $gained]]
puts "metal: [dict size $new_nets] new nets, [llength $routed] nets to route: $routed"
puts "metal: [llength $pruned] nets to cut back: $pruned"
file mkdir $::env(REPORTS_DIR)
set handle [open $::env(ECO_TOUCHED_NETS) w]
puts $handle [join $routed \n]
close $handle
set handle [open $::env(METAL_PRUNED_NETS) w]
puts $handle [join $pruned \n]
close $handle

# Properties and dont_touch do not pass through DEF, so they are kept beside
# it for the sessions that read it.
set handle [open $::env(ECO_PROPERTIES) w]
foreach property {clock_trunk_layers padded_masters} {
  puts $handle [list $property [block_property $property]]
}
close $handle
set handle [open $::env(METAL_PROTECTED) w]
foreach name $protected_insts {
  puts $handle [list inst $name]
}
foreach name $protected_nets {
  puts $handle [list net $name]
}
close $handle

write_def $::env(METAL_REWIRED_DEF)
