source $::env(FLOW_DIR)/load.tcl
set reports $::env(ECO_REPORTS)
set round $::env(ROUND)
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# ROUTE
# Every net that kept its wires is special here, so the routers take up only the nets without wires
# and treat the others as fixed shapes.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set report $reports/$::env(STAGE)_drc_$round.rpt
file delete $report
global_route
detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
set violating {}
if {[file exists $report]} {
  set handle [open $report]
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] { lappend violating $name }
  }
  close $handle
}
set violating [lsort -unique $violating]

# RELEASED NETS
# A violation that the router cannot clear against a held net's fixed shapes releases that net. It
# loses its wire and is routed in the next round with the others, which start again from nothing.
set released {}
foreach name $violating {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] { odb::dbSWire_destroy $special }
  $net clearSpecial
  lappend released $name
}
if {![llength $violating]} {
  puts "route: clean after round $round"
} elseif {![llength $released] || $round >= $::env(ROUNDS)} {
  write_db $::env(OUT_ODB).unclean
  error "route: round $round left violations on [join $violating {, }], listed in $report"
} else {
  set handle [open $::env(RELEASED_NETS) a]
  foreach name $released { puts $handle $name }
  close $handle
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  puts "route: round $round released [join $released {, }]"
}
write_db $::env(OUT_ODB)
