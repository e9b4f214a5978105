source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/repair.tcl
open_checkpoint 6_place
read_constraints
apply_padding

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock [block_property clock_trunk_layers]
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# MACRO CLOCK PINS
# The tree builder would put the register files on a macro tree of their own,
# balanced apart from the registers. Their clock pins come off the clock nets
# here and are tapped from the register tree once it stands.
set macro_pins {}
foreach port $::env(CLOCK_PORTS) {
  set net [[[block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
      dict lappend macro_pins $port $iterm
    }
  }
}
dict for {port iterms} $macro_pins {
  foreach iterm $iterms {
    $iterm disconnect
  }
  puts "cts: [llength $iterms] macro clock pins taken off $port"
}

# TREE
clock_tree_synthesis -root_buf $::env(CLOCK_ROOT_BUFFER) -buf_list $::env(CLOCK_BUFFERS) \
  -max_skew $::env(CLOCK_TREE_SKEW) -apply_ndr half
report_cts -out_file $::env(REPORTS_DIR)/7_cts_tree.rpt
estimate_parasitics -placement

# MACRO TAPS
# Each macro gets a buffer beside its clock pins, fed from the tree net whose
# arrival puts the pins MACRO_CLOCK_LEAD ahead of the mean register arrival.
# Up to three more passes move a tap whose measured lead is off by more
# than MACRO_CLOCK_LEAD_TOLERANCE.
proc rise_arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

proc clock_of_port {port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port} {
        return [get_name $clock]
      }
    }
  }
  fail "no clock is defined on $port"
}

proc mean_register_arrival {clock_name} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock_name -clock_pins] {
    set inst [[block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} continue
    set sum [expr {$sum + [rise_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    fail "clock $clock_name reaches no register"
  }
  return [expr {$sum / $count}]
}

# Outputs of the tree's buffers, walked from the port through buffers alone,
# so that no tap hangs behind a clock gate.
proc tree_drivers {port} {
  set drivers {}
  set nets [list [[[block] findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] ni $::env(CLOCK_BUFFERS)
          && [[$inst getMaster] getName] ne $::env(CLOCK_ROOT_BUFFER)} continue
      set output [$inst findITerm Y]
      if {[$output getNet] eq "NULL"} continue
      lappend drivers $output
      lappend nets [$output getNet]
    }
  }
  return $drivers
}

proc iterm_centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# The candidate nearest in arrival wins, and every micron from the tap costs
# MACRO_TAP_DISTANCE_WEIGHT ps.
proc nearest_driver {drivers wanted x y} {
  set best ""
  set best_cost 1e30
  foreach output $drivers {
    set arrival [rise_arrival [get_pins [get_full_name_of_iterm $output]]]
    lassign [iterm_centre $output] driver_x driver_y
    set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    set cost [expr {abs($arrival - $wanted) + $::env(MACRO_TAP_DISTANCE_WEIGHT) * $distance}]
    if {$cost < $best_cost} {
      set best $output
      set best_cost $cost
    }
  }
  return $best
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "net [$net getName] has no driver"
}

proc get_full_name_of_iterm {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set tap_master [[ord::get_db] findMaster $::env(MACRO_TAP_BUFFER)]
set halo [dbu $::env(MACRO_HALO)]
set taps {}
dict for {port iterms} $macro_pins {
  set drivers [tree_drivers $port]
  set clock_name [clock_of_port $port]
  set target [expr {[mean_register_arrival $clock_name] - $::env(MACRO_CLOCK_LEAD)}]

  set by_macro {}
  foreach iterm $iterms {
    dict lappend by_macro [$iterm getInst] $iterm
  }
  dict for {macro pins} $by_macro {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [iterm_centre $iterm] x y
      incr sum_x $x
      incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]

    # The tap stands just outside the halo on the pin edge.
    set box [$macro getBBox]
    if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
      set tap_x [expr {[$box xMax] + $halo + [dbu 1.0]}]
    } else {
      set tap_x [expr {[$box xMin] - $halo - [dbu 1.0] - [$tap_master getWidth]}]
    }

    set name "[$macro getName]_clock_tap"
    set tap [odb::dbInst_create [block] $tap_master $name]
    $tap setLocation $tap_x $pin_y
    $tap setPlacementStatus PLACED
    set tap_net [odb::dbNet_create [block] ${name}_net]
    $tap_net setSigType CLOCK
    [$tap findITerm Y] connect $tap_net
    foreach iterm $pins {
      $iterm connect $tap_net
    }
    set source [nearest_driver $drivers [expr {$target - $::env(MACRO_TAP_DELAY)}] $tap_x $pin_y]
    [$tap findITerm A] connect [$source getNet]
    dict set taps $tap [list $clock_name $target [lindex $pins 0] $drivers]
  }
}
global_connect

# The lead of a tap: mean register arrival of its clock minus the arrival at
# the macro's clock pin.
proc tap_lead {tap} {
  global taps
  lassign [dict get $taps $tap] clock_name target pin drivers
  set arrival [rise_arrival [get_pins [get_full_name_of_iterm $pin]]]
  return [expr {[mean_register_arrival $clock_name] - $arrival}]
}

proc tap_source {tap} {
  return [driver_of [[$tap findITerm A] getNet]]
}

proc move_tap {tap source} {
  set input [$tap findITerm A]
  if {[$source getNet] ne [$input getNet]} {
    $input disconnect
    $input connect [$source getNet]
  }
}

# Tree buffers by their cost for a wanted arrival, as in nearest_driver.
proc ranked_drivers {drivers wanted x y} {
  set ranked {}
  foreach output $drivers {
    set arrival [rise_arrival [get_pins [get_full_name_of_iterm $output]]]
    lassign [iterm_centre $output] driver_x driver_y
    set distance [microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
    lappend ranked [list [expr {abs($arrival - $wanted) + $::env(MACRO_TAP_DISTANCE_WEIGHT) * $distance}] $output]
  }
  set result {}
  foreach entry [lsort -real -index 0 $ranked] {
    lappend result [lindex $entry 1]
  }
  return $result
}

# With MACRO_CLOCK_LEAD_BOUND set, a lead outside MACRO_CLOCK_LEAD_MIN to
# MACRO_CLOCK_LEAD_MAX counts as worse than any lead inside it, and a tap left
# outside gets four times the trials and then stops the stage. Without it the
# nearest candidate is kept wherever its lead lies.
proc lead_error {lead wanted_lead} {
  set error [expr {abs($lead - $wanted_lead)}]
  if {[info exists ::env(MACRO_CLOCK_LEAD_BOUND)] && $::env(MACRO_CLOCK_LEAD_BOUND) eq "1" &&
      ($lead < $::env(MACRO_CLOCK_LEAD_MIN) || $lead > $::env(MACRO_CLOCK_LEAD_MAX))} {
    set error [expr {$error + 1000.0}]
  }
  return $error
}

proc lead_trials {error} {
  if {$error >= 1000.0} {
    return [expr {4 * $::env(MACRO_TAP_TRIALS)}]
  }
  return $::env(MACRO_TAP_TRIALS)
}

# Moves each tap in turn to the best of the MACRO_TAP_TRIALS tree buffers
# that the source arrivals suggest, each timed in place. The tree's levels lie
# 20 to 30 ps apart, and a tap's load moves the arrival of a shared source,
# so a guess from the arrivals alone can overshoot. Later passes take up a tap
# that another tap's move has pushed off its lead.
proc settle_taps {wanted label} {
  global taps
  for {set pass 1} {$pass <= 3} {incr pass} {
    set off 0
    dict for {tap entry} $taps {
      set source [tap_source $tap]
      set wanted_lead [dict get $wanted $tap]
      set best_error [lead_error [tap_lead $tap] $wanted_lead]
      if {$best_error <= $::env(MACRO_CLOCK_LEAD_TOLERANCE)} continue
      incr off

      lassign $entry clock_name target pin drivers
      set source_arrival [rise_arrival [get_pins [get_full_name_of_iterm $source]]]
      set guess [expr {$source_arrival + [tap_lead $tap] - $wanted_lead}]
      lassign [iterm_centre [$tap findITerm A]] x y
      set best $source
      foreach candidate [lrange [ranked_drivers $drivers $guess $x $y] 0 [expr {[lead_trials $best_error] - 1}]] {
        if {$candidate eq $source} continue
        move_tap $tap $candidate
        estimate_parasitics -placement
        set error [lead_error [tap_lead $tap] $wanted_lead]
        if {$error < $best_error} {
          set best $candidate
          set best_error $error
        }
      }
      move_tap $tap $best
      estimate_parasitics -placement
    }
    if {$off == 0} break
  }
  dict for {tap entry} $taps {
    puts [format "cts: %s %s lead %.1f ps, wanted %.1f ps, source %s" $label [$tap getName] \
      [tap_lead $tap] [dict get $wanted $tap] [[[tap_source $tap] getInst] getName]]
    if {[lead_error [tap_lead $tap] [dict get $wanted $tap]] >= 1000.0} {
      fail "[$tap getName] lead [format %.1f [tap_lead $tap]] ps outside $::env(MACRO_CLOCK_LEAD_MIN) to $::env(MACRO_CLOCK_LEAD_MAX) ps"
    }
  }
}

update_parasitics placement
set wanted {}
foreach tap [dict keys $taps] {
  dict set wanted $tap $::env(MACRO_CLOCK_LEAD)
}
settle_taps $wanted nominal

# LEADS FROM THE MACRO PATHS
# An earlier macro clock gives its reads what it takes from its writes. Each
# lead moves by half the difference of the write and read setup slack at SS,
# so that both end with the same margin, but never so far that the reads or
# writes keep less than MACRO_LEAD_HOLD_MARGIN of hold at FF. Hold is read
# before hold repair, so the lead, not a buffer chain, keeps the macros' hold.
proc worst_slack_of {args} {
  set ends [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    fail "no timing path $args"
  }
  return [get_property [lindex $ends 0] slack]
}

set margin $::env(MACRO_LEAD_HOLD_MARGIN)
set wanted {}
set path_slacks {}
dict for {tap entry} $taps {
  set macro [get_cells [[[lindex $entry 2] getInst] getName]]
  set read_setup [worst_slack_of -from $macro -path_delay max -corner ss]
  set write_setup [worst_slack_of -to $macro -path_delay max -corner ss]
  set read_hold [worst_slack_of -from $macro -path_delay min -corner ff]
  set write_hold [worst_slack_of -to $macro -path_delay min -corner ff]
  set lead [tap_lead $tap]
  set shift [expr {($write_setup - $read_setup) / 2.0}]
  set shift [expr {min($shift, $read_hold - $margin)}]
  set shift [expr {max($shift, $margin - $write_hold)}]
  set target [expr {max($::env(MACRO_CLOCK_LEAD_MIN), min($::env(MACRO_CLOCK_LEAD_MAX), $lead + $shift))}]
  dict set wanted $tap $target
  dict set path_slacks $tap [list $read_setup $write_setup $read_hold $write_hold $lead]
  puts [format "cts: %s read setup %.1f, write setup %.1f, read hold %.1f, write hold %.1f ps; lead %.1f, wanted %.1f ps" \
    [$tap getName] $read_setup $write_setup $read_hold $write_hold $lead $target]
}
settle_taps $wanted paths

foreach tap [dict keys $taps] {
  set_dont_touch [get_cells [$tap getName]]
  set_dont_touch [get_nets [[[$tap findITerm Y] getNet] getName]]
}

detailed_placement

# TRUNK PINS OFF THE M5 STRAPS
# A pin of a trunk net under an M5 strap reaches M6 only by an M4 jog around
# the strap, which puts trunk wire below M6. The buffers and clock gates on
# the trunk nets move along their rows until every such pin clears the straps
# by CLOCK_STRAP_CLEARANCE.
set clearance [dbu $::env(CLOCK_STRAP_CLEARANCE)]
set blocked {}
foreach net_name {VDD VSS} {
  foreach swire [[[block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
      lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}] \
        [$box yMin] [$box yMax]]
    }
  }
}

# A clock net that reaches no register or macro clock pin is a trunk net.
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

proc pins_blocked {inst dx} {
  global blocked
  foreach iterm [$inst getITerms] {
    if {![trunk_net [$iterm getNet]]} continue
    lassign [iterm_centre $iterm] x y
    set x [expr {$x + $dx}]
    foreach box $blocked {
      lassign $box low high bottom top
      if {$x > $low && $x < $high && $y >= $bottom && $y <= $top} {
        return 1
      }
    }
  }
  return 0
}

proc on_trunk {inst} {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[trunk_net [$iterm getNet]]} {
      return 1
    }
  }
  return 0
}

set site_width [[[lindex [[block] getRows] 0] getSite] getWidth]
# A buffer goes only to a free stretch of its row, with the padding of its
# neighbours kept, so that the legalizer leaves it there.
set padded_masters [block_property padded_masters]
set pad [expr {$::env(PAD_SITES) * $site_width}]
set row_spans {}
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set cells {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] getName] in $padded_masters ? $pad : 0}]
  dict lappend cells [$box yMin] [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] $inst]
}

proc fits {inst dx} {
  global row_spans cells padded_masters pad
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] getName] in $padded_masters ? $pad : 0}]
  set low [expr {[$box xMin] + $dx - $margin}]
  set high [expr {[$box xMax] + $dx + $margin}]
  set y [$box yMin]
  if {![dict exists $row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $row_spans $y] {
    if {$low >= [lindex $span 0] && $high <= [lindex $span 1]} {
      set inside 1
    }
  }
  if {!$inside} {
    return 0
  }
  if {![dict exists $cells $y]} {
    return 1
  }
  foreach other [dict get $cells $y] {
    lassign $other other_low other_high other_inst
    if {$other_inst ne $inst && $other_low < $high && $other_high > $low} {
      return 0
    }
  }
  return 1
}

set moved 0
set left 0
foreach inst [[block] getInsts] {
  if {![on_trunk $inst] || ![pins_blocked $inst 0]} continue
  set shift ""
  for {set step 1} {$step <= 200 && $shift eq ""} {incr step} {
    foreach sign {1 -1} {
      set dx [expr {$sign * $step * $site_width}]
      if {![pins_blocked $inst $dx] && [fits $inst $dx]} {
        set shift $dx
        break
      }
    }
  }
  if {$shift eq ""} {
    incr left
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  set box [$inst getBBox]
  set entries {}
  foreach other [dict get $cells [$box yMin]] {
    if {[lindex $other 2] ne $inst} {
      lappend entries $other
    }
  }
  set margin [expr {[[$inst getMaster] getName] in $padded_masters ? $pad : 0}]
  lappend entries [list [expr {[$box xMin] - $margin}] [expr {[$box xMax] + $margin}] $inst]
  dict set cells [$box yMin] $entries
  incr moved
}
detailed_placement

# The rest are shifted to the nearest clear place, and the legalizer makes
# room around them, which can put some back under a strap.
for {set round 1} {$round <= 3 && $left > 0} {incr round} {
  foreach inst [[block] getInsts] {
    if {![on_trunk $inst] || ![pins_blocked $inst 0]} continue
    for {set step 1} {$step <= 40} {incr step} {
      set dx [expr {($step % 2 ? 1 : -1) * (($step + 1) / 2) * $site_width}]
      if {![pins_blocked $inst $dx]} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $dx}] $y
        break
      }
    }
  }
  detailed_placement
  set left 0
  foreach inst [[block] getInsts] {
    if {[on_trunk $inst] && [pins_blocked $inst 0]} {
      incr left
    }
  }
}
puts "cts: $moved trunk cells moved to free places off the M5 straps, $left still under them"

# REPAIR
update_parasitics placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
mend_port_buffers
detailed_placement
check_placement -verbose
check_scan_enable_tree

# REPORTS
update_parasitics placement
report_slacks cts
report_clock_latency
report_design_area
save_checkpoint 7_cts
