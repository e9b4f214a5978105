proc stop {message} {
  puts "clock_report: $message"
  exit 2
}

foreach name {TECH_LEF CELL_LEFS MACRO_LEFS LIB_FILES MACRO_LIBS DEF_FILE SPEF_FILE SDC_FILE CORNER CLOCK_PORTS REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LIB_FILES) $::env(MACRO_LIBS) \
                $::env(DEF_FILE) $::env(SPEF_FILE) $::env(SDC_FILE)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_def $::env(DEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)

# Late arrivals at every register clock pin, with the SDC's derates. The
# macros are tapped early on purpose, so they are reported apart with their
# lead on the mean.
set out [open $::env(REPORT) w]
foreach port $::env(CLOCK_PORTS) {
  set clock ""
  foreach candidate [all_clocks] {
    foreach source [get_property $candidate sources] {
      if {[get_full_name $source] eq $port} {
        set clock [get_name $candidate]
      }
    }
  }
  if {$clock eq ""} {
    stop "no clock on $port"
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e6} {
      stop "no arrival at [get_full_name $pin]"
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst ne "NULL" && [[$inst getMaster] getType] eq "BLOCK"} {
      lappend macros [list [get_full_name $pin] $arrival]
    } else {
      lappend registers $arrival
    }
  }
  if {[llength $registers] == 0} {
    stop "clock $clock reaches no register"
  }
  set low [tcl::mathfunc::min {*}$registers]
  set high [tcl::mathfunc::max {*}$registers]
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  puts $out [format "clock %s corner %s registers %d earliest %.1f latest %.1f mean %.1f skew %.1f insertion %.1f" \
    $clock $::env(CORNER) [llength $registers] $low $high $mean [expr {$high - $low}] $high]
  foreach macro $macros {
    lassign $macro pin arrival
    puts $out [format "macro %s corner %s pin %s arrival %.1f lead %.1f" $clock $::env(CORNER) $pin $arrival [expr {$mean - $arrival}]]
  }
}
close $out
puts "clock_report: wrote $::env(REPORT)"
exit 0
