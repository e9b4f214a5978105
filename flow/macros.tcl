source $::env(FLOW_DIR)/stage.tcl
open_checkpoint 3_pins

set core [[block] getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set channel $::env(MACRO_CHANNEL)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

proc site_multiple {length} {
  global site_width
  return [microns [expr {int(ceil([dbu $length] / double($site_width))) * $site_width}]]
}
set gap $::env(MACRO_MIN_GAP)

# PAIRS ABOVE THEIR INTERFACES
# Each pair of banks is centred over the mean position of the south pins that
# feed it, then pushed east just enough to clear its western neighbour.
set pairs {}
foreach entry $::env(MACRO_PAIRS) {
  lassign [split $entry :] bank interface
  set macros {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [string match "*u_${bank}*" [$inst getName]]} {
      lappend macros $inst
    }
  }
  set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
  if {[llength $macros] != 2} {
    fail "expected two $bank macros, found [llength $macros]"
  }

  set sum 0.0
  set count 0
  foreach bterm [[block] getBTerms] {
    if {[string match "${interface}*" [$bterm getName]]} {
      set box [$bterm getBBox]
      set sum [expr {$sum + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      incr count
    }
  }
  if {$count == 0} {
    fail "no $interface pins under the $bank pair"
  }
  set width [site_multiple [microns [[[lindex $macros 0] getMaster] getWidth]]]
  set span [expr {2 * $width + [site_multiple $channel]}]
  set left [expr {$sum / $count - $span / 2}]
  lappend pairs [list $bank $macros $left $span]
}

# A gap narrower than the minimum would hold only slivers of rows and a
# strap out of step with the reserved tracks, so such neighbours abut.
set placed {}
set edge $core_left
foreach pair $pairs {
  lassign $pair bank macros left span
  set left [expr {max($left, $edge)}]
  if {$left - $edge < $gap} {
    set left $edge
  }
  lappend placed [list $bank $macros $left $span]
  set edge [expr {$left + $span}]
}

# The last pair must end inside the core; any excess pushes the row back west.
if {$edge > $core_right || $core_right - $edge < $gap} {
  set shifted {}
  set limit $core_right
  foreach pair [lreverse $placed] {
    lassign $pair bank macros left span
    if {$left + $span > $limit || $limit - $left - $span < $gap} {
      set left [expr {$limit - $span}]
    }
    set shifted [linsert $shifted 0 [list $bank $macros $left $span]]
    set limit $left
  }
  set placed $shifted
  if {$limit < $core_left} {
    fail "the macro row does not fit in the core"
  }
}

# PLACEMENT GRID
# Macro origins sit on the site grid in x. In y they sit on a row boundary
# where the macro's M4 pins fall on M4 tracks, as high as the core allows.
set m4_grid [[block] findTrackGrid [tech_layer M4]]
set m4_first [lindex [$m4_grid getGridY] 0]
set m4_pitch [expr {[lindex [$m4_grid getGridY] 1] - $m4_first}]

proc pin_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    return [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}

proc on_track_y {master top} {
  global core row_height m4_first m4_pitch
  set offset [pin_offset $master]
  set rows [expr {($top - [$core yMin] - [$master getHeight]) / $row_height}]
  for {set row $rows} {$row >= 0} {incr row -1} {
    set y [expr {[$core yMin] + $row * $row_height}]
    if {($y + $offset - $m4_first) % $m4_pitch == 0} {
      return $y
    }
  }
  fail "no on-track row for [$master getName]"
}

# Site-grid position at or east of x (microns), returned in DBU.
proc on_site_x {x} {
  global core site_width
  set steps [expr {int(ceil(([dbu $x] - [$core xMin]) / double($site_width) - 1e-9))}]
  return [expr {[$core xMin] + $steps * $site_width}]
}

# The west bank of each pair is mirrored so that both pin edges face the channel.
set east_edge [$core xMin]
foreach pair $placed {
  lassign $pair bank macros left span
  lassign $macros west east
  set west_x [on_site_x [expr {max($left, [microns $east_edge])}]]
  set east_x [on_site_x [expr {[microns $west_x] + [microns [[$west getMaster] getWidth]] + $channel}]]
  set east_edge [expr {$east_x + [[$east getMaster] getWidth]}]
  if {$east_edge > [$core xMax]} {
    fail "pair $bank ends beyond the core"
  }
  foreach inst [list $west $east] x [list $west_x $east_x] orient {MY R0} {
    set y [on_track_y [$inst getMaster] [$core yMax]]
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $y]] \
      -orientation $orient
    $inst setPlacementStatus FIRM
    puts "macros: [$inst getName] $orient at [microns $x] [microns $y]"
  }
}

# MACRO CHECKS
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] ||
      [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# HALOS AND CHANNELS
# The halo cuts the rows around every macro. The channel between the pin
# edges of a pair gets a soft blockage, so global placement leaves it to the
# pin wiring while repair buffers may still land there.
set halo $::env(MACRO_HALO)
foreach pair $placed {
  lassign $pair bank macros
  lassign $macros west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set blockage [odb::dbBlockage_create [block] [$west_box xMax] \
    [expr {min([$west_box yMin], [$east_box yMin])}] [$east_box xMin] [$core yMax]]
  $blockage setSoft
}

# TAPS
tapcell -distance $::env(TAP_DISTANCE) -tapcell_master $::env(TAP_MASTER) \
  -endcap_master $::env(TAP_MASTER) -halo_width_x $halo -halo_width_y $halo

save_checkpoint 4_macros
