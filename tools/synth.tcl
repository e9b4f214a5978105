# ARGUMENTS
lassign $argv top netlist reports stages sdc
set sources [lrange $argv 5 end]

set_thread_count 4

# LIBRARIES
read_liberty $env(SYNTH_LIBS)
read_lef $env(SYNTH_LEFS)

# CELL CHOICE
# Flops come from one threshold alone, SYNTH_FLOP_VT (R, L or SL). DFFHQx4 has no scan twin, so every
# flop maps to the DFFHQN family that the layout swaps for scan flops.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*}
foreach vt {R L SL} {
  if {$vt ne $env(SYNTH_FLOP_VT)} {
    lappend dont_use DFF*_ASAP7_75t_$vt DHL*_ASAP7_75t_$vt DLL*_ASAP7_75t_$vt
  }
}
# Without free adders, sums and compares are built from simple gates, which are faster than FAx1 chains.
if {!$env(SYNTH_FREE_ADDERS)} {
  lappend dont_use FAx1_ASAP7*
}
set_dont_use $dont_use

# REGISTERS
# Registers keep their names and polarity, so that the sign-off netlist check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_n hresetn}

# SOURCES
read_rtl -top $top $sources
link_design

# Every instantiated clock gate stays, also one whose enable is constant.
set clock_gates [get_cells -filter "ref_name =~ ICG*" *]
puts "clock gates kept: [llength $clock_gates]"
set_dont_touch $clock_gates

read_sdc -read_dir /opt/signoff $sdc

# With leakage free, the faster threshold of a cell is taken wherever it gains time.
if {$env(SYNTH_LEAK_PRICE) ne ""} {
  set_layout_estimate -figures [list leak_price $env(SYNTH_LEAK_PRICE)]
}

# Synthesis aims 5% beyond the sign-off derate, to leave room for what placement and repair lose.
set_timing_derate -late -cell_delay 1.10

# SYNTHESIS
synthesize -effort high -stages $stages

# REPORTS
report_results > $reports/results.txt
report_cell_usage > $reports/cells.txt
report_design_area > $reports/area.txt
report_checks -path_count 5000 -format end > $reports/worst_endpoints.txt
report_checks -path_count 20 > $reports/worst_paths.txt
report_estimate -path_count 4 > $reports/estimate.txt

# THRESHOLD MIX
set mix [dict create RVT 0 LVT 0 SLVT 0 other 0]
set area [dict create standard 0.0 other 0.0]
foreach cell [get_cells *] {
  set kind standard
  switch -regexp -- [get_property $cell ref_name] {
    {_ASAP7_75t_R$} { dict incr mix RVT }
    {_ASAP7_75t_L$} { dict incr mix LVT }
    {_ASAP7_75t_SL$} { dict incr mix SLVT }
    default { dict incr mix other; set kind other }
  }
  dict set area $kind [expr {[dict get $area $kind] + [get_property $cell area]}]
}
set standard_cells [expr {[dict get $mix RVT] + [dict get $mix LVT] + [dict get $mix SLVT]}]

set summary [open $reports/summary.txt w]
puts $summary "standard cells   [format %7d $standard_cells]"
puts $summary "other instances  [format %7d [dict get $mix other]]"
puts $summary "standard area    [format %10.1f [dict get $area standard]] um2"
puts $summary "macro area       [format %10.1f [dict get $area other]] um2"
foreach vt {RVT LVT SLVT} {
  set count [dict get $mix $vt]
  puts $summary [format "%-16s %7d %6.2f%%" $vt $count [expr {100.0 * $count / $standard_cells}]]
}
puts $summary [format "worst setup slack %9.1f ps (ideal clocks, unbuffered nets)" [worst_slack -max]]
close $summary

# SLVT LIMIT
set slvt_pct [expr {100.0 * [dict get $mix SLVT] / $standard_cells}]
if {$slvt_pct > $env(SLVT_LIMIT_PCT)} {
  puts [format "SLVT is %.2f%% of the standard cells, above %s%%" $slvt_pct $env(SLVT_LIMIT_PCT)]
  exit 1
}

write_netlist $netlist
