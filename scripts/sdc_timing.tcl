proc stop {message} {
  puts "sdc_timing: $message"
  exit 2
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS LIB_FILES MACRO_LIBS NETLIST_FILE SPEF_FILE SDC_FILE TOP MODE CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LIB_FILES) $::env(MACRO_LIBS) \
                $::env(NETLIST_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The flow's own constraints take their port budgets from the built tree when
# TREE is set. Every message that reading prints is kept for the report.
if {[info exists ::env(TREE)] && [string is true -strict $::env(TREE)]} {
  set ::clock_tree_built 1
}
if {[catch {with_output_to_variable sdc_text { read_sdc $::env(SDC_FILE) }} error]} {
  stop "reading $::env(SDC_FILE) failed: $error"
}
with_output_to_variable setup_text { check_setup -verbose }

set sdc_messages {}
foreach line [split $sdc_text \n] {
  if {[regexp -nocase {warning|error} $line]} {
    lappend sdc_messages [string trim $line]
  }
}

# Each finding of check_setup is a heading line with the objects listed
# under it. An input port that drives nothing has no path to constrain, yet
# the router's timer lists it as an unconstrained endpoint, so such ports
# are counted apart. Every other listed object, and any heading whose count
# the list does not account for, is a finding.
proc unloaded_input {name} {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1 || [get_property $port direction] ne "input"} {
    return 0
  }
  foreach net [get_nets -quiet -of_objects $port] {
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      return 0
    }
  }
  return 1
}

set setup_findings {}
set details {}
set unloaded_inputs 0
set sections {}
foreach line [split $setup_text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^\s} $line]} {
    if {[llength $sections] == 0} {
      lappend setup_findings "unparsed: [string trim $line]"
      continue
    }
    set last [lindex $sections end]
    lset sections end [list [lindex $last 0] [concat [lindex $last 1] [list [string trim $line]]]]
  } else {
    lappend sections [list [string trim $line] {}]
  }
}
foreach section $sections {
  lassign $section heading objects
  if {![regexp {unconstrained endpoint} $heading]} {
    lappend setup_findings $heading
    lappend details {*}[lrange $objects 0 9]
    continue
  }
  if {![regexp {There (?:is|are) (\d+) unconstrained} $heading -> count]} {
    lappend setup_findings "unparsed: $heading"
    continue
  }
  set others {}
  foreach name $objects {
    if {[unloaded_input $name]} {
      incr unloaded_inputs
    } else {
      lappend others $name
    }
  }
  if {[llength $others] > 0 || [llength $objects] != $count} {
    lappend setup_findings $heading
    lappend details {*}[lrange $others 0 9]
  }
}

# SLACKS
# Worst slack of each kind in ps, over every path group; "none" where no
# path of the kind is constrained.
proc worst_slack {delay args} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      stop "unreadable slack $slack"
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [format %.4f $worst]
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set out [open $::env(REPORT).part w]
puts $out "sdc_timing mode $::env(MODE) corner $::env(CORNER) sdc $::env(SDC_FILE)"
puts $out "sdc_messages [llength $sdc_messages]"
puts $out "check_setup_findings [llength $setup_findings]"
puts $out "unloaded_inputs $unloaded_inputs"
puts $out "setup_wns [worst_slack max]"
puts $out "hold_wns [worst_slack min]"
puts $out "input_setup_wns [worst_slack max -from $inputs]"
puts $out "input_hold_wns [worst_slack min -from $inputs]"
puts $out "output_setup_wns [worst_slack max -to $outputs]"
puts $out "output_hold_wns [worst_slack min -to $outputs]"
foreach line [concat [lrange $sdc_messages 0 9] $setup_findings [lrange $details 0 19]] {
  puts $out "message $line"
}
puts $out "end"
close $out
file rename -force $::env(REPORT).part $::env(REPORT)
puts "sdc_timing: wrote $::env(REPORT)"
exit 0
