foreach name {LIB_FILES MACRO_LIBS NETLIST_FILE SPEF_FILE SDC_FILE PATHS CORNER REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "metal_estimate: $name is not set"
    exit 2
  }
}

# DESIGN
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST_FILE)
link_design saramacca_lq
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1]
  if {![llength $paths]} {
    return "none"
  }
  set path [lindex $paths 0]
  return "[format %+.1f [get_property $path slack]] from [get_full_name [get_property $path startpoint]]"
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "corner $::env(CORNER)"
puts $report "worst setup [format %+.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
puts $report "worst hold [format %+.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
set handle [open $::env(PATHS)]
foreach line [split [read $handle] \n] {
  if {[llength $line] != 2 || [string index $line 0] eq "#"} continue
  lassign $line kind name
  set object [expr {$kind eq "pin" ? [get_pins -quiet $name] : [get_nets -quiet $name]}]
  if {$object eq ""} {
    puts $report "$kind $name absent"
    continue
  }
  puts $report "$kind $name setup [worst -through $object -path_delay max] hold [worst -through $object -path_delay min]"
}
close $handle
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set violations [regexp -all -line {VIOLATED} $limits]
puts $report "limit violations $violations"
puts $report [string trim $limits]
close $report
