# The router's set_routing_layers -clock binds only the nets of the tree that
# it built, not those behind the clock gates of the netlist. set_net_routing
# gives every net that reaches no register or macro clock pin the trunk layers.
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK" || [$master isSequential]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend trunk_nets [$net getName]
  }
}
set trunk_layers [[odb::dbStringProperty_find [ord::get_db_block] clock_trunk_layers] getValue]
set_net_routing -layers $trunk_layers [get_nets $trunk_nets]
puts "hook: [llength $trunk_nets] clock trunk nets kept to $trunk_layers"
