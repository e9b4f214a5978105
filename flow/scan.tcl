proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# Plain flops have D, CLK and one output; scan flops add SE and SI. Both are
# matched by clock edge, threshold voltage and drive from the kit's names.
proc flop_key {master} {
  if {![regexp {^S?DFF?([HL])Q?N?x(\d+)_(.*)$} [$master getName] -> edge drive vt]} {
    return ""
  }
  return [list $edge $vt $drive]
}

proc scan_master_table {} {
  set table {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isSequential]} continue
      if {[signal_pin_names $master] ne {CLK D QN SE SI}} continue
      set key [flop_key $master]
      if {$key ne ""} {
        dict lappend table [lrange $key 0 1] [list [lindex $key 2] $master]
      }
    }
  }
  return $table
}

proc scan_master_for {table master} {
  lassign [flop_key $master] edge vt drive
  if {![dict exists $table [list $edge $vt]]} {
    return NULL
  }
  set best NULL
  foreach candidate [lsort -integer -index 0 [dict get $table [list $edge $vt]]] {
    lassign $candidate scan_drive scan_master
    set best $scan_master
    if {$scan_drive >= $drive} break
  }
  return $best
}

proc keep_out_of_scan {name} {
  foreach pattern $::env(SCAN_KEEP) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc swap_scan_flops {enable_port} {
  set table [scan_master_table]
  set enable [port_net $enable_port]
  set inverter [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
  set swapped 0
  set kept {}
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || ![$master isSequential]} continue
    set pins [signal_pin_names $master]
    if {$pins ni {{CLK D QN} {CLK D Q}}} {
      lappend kept "[$inst getName] ([$master getName])"
      continue
    }

    # Flops that SCAN_KEEP names stay plain flops, out of the chains.
    if {[info exists ::env(SCAN_KEEP)] && [keep_out_of_scan [$inst getName]]} {
      lappend kept "[$inst getName] ([$master getName]), named in SCAN_KEEP"
      continue
    }
    set scan_master [scan_master_for $table $master]
    if {$scan_master eq "NULL"} {
      lappend kept "[$inst getName] ([$master getName])"
      continue
    }
    set name [$inst getName]
    set d [[$inst findITerm D] getNet]
    set clock [[$inst findITerm CLK] getNet]
    set output [lindex $pins 2]
    set out [[$inst findITerm $output] getNet]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create [block] $scan_master $name]
    [$flop findITerm D] connect $d
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $enable

    # A flop with a true output gets an inverter behind QN, since every scan
    # flop of the kit has only QN.
    if {$output eq "Q"} {
      set inverted [odb::dbNet_create [block] ${name}_qn]
      [$flop findITerm QN] connect $inverted
      set buffer [odb::dbInst_create [block] $inverter ${name}_q_inv]
      [$buffer findITerm A] connect $inverted
      [$buffer findITerm Y] connect $out
    } elseif {$out ne "NULL"} {
      [$flop findITerm QN] connect $out
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
  puts "scan: [llength $kept] sequential cells kept out of the chains"
  foreach line $kept {
    puts "scan:   kept $line"
  }
}

# CHAIN STITCHING

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The first stage of a synchronizer is a flop whose D comes straight from a
# register of another clock domain, or straight from a reset port. With
# SCAN_SYNC_DEPTH set, the search also passes up to that many gates ahead of
# D, since a synchronous reset puts an AND gate in front of a first stage.
proc first_stage {inst domains} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set depth 0
  if {[info exists ::env(SCAN_SYNC_DEPTH)] && $::env(SCAN_SYNC_DEPTH) ne ""} {
    set depth $::env(SCAN_SYNC_DEPTH)
  }
  set domain [dict get $domains [$inst getName]]
  set nets [list $net]
  for {set level 0} {$level <= $depth && [llength $nets] > 0} {incr level} {
    set ahead {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::env(RESET_PORTS)} {
          return 1
        }
      }
      set driver [driver_iterm $net]
      if {$driver eq "NULL"} continue
      set gate [$driver getInst]
      set source [$gate getName]
      if {[dict exists $domains $source]} {
        if {[dict get $domains $source] ne $domain} {
          return 1
        }
        continue
      }
      if {[[$gate getMaster] isSequential]} continue
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend ahead [$iterm getNet]
        }
      }
    }
    set nets $ahead
  }
  return 0
}

# Flops of one domain are cut into vertical strips of equal count, and each
# strip is walked as a snake through bands of rows (lsort is stable).
proc order_by_location {flops count} {
  set located {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend located [list $x $y $inst]
  }
  set located [lsort -integer -index 0 $located]
  set total [llength $located]
  set band [dbu 5.4]
  set chains {}
  for {set k 0} {$k < $count} {incr k} {
    set first [expr {$k * $total / $count}]
    set last [expr {($k + 1) * $total / $count - 1}]
    set strip {}
    foreach item [lrange $located $first $last] {
      lassign $item x y inst
      set row [expr {$y / $band}]
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend strip [list $row $key $inst]
    }
    set strip [lsort -integer -index 1 $strip]
    set strip [lsort -integer -index 0 $strip]
    set chain {}
    foreach item $strip {
      lappend chain [lindex $item 2]
    }
    lappend chains $chain
  }
  return $chains
}

proc stitch_scan_chains {chain_count report} {
  set domains {}
  set members {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach cell [all_registers -clock $clock_name -cells] {
      set inst [[block] findInst [get_full_name $cell]]
      dict set domains [$inst getName] $clock_name
      if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
        dict lappend members $clock_name $inst
      }
    }
  }

  # Chains are shared out by flop count, at least one for each clock, and
  # numbered in the order of the clocks.
  set total 0
  dict for {clock_name flops} $members {
    incr total [llength $flops]
  }
  set shares {}
  set given 0
  dict for {clock_name flops} $members {
    set share [expr {max(1, round(double($chain_count) * [llength $flops] / $total))}]
    dict set shares $clock_name $share
    incr given $share
  }
  set largest [lindex [lsort -integer -decreasing -stride 2 -index 1 $shares] 0]
  dict incr shares $largest [expr {$chain_count - $given}]

  set out [open $report w]
  set index 0
  dict for {clock_name flops} $members {
    foreach chain [order_by_location $flops [dict get $shares $clock_name]] {
      # No chain may end on the first stage of a synchronizer.
      set tail [expr {[llength $chain] - 1}]
      for {set k $tail} {$k > 0 && [first_stage [lindex $chain $k] $domains]} {incr k -1} {}
      if {$k != $tail} {
        set moved [lindex $chain $k]
        set chain [linsert [lreplace $chain $k $k] end $moved]
      }
      if {[first_stage [lindex $chain end] $domains]} {
        fail "chain $index ends on a synchronizer"
      }

      set previous [port_net "scan_in\[$index\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
      }

      # The port keeps its driver: the buffer that held it low now takes the
      # last flop of the chain.
      set port [port_net "scan_out\[$index\]"]
      set driver [driver_iterm $port]
      if {$driver ne "NULL" && [[$driver getInst] findITerm A] ne "NULL"} {
        set input [[$driver getInst] findITerm A]
        set tie_net [$input getNet]
        $input disconnect
        $input connect $previous
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          set tie [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $tie_net
        }
      } else {
        [[block] findBTerm "scan_out\[$index\]"] disconnect
        [[block] findBTerm "scan_out\[$index\]"] connect $previous
      }

      puts $out "chain $index clock $clock_name length [llength $chain] first [[lindex $chain 0] getName] last [[lindex $chain end] getName]"
      puts "scan: chain $index on $clock_name, [llength $chain] flops"
      incr index
    }
  }
  close $out
}
