source $::env(FLOW_DIR)/stage.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/repair.tcl
open_checkpoint 5_pdn
read_constraints

set_routing_layers -signal $::env(SIGNAL_LAYERS)
set padded [[odb::dbStringProperty_find [block] padded_masters] getValue]
set_placement_padding -masters $padded -left $::env(PAD_SITES) -right $::env(PAD_SITES)

# PLACEMENT DENSITY
# The target is the padded cell area over the free row area, plus a margin.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(SITE)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_area 0.0
foreach row [[block] getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
set padded_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} continue
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set cell_area [expr {$cell_area + $width * $height}]
  if {[$master getName] in $padded} {
    set width [expr {$width + 2 * $::env(PAD_SITES) * $site_width}]
  }
  set padded_area [expr {$padded_area + $width * $height}]
}
set density [expr {$padded_area / $row_area + $::env(PLACE_DENSITY_MARGIN)}]
puts [format "place: cells %.1f um2, padded %.1f um2, rows %.1f um2, density %.3f" \
  $cell_area $padded_area $row_area $density]

# GLOBAL PLACEMENT
global_placement -timing_driven -density $density

# SPARE CELLS
# Inserted ahead of the chains, which then take the spare flops, and fixed at
# once, so that nothing that follows moves them.
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS) ne ""} {
  source $::env(FLOW_DIR)/spares.tcl
  insert_spares $::env(REPORTS_DIR)/spares.txt
  spare_distance $::env(REPORTS_DIR)/spares.txt
}

# SCAN CHAINS
# Stitched by location after global placement, so that chains follow the
# placement; the placer then sees the new nets in its incremental pass.
stitch_scan_chains $::env(SCAN_CHAINS) $::env(REPORTS_DIR)/scan_chains.txt

# PORT BUFFERS
# Every port that switches gets a buffer of its own between the pin and the
# logic. The scan enable is under case analysis here and keeps the tree that
# repair_design builds for it below.
buffer_ports -inputs -outputs
global_placement -timing_driven -density $density -incremental

# SCAN ENABLE TREE
# Functional mode holds the enable by case analysis, which would leave its
# net unrepaired. The case is lifted here and a fanout limit on the port has
# repair_design build a buffer tree for it.
unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
set_max_fanout $::env(SCAN_ENABLE_FANOUT) [get_ports $::env(SCAN_ENABLE_PORT)]

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup
mend_port_buffers
detailed_placement
check_placement -verbose

set enable_net [[[block] findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
puts "place: $::env(SCAN_ENABLE_PORT) drives [llength [$enable_net getITerms]] pins after repair"
report_design_area
save_checkpoint 6_place
