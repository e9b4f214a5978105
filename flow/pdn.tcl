source $::env(FLOW_DIR)/stage.tcl
open_checkpoint 4_macros

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STRAP OFFSETS
# A VDD strap on M5 (M8) is centred in the gap between two reserved M7 (M6)
# tracks, and its VSS partner one gap further, so that the M6 and M7 pads of
# every M5 to M8 via stack stay clear of the reserved tracks.
proc reserved_gap_centre {layer_name} {
  set blocked [blocked_tracks $layer_name]
  return [expr {([lindex $blocked 0] + [lindex $blocked 1]) / 2}]
}

proc reserved_period {layer_name} {
  set blocked [blocked_tracks $layer_name]
  return [expr {[lindex $blocked 1] - [lindex $blocked 0]}]
}

# The stripe offset places the first VDD strap's centre.
proc strap_offset {layer_name origin pitch} {
  set centre [reserved_gap_centre $layer_name]
  return [microns [expr {($centre - $origin) % $pitch}]]
}

set core [[block] getCoreArea]
set m5_width [dbu $::env(M5_STRAP_WIDTH)]
set m5_pitch [dbu $::env(M5_STRAP_PITCH)]
set m8_width [dbu $::env(M8_STRAP_WIDTH)]
set m8_pitch [dbu $::env(M8_STRAP_PITCH)]
foreach {layer pitch} [list M7 $m5_pitch M6 $m8_pitch] {
  if {$pitch % [reserved_period $layer] != 0} {
    fail "strap pitch [microns $pitch] is no multiple of the reserved $layer period"
  }
}
set m5_spacing [microns [expr {[reserved_period M7] - $m5_width}]]
set m8_spacing [microns [expr {[reserved_period M6] - $m8_width}]]
set m5_offset [strap_offset M7 [$core xMin] $m5_pitch]
set m8_offset [strap_offset M6 [$core yMin] $m8_pitch]

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $m5_spacing \
  -pitch $::env(M5_STRAP_PITCH) -offset $m5_offset -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width $::env(M8_STRAP_WIDTH) -spacing $m8_spacing \
  -pitch $::env(M8_STRAP_PITCH) -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $::env(M9_STRAP_WIDTH) -spacing $::env(M9_STRAP_WIDTH) \
  -pitch $::env(M9_STRAP_PITCH) -offset [expr {$::env(M9_STRAP_PITCH) / 4}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $::env(CUT_PITCH_M5_M8) $::env(CUT_PITCH_M5_M8)]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $::env(CUT_PITCH_M8_M9) $::env(CUT_PITCH_M8_M9)]

# MACRO GRIDS
# Each bank gets M5 straps at a quarter of the core pitch over its M4 supply
# pins, aligned to the reserved tracks like the core straps. The grid halo is
# half the row halo, so that the core straps still reach the rails of the
# rows next to the macro.
set macro_pitch [expr {$m5_pitch / 4}]
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set box [$inst getBBox]
  define_pdn_grid -name macro_$name -macro -instances [list $name] -voltage_domains CORE \
    -grid_over_boundary -halo [expr {$::env(MACRO_HALO) / 2}] -starts_with POWER
  add_pdn_stripe -grid macro_$name -layer M5 -width $::env(M5_STRAP_WIDTH) -spacing $m5_spacing \
    -pitch [microns $macro_pitch] -offset [strap_offset M7 [$box xMin] $macro_pitch] \
    -starts_with POWER
  add_pdn_connect -grid macro_$name -layers {M4 M5}
  add_pdn_connect -grid macro_$name -layers {M5 M8} -cut_pitch [list $::env(CUT_PITCH_M5_M8) $::env(CUT_PITCH_M5_M8)]
}

pdngen

# GRID CHECKS
# No supply shape on M6 or M7 may touch a reserved track.
foreach net_name {VDD VSS} {
  set net [[block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set shapes [$box getViaBoxes]
      } else {
        set shapes [list $box]
      }
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $::env(BLOCKED_TRACK_LAYERS)} continue
        set spacing [$layer getSpacing]
        foreach coordinate [blocked_tracks [$layer getName]] {
          set half [expr {[$layer getWidth] / 2 + $spacing}]
          if {[$layer getDirection] eq "HORIZONTAL"} {
            set low [$shape yMin]
            set high [$shape yMax]
          } else {
            set low [$shape xMin]
            set high [$shape xMax]
          }
          if {$low < $coordinate + $half && $high > $coordinate - $half} {
            fail "$net_name shape on [$layer getName] at [microns [$shape xMin]] [microns [$shape yMin]] to [microns [$shape xMax]] [microns [$shape yMax]] touches a reserved track at [microns $coordinate]"
          }
        }
      }
    }
  }
}

foreach net_name {VDD VSS} {
  check_power_grid -net $net_name
}

# Every supply pin of every instance must sit on its net.
set open 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr open
    }
  }
}
if {$open > 0} {
  fail "$open supply pins unconnected"
}

save_checkpoint 5_pdn
