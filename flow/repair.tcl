# Padding is not kept in the database, so every stage that legalizes sets it
# again from the masters that the rules stage recorded.
proc apply_padding {} {
  set padded [[odb::dbStringProperty_find [block] padded_masters] getValue]
  set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)
}

proc block_property {name} {
  set property [odb::dbStringProperty_find [block] $name]
  if {$property eq "NULL"} {
    fail "the database has no property $name"
  }
  return [$property getValue]
}

# Clock timing read again once the tree exists, with the scan enable left free
# so that the shift paths are repaired with the functional ones.
proc read_propagated_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  set_max_fanout $::env(SCAN_ENABLE_FANOUT) [get_ports $::env(SCAN_ENABLE_PORT)]
}

proc check_scan_enable_tree {} {
  set net [[[block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
  set loads [expr {[llength [$net getITerms]]}]
  puts "scan: $::env(SCAN_ENABLE_PORT) drives $loads pins"
  if {$loads > $::env(SCAN_ENABLE_FANOUT)} {
    fail "$::env(SCAN_ENABLE_PORT) lost its buffer tree ($loads loads)"
  }
}

# Buffer removal in timing repair can hang logic on an input port beside its
# buffer. Such a port gets a new buffer at the pin, which then drives every
# load of the port. With PORT_BUFFER empty (1.0, which the later hold repair
# left with a buffer on every port) nothing is changed.
proc mend_port_buffers {} {
  set mended 0
  if {$::env(PORT_BUFFER) eq ""} {
    return $mended
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $::env(CLOCK_PORTS)} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [get_lib_cells -of_objects [get_cells [[$iterm getInst] getName]]]
      if {![get_property $cell is_buffer]} {
        incr logic
      }
    }
    if {$logic == 0} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell $::env(PORT_BUFFER) \
      -buffer_name port_buffer -net_name port_net
    puts "repair: [$bterm getName] had $logic logic loads, now behind a buffer"
    incr mended
  }
  return $mended
}

# One round of repair on a routed database, with only the repairs that the
# misses ask for. Fillers come out so that cells can move, and the rows are
# filled again ahead of the detailed route, as in the route stage.
proc repair_routed {drc_report setup hold limits setup_margin hold_margin} {
  remove_fillers
  global_route -start_incremental
  if {$limits > 0} {
    repair_design
  }
  if {$setup < 0} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {$hold < 0} {
    repair_timing -hold -hold_margin $hold_margin
  }
  detailed_placement
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $drc_report -verbose 1
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
                + [sta::max_fanout_violation_count]}]
}

proc drc_markers {report} {
  if {![file exists $report]} {
    fail "no router report $report"
  }
  set count 0
  set handle [open $report]
  while {[gets $handle line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $handle
  return $count
}

proc report_slacks {stage} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  puts [format "%s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage \
    $setup [total_negative_slack -max] $hold [total_negative_slack -min]]
  foreach corner [string tolower $::env(TIMING_CORNERS)] {
    puts [format "%s: corner %s setup %.1f ps, hold %.1f ps" $stage $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return [list $setup $hold]
}

# The port budgets count from the register nearest the mean clock arrival,
# which the SDC picks when it is read, so it is read again on every new set
# of parasitics. Extraction hands its result to the timer only with
# -for_timing. It goes on past the shorts that the router left, which the
# router's markers count.
proc update_parasitics {source} {
  switch $source {
    placement {
      estimate_parasitics -placement
    }
    global {
      estimate_parasitics -global_routing
    }
    routed {
      extract_parasitics -ext_model_file $::env(RCX_RULES) -allow_connection_faults -for_timing
    }
    default {
      fail "no parasitics of kind $source"
    }
  }
  read_propagated_constraints
}
