source $::env(FLOW_DIR)/stage.tcl

# Every view corner is loaded at once, so that one register can stand for the
# flow's budget reference at all of them.
set corners [string tolower $::env(TIMING_CORNERS)]
if {[llength $corners] < 2} {
  fail "the hand-off constraints need every view corner, not $::env(TIMING_CORNERS)"
}
set mode $::env(MODE)
set views $::env(RESULTS_DIR)/views
file mkdir $views
set target $views/$::env(TOP)_$mode.sdc

open_checkpoint final
source $::env(RC_TCL)
foreach corner $corners {
  read_spef -corner $corner $::env(RESULTS_DIR)/final.spef
}

# SOURCE COMMANDS
# Each item is a blank line, a comment line or a whole command, which may
# span several lines.
set handle [open $::env(SDC_FILE)]
set lines [split [string trimright [read $handle]] \n]
close $handle

set items {}
set command ""
foreach line $lines {
  if {$command eq ""} {
    if {[string trim $line] eq ""} {
      lappend items [list blank ""]
      continue
    }
    if {[string index [string trim $line] 0] eq "#"} {
      lappend items [list comment $line]
      continue
    }
  }
  append command $line \n
  if {[info complete $command]} {
    lappend items [list command [string trimright $command]]
    set command ""
  }
}
if {$command ne ""} {
  fail "$::env(SDC_FILE) ends inside a command"
}

# Names that the source sets to the words of a budget reference
set references {}
foreach item $items {
  lassign $item kind text
  if {$kind eq "command" && [regexp {^set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]$} $text -> name clock]} {
    dict set references $name $clock
  }
}
if {[dict size $references] == 0} {
  fail "$::env(SDC_FILE) takes no budget reference from the clock tree"
}

# REWRITE
# The helper's source line and its calls go, with the comments right above
# them. The tree's condition goes too, since the block is routed. Budget
# words are filled in once the reference registers are known.
proc rewrite {items references resolved} {
  set out {}
  set pending {}
  set noted 0
  foreach item $items {
    lassign $item kind text
    switch $kind {
      blank {
        lappend out {*}$pending ""
        set pending {}
      }
      comment {
        lappend pending $text
      }
      command {
        if {[regexp {^source\s} $text]} {
          set pending {}
        } elseif {[regexp {^set\s+(\w+)\s+\[at_mean_arrival\s} $text -> name]} {
          set pending {}
          if {!$noted} {
            if {$resolved eq ""} {
              return [list $out 1]
            }
            lappend out {*}[reference_comments $resolved]
            set noted 1
          }
        } elseif {[regexp {^if\s+\{[^\n]*clock_tree_built[^\n]*\{\n(.*)\n\}$} $text -> body]} {
          set pending {}
          lappend out "# The block is routed, so its clocks are propagated."
          foreach line [split $body \n] {
            lappend out [string trim $line]
          }
        } else {
          dict for {name clock} $references {
            if {$resolved ne ""} {
              set words [dict get $resolved $clock words]
              set text [string map [list "\{*\}\$$name" $words] $text]
            }
          }
          lappend out {*}$pending $text
          set pending {}
        }
      }
    }
  }
  lappend out {*}$pending
  return [list $out 0]
}

proc reference_comments {resolved} {
  set corners [string toupper $::corners]
  set listed "[join [lrange $corners 0 end-1] {, }] and [lindex $corners end]"
  set out [list "# PORT BUDGET REFERENCE" \
    "# Budgets count from the mean clock arrival at the registers. The flow takes," \
    "# at each corner, the register clock pin whose arrival lies nearest that mean." \
    "# Here one pin serves every corner: the early and late arrivals at each pin" \
    "# below, and their spread, stay within the given offset of those at the flow's" \
    "# pin at $listed (ps)."]
  dict for {clock entry} $resolved {
    set means [lmap corner $::corners {format "%s %.2f" [string toupper $corner] [dict get $entry means $corner]}]
    lappend out "#   $clock: [dict get $entry pin]"
    lappend out [format "#     mean arrival %s, off by at most %.2f" [join $means {, }] [dict get $entry offset]]
  }
  return $out
}

# Brackets in the flat instance names are escaped, so that no reader takes
# them for a bus index.
proc pin_words {clock pin} {
  set escaped [string map {[ \\[ ] \\]} $pin]
  return "-clock $clock -reference_pin \[get_pins {$escaped}\]"
}

# MEASURE
# The commands ahead of the first reference are read as they will stand in
# the hand-off file. Then the early and late rising-edge arrivals at every
# register clock pin are taken at each corner.
lassign [rewrite $items $references ""] head stopped
if {!$stopped} {
  fail "no budget reference found while rewriting $::env(SDC_FILE)"
}
set head_file $target.head
set handle [open $head_file w]
puts $handle [join $head \n]
close $handle
read_sdc $head_file
file delete $head_file

proc rising_arrivals {clock} {
  set found {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    foreach corner $::corners {
      with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
      set pattern "\\([string map {. \\.} $clock] \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)"
      if {![regexp $pattern $text -> early late]} {
        fail "no rising $clock arrival at $name at corner $corner"
      }
      dict set found $name $corner [list $early $late]
    }
  }
  if {[dict size $found] == 0} {
    fail "$clock reaches no register"
  }
  return $found
}

proc is_macro_pin {name} {
  set inst [[block] findInst [get_full_name [get_cells -of_objects [get_pins $name]]]]
  return [expr {$inst ne "NULL" && [[$inst getMaster] isBlock]}]
}

# At each corner the flow's constraints take the register clock pin whose
# arrival, midway between early and late, lies nearest the mean of all of
# them. The flow's timer does not mark the register-file macros as macros,
# so their clock pins count in that mean.
proc flow_reference {arrivals corner} {
  set sum 0.0
  dict for {name times} $arrivals {
    set sum [expr {$sum + [tcl::mathop::+ {*}[dict get $times $corner]] / 2.0}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set best ""
  foreach name [lsort [dict keys $arrivals]] {
    set gap [expr {abs([tcl::mathop::+ {*}[dict get $arrivals $name $corner]] / 2.0 - $mean)}]
    if {$best eq "" || $gap < $nearest} {
      set best $name
      set nearest $gap
    }
  }
  return [list $best $mean]
}

# One pin serves every corner here, so the hand-off takes the register whose
# early and late arrivals, and the spread between them, lie nearest those of
# the flow's pin at each corner. With no common path credit on a reference
# pin, an input launches on its late arrival, an output is captured on its
# early one, and a path from input to output sees the spread.
set resolved {}
foreach clock [lsort -unique [dict values $references]] {
  set arrivals [rising_arrivals $clock]
  set flow_pins {}
  set means {}
  foreach corner $corners {
    lassign [flow_reference $arrivals $corner] flow_pin mean
    dict set flow_pins $corner $flow_pin
    dict set means $corner $mean
  }
  set ranked {}
  foreach name [lsort [dict keys $arrivals]] {
    if {[is_macro_pin $name]} {
      continue
    }
    set offset 0.0
    foreach corner $corners {
      lassign [dict get $arrivals $name $corner] early late
      lassign [dict get $arrivals [dict get $flow_pins $corner] $corner] flow_early flow_late
      set early_gap [expr {$early - $flow_early}]
      set late_gap [expr {$late - $flow_late}]
      set offset [expr {max($offset, abs($early_gap), abs($late_gap), abs($late_gap - $early_gap))}]
    }
    lappend ranked [list $name $offset]
  }
  lassign [lindex [lsort -real -index 1 $ranked] 0] pin offset
  dict set resolved $clock [dict create pin $pin offset $offset means $means words [pin_words $clock $pin]]
  puts [format "handoff_sdc: %s %s reference %s, %d register clock pins, off the flow's pins by at most %.3f ps" \
    $mode $clock $pin [dict size $arrivals] $offset]
  foreach corner $corners {
    puts [format "handoff_sdc: %s %s at %s mean arrival %.3f ps, flow's pin %s" \
      $mode $clock $corner [dict get $means $corner] [dict get $flow_pins $corner]]
  }
}

# WRITE
lassign [rewrite $items $references $resolved] body stopped
set text [join $body \n]
foreach word {at_mean_arrival mean_clock_arrival clock_tree_built ::env /opt/signoff} {
  if {[string first $word $text] >= 0} {
    fail "the hand-off constraints still hold $word"
  }
}
if {[regexp {(^|\n)\s*source\s} $text]} {
  fail "the hand-off constraints still source a file"
}
set handle [open $target.part w]
puts $handle "# Written by flow/handoff_sdc.tcl from [file tail $::env(SDC_FILE)] and the final layout."
puts $handle $text
close $handle
file rename -force $target.part $target
puts "handoff_sdc: wrote $target"
