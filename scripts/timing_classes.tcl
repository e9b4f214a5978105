package require json::write

proc stop {message} {
  puts "timing_classes: $message"
  exit 2
}

foreach name {LIB_FILES MACRO_LIBS NETLIST_FILE SPEF_FILE SDC_FILE MODE CORNER TOP REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(LIB_FILES) $::env(MACRO_LIBS) $::env(NETLIST_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Only the functional mode is read. With scan_en held at 1 the timer passes
# no rising edge through the clock gates, so the gated registers would have
# no clock in shift mode and their paths would be missing.
if {$::env(MODE) ne "func"} {
  stop "no classes for mode $::env(MODE)"
}

set physical_cells {}
if {[info exists ::env(PHYSICAL_CELLS)]} {
  set physical_cells $::env(PHYSICAL_CELLS)
}

# DESIGN
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design $::env(TOP)

# Taps and fillers have no timing view. Any other cell without one would
# leave its paths untimed, so it stops the run.
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] eq "NULL" && [get_property $cell ref_name] ni $physical_cells} {
    stop "[get_full_name $cell] ([get_property $cell ref_name]) has no timing view"
  }
}

# The port budgets count from the mean clock arrival, which the SDC takes
# from the timer, so the parasitics come first.
read_spef $::env(SPEF_FILE)

# Unread inputs and open outputs are left out of the parasitics. Every net
# with a load must be in them.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $driver] != 1} {
    stop "cannot read the annotation line '$line'"
  }
  set net [$driver net]
  if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  stop "[llength $unannotated] loaded nets have no parasitics, first the one of [lindex $unannotated 0]"
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# OBJECTS
set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
if {[llength $macros] == 0} {
  stop "no register-file macro in the netlist"
}
set macro_names [lmap macro $macros {get_full_name $macro}]

proc registers {clock} {
  set found {}
  foreach cell [all_registers -clock $clock] {
    if {[get_full_name $cell] ni $::macro_names} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    stop "clock $clock reaches no register"
  }
  return $found
}
set core_registers [registers clk]
set fabric_registers [registers hclk]

# A clock gate is a cell that is no buffer or inverter and drives a clock
# net. Its enable is the input that carries no clock.
set gate_enables {}
foreach cell [get_cells *] {
  set lib_cell [get_property $cell liberty_cell]
  if {$lib_cell eq "NULL" || [get_full_name $cell] in $macro_names} {
    continue
  }
  if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
    continue
  }
  set drives_clock 0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set drives_clock 1
    }
  }
  if {!$drives_clock} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend gate_enables $pin
    }
  }
}

proc ports {direction patterns} {
  set found [get_ports -quiet -filter "direction == $direction" $patterns]
  if {[llength $found] == 0} {
    stop "no $direction port matches $patterns"
  }
  return $found
}

# The constraints as the timer holds them give each port group its outside
# delay. Every port of a group must carry the same one.
set written_sdc [file rootname $::env(REPORT)].sdc
write_sdc -no_timestamp $written_sdc
set handle [open $written_sdc]
set external {}
while {[gets $handle line] >= 0} {
  if {[regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports (?:\{([^\}]*)\}|(\S+))\]$} $line -> kind value braced bare]} {
    foreach port [concat $braced $bare] {
      dict set external $kind $port $value
    }
  }
}
close $handle

proc outside_delay {kind ports} {
  set values {}
  foreach port $ports {
    set name [get_full_name $port]
    if {![dict exists $::external $kind $name]} {
      stop "$name has no $kind delay"
    }
    lappend values [expr {double([dict get $::external $kind $name])}]
  }
  set values [lsort -unique -real $values]
  if {[llength $values] != 1} {
    stop "the ports of one group carry different $kind delays: $values"
  }
  return [lindex $values 0]
}

# CLASSES
# Each class: group, name, the checks that the constraints give it, the path
# options, a filter on the path ends, and the outside delay of a port group.
set classes {}
proc add_class {group name checks options {ends any} {budget ""}} {
  lappend ::classes [list $group $name $checks $options $ends $budget]
}

# REGISTERS
add_class registers "core registers (clk)" {setup hold} [list -from $core_registers -to $core_registers]
add_class registers "fabric registers (hclk)" {setup hold} [list -from $fabric_registers -to $fabric_registers]
add_class registers "core clock-gate enables (clk)" {setup hold} [list -from $core_registers -to $gate_enables]

# MACROS
foreach macro $macros {
  set name [get_full_name $macro]
  set input_pins {}
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![sta::is_clock $pin]} {
      lappend input_pins $pin
    }
  }
  set read_clock [get_pins -of_objects $macro -filter "name == rclk"]
  if {[llength $read_clock] != 1 || [llength $input_pins] == 0} {
    stop "$name has no read clock pin or no input pins"
  }
  add_class macro_read $name {setup hold} [list -from $read_clock]
  add_class macro_write $name {setup hold} [list -to $input_pins]
}

# PORT GROUPS
set pipe_inputs [ports input {alloc_* stc* inv_* wb* lp2_req_*}]
set rob_inputs [ports input rob_*]
set return_inputs [ports input dc_resp_*]
set ahb_inputs [ports input ahb_*]
set request_outputs [ports output {alloc_* stc_* wb* lp2_req_* dc_rx_*}]
set rob_outputs [ports output rob_*]
set ahb_outputs [ports output ahb_*]

# Chain 15 holds the fabric registers, so its ports are timed to hclk and
# may carry budgets of their own.
set core_scan_inputs {}
foreach port [ports input scan_in*] {
  if {[get_full_name $port] ne {scan_in[15]}} {
    lappend core_scan_inputs $port
  }
}
set core_scan_outputs {}
foreach port [ports output scan_out*] {
  if {[get_full_name $port] ne {scan_out[15]}} {
    lappend core_scan_outputs $port
  }
}
set fabric_scan_inputs [ports input {scan_in[15]}]
set fabric_scan_outputs [ports output {scan_out[15]}]
add_class ports "load pipes, allocation, store commit, invalidation in" {setup hold} \
  [list -from $pipe_inputs] inside [outside_delay input $pipe_inputs]
add_class ports "ROB commit and squash in" {setup hold} [list -from $rob_inputs] inside [outside_delay input $rob_inputs]
add_class ports "cache return in" {setup hold} [list -from $return_inputs] inside [outside_delay input $return_inputs]
add_class ports "cache request and readies out" {setup hold} \
  [list -to $request_outputs] inside [outside_delay output $request_outputs]
add_class ports "verdict, re-execution and flush out" {setup hold} \
  [list -to $rob_outputs] inside [outside_delay output $rob_outputs]
add_class ports "AHB-Lite in" {setup hold} [list -from $ahb_inputs] inside [outside_delay input $ahb_inputs]
add_class ports "AHB-Lite out" {setup hold} [list -to $ahb_outputs] inside [outside_delay output $ahb_outputs]
add_class ports "scan in, chains 0 to 14" {setup hold} [list -from $core_scan_inputs] inside \
  [outside_delay input $core_scan_inputs]
add_class ports "scan out, chains 0 to 14" {setup hold} [list -to $core_scan_outputs] inside \
  [outside_delay output $core_scan_outputs]
add_class ports "scan in, chain 15" {setup hold} [list -from $fabric_scan_inputs] inside \
  [outside_delay input $fabric_scan_inputs]
add_class ports "scan out, chain 15" {setup hold} [list -to $fabric_scan_outputs] inside \
  [outside_delay output $fabric_scan_outputs]
add_class ports "input to output (arbiter)" {setup hold} \
  [list -from [concat $pipe_inputs $rob_inputs $return_inputs] -to [concat $request_outputs $rob_outputs $ahb_outputs]]

# RESETS
# The hold checks of rst_n are false paths. hresetn keeps the hold check
# of an AHB-Lite input into the slave, and its path into the clk
# synchronizer has the crossing bound without one.
add_class resets "rst_n" {setup} [list -from [get_ports rst_n]]
add_class resets "hresetn into hclk" {setup hold} [list -from [get_ports hresetn] -to [get_clocks hclk]]
add_class resets "hresetn into clk" {setup} [list -from [get_ports hresetn] -to [get_clocks clk]]

# CROSSINGS
# The clocks are asynchronous, so the crossings have a bound and no hold check.
add_class crossings "clk to hclk" {setup} [list -from $core_registers -to $fabric_registers]
add_class crossings "hclk to clk" {setup} [list -from $fabric_registers -to $core_registers]

# PATHS
proc is_port {pin} {
  return [$pin is_top_level_port]
}

# A stage runs from the input of one cell to the input of the next, so it
# holds the cell and the net that it drives. A register's or macro's stage
# begins at the clock pin whose arc launched the path.
proc launch_clock_pin {data_pin} {
  set found {}
  foreach pin [get_pins -of_objects [$data_pin instance] -filter "direction == input"] {
    if {[sta::is_clock $pin] && [llength [get_timing_edges -from $pin -to $data_pin]] > 0} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    stop "no single launching clock pin ahead of [get_full_name $data_pin]"
  }
  return [lindex $found 0]
}

proc stages {path_end check} {
  set bounds {}
  set points [get_property $path_end points]
  set index 0
  foreach point $points {
    set pin [get_property $point pin]
    if {$index == 0 || $index == [llength $points] - 1 || ([$pin is_load] && ![is_port $pin])} {
      lappend bounds [list $pin [get_property $point arrival]]
    }
    incr index
  }

  # The path's points are read in full before the clock pin is queried,
  # because a new query can free them.
  set first [lindex $bounds 0 0]
  if {![is_port $first]} {
    set clock_pin [launch_clock_pin $first]
    set edge [expr {$check eq "setup" ? "arrival_max_rise" : "arrival_min_rise"}]
    lset bounds 0 [list $clock_pin [get_property $clock_pin $edge]]
  }

  set found {}
  for {set index 0} {$index < [llength $bounds] - 1} {incr index} {
    lassign [lindex $bounds $index] pin arrival
    set next_arrival [lindex $bounds $index+1 1]
    if {$next_arrival < $arrival - 0.01} {
      stop "arrival falls along the path at [get_full_name $pin]"
    }
    if {[is_port $pin]} {
      set name [get_full_name $pin]
      set cell port
    } else {
      set instance [$pin instance]
      set name [get_full_name $instance]
      set cell [get_property $instance ref_name]
    }
    lappend found [list $name $cell [expr {$next_arrival - $arrival}]]
  }
  set delay [expr {[lindex $bounds end 1] - [lindex $bounds 0 1]}]
  return [list $found $delay]
}

proc end_ok {path_end ends} {
  set start_port [is_port [get_property $path_end startpoint]]
  set end_port [is_port [get_property $path_end endpoint]]
  switch $ends {
    any {
      return 1
    }
    inside {
      return [expr {!($start_port && $end_port)}]
    }
  }
  stop "no end filter $ends"
}

# A path from an input to an output has a class of its own, so a port group
# fetches a few paths and keeps the first with a register at one end.
proc worst_path {options check ends} {
  set delay [expr {$check eq "setup" ? "max" : "min"}]
  set found [find_timing_paths -path_delay $delay {*}$options -sort_by_slack \
               -group_path_count 20 -endpoint_path_count 1 -unique_paths_to_endpoint]
  foreach path_end $found {
    if {[end_ok $path_end $ends]} {
      return $path_end
    }
  }
  return ""
}

proc path_json {path_end check} {
  set start [get_property $path_end startpoint]
  set start_name [expr {[is_port $start] ? [get_full_name $start] : [get_full_name [$start instance]]}]
  set end_name [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  lassign [stages $path_end $check] found delay
  set stage_list {}
  foreach stage $found {
    lassign $stage name cell stage_delay
    lappend stage_list [json::write object name [json::write string $name] cell [json::write string $cell] \
                          delay [format %.2f $stage_delay]]
  }
  return [json::write object \
            start [json::write string $start_name] \
            end [json::write string $end_name] \
            slack [format %.3f $slack] \
            delay [format %.2f $delay] \
            stages [json::write array {*}$stage_list]]
}

set class_list {}
set empty 0
foreach class $classes {
  lassign $class group name checks options ends budget
  foreach check $checks {
    set path_end [worst_path $options $check $ends]
    if {$path_end eq ""} {
      puts "timing_classes: $::env(MODE) $::env(CORNER) $check: no path in class $group $name"
      set path null
      incr empty
    } else {
      set path [path_json $path_end $check]
    }
    set budget_json [expr {$budget eq "" ? "null" : [format %.1f $budget]}]
    lappend class_list [json::write object group [json::write string $group] name [json::write string $name] \
                          check [json::write string $check] outside $budget_json path $path]
  }
}

# MACRO CLOCK LEAD
# The lead is the mean late rise arrival at the registers of the macro's
# clock less the arrival at each of its clock pins, as in the clock report.
set lead_list {}
set clock_pin_count {}
foreach clock [all_clocks] {
  set macro_pins {}
  foreach cell [all_registers -clock $clock] {
    if {[get_full_name $cell] in $macro_names} {
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  if {[llength $macro_pins] == 0} {
    continue
  }
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_full_name [$pin instance]] in $macro_names} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      stop "no clock arrival at [get_full_name $pin]"
    }
    lappend arrivals $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach pin $macro_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      stop "no arrival at [get_full_name $pin]"
    }
    lappend lead_list [json::write object \
                         macro [json::write string [get_full_name [$pin instance]]] \
                         cell [json::write string [get_property [$pin instance] ref_name]] \
                         pin [json::write string [get_name [$pin port]]] \
                         clock [json::write string [get_name $clock]] \
                         arrival [format %.2f $arrival] mean [format %.2f $mean] \
                         lead [format %.2f [expr {$mean - $arrival}]]]
    dict incr clock_pin_count [get_full_name [$pin instance]]
  }
}
foreach name $macro_names {
  if {![dict exists $clock_pin_count $name]} {
    stop "$name has no clock arrival"
  }
}

# REPORT
set worst_setup [worst_slack -max]
set worst_hold [worst_slack -min]
set handle [open $::env(REPORT) w]
puts $handle [json::write object \
                mode [json::write string $::env(MODE)] \
                corner [json::write string $::env(CORNER)] \
                netlist [json::write string $::env(NETLIST_FILE)] \
                spef [json::write string $::env(SPEF_FILE)] \
                sdc [json::write string $::env(SDC_FILE)] \
                worst_setup [format %.3f $worst_setup] \
                worst_hold [format %.3f $worst_hold] \
                classes [json::write array {*}$class_list] \
                leads [json::write array {*}$lead_list]]
close $handle
puts "timing_classes: wrote $::env(REPORT)"
if {$empty > 0} {
  puts "timing_classes: $empty classes have no path"
  exit 1
}
exit 0
