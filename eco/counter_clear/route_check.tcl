source $::env(FLOW_DIR)/load.tcl
read_db $::env(IN_ODB)
set block [ord::get_db_block]

# ROUTED NETS
# The router treats a held net's shapes as fixed, and on X22 it left a corner spacing between a new
# wire and a held net's via that only the full layout showed. The router's own DRC engine therefore
# checks the area of the new wires once every net has its wire back.
set routed [dict create]
foreach file [list $::env(OPEN_NETS) $::env(RELEASED_NETS)] {
  set handle [open $file]
  foreach name [split [read $handle] "\n"] {
    if {$name ne ""} { dict set routed $name 1 }
  }
  close $handle
}
set left 1e12; set bottom 1e12; set right -1e12; set top -1e12
dict for {name -} $routed {
  set box [[$block findNet $name] getTermBBox]
  set left [expr {min($left, [$box xMin])}]
  set bottom [expr {min($bottom, [$box yMin])}]
  set right [expr {max($right, [$box xMax])}]
  set top [expr {max($top, [$box yMax])}]
}
# Pins bound the new wires but for detours, which the margin takes in
set margin [expr {5 * [$block getDbUnitsPerMicron]}]
set report $::env(ECO_REPORTS)/$::env(STAGE)_route_check.rpt
drt::check_drc -box [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
  -output_file $report -marker_name eco

# NEIGHBOURS TO RELEASE
set violations 0
set neighbours {}
set handle [open $report]
foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [read $handle]] {
  set names [lmap {- name} [regexp -all -inline {net:(\S+)} $sources] { set name }]
  if {![llength [lmap name $names { if {[dict exists $routed $name]} { set name } else continue }]]} continue
  incr violations
  foreach name $names {
    set net [$block findNet $name]
    if {![dict exists $routed $name] && $net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend neighbours $name }
  }
}
close $handle
set neighbours [lsort -unique $neighbours]
set handle [open $::env(RELEASED_NETS) a]
foreach name $neighbours { puts $handle $name }
close $handle
puts "route_check: $violations violations on routed nets, [llength $neighbours] neighbours released: [join $neighbours {, }]"
if {$violations && ![llength $neighbours]} { error "route_check: violations on routed nets with no neighbour to release, listed in $report" }
