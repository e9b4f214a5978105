source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/scan.tcl

read_verilog $::env(NETLIST)
link_design $::env(TOP)

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
set margin $::env(CORE_MARGIN)
set core_width [expr {$::env(CORE_SITES) * $site_width}]
set core_height [expr {$::env(CORE_ROWS) * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
if {abs($die_width - 2 * $die_height) > 0.001} {
  fail "outline $die_width x $die_height is not 2:1"
}
initialize_floorplan -site $::env(SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# TRACKS
source $::env(TRACKS_TCL)

# SCAN FLOPS
# Swapped before the grid and placement so that both see the final cell sizes.
swap_scan_flops $::env(SCAN_ENABLE_PORT)

save_checkpoint 1_floorplan
