# Probe P02: register clock arrivals of the built tree by nearest clock gate, before balancing.
# Run as the lines of flow/cts.tcl up to and including the slew buffers (the line that prints
# "buffers for ... register clock pins over"), followed by this script, in openroad with the flow's
# environment (make's exported settings) on a checkout's 5_place.odb. It prints the latest registers
# with their clock paths, the 99.8th percentile that the balance takes as its target, and each clock
# gate's register count, latest register and clock input arrival at SS.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc clock_input_of {inst} {
  foreach name {CLK A} { set it [$inst findITerm $name]; if {$it ne "NULL"} { return $it } }
  return "NULL"
}
proc trace {iterm} {
  set path {}
  while 1 {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    if {[llength [$net getBTerms]]} { lappend path [list port port 0 0]; break }
    set drv ""
    foreach it [$net getITerms] { if {[$it isOutputSignal]} { set drv $it } }
    if {$drv eq ""} break
    set inst [$drv getInst]
    set in [clock_input_of $inst]
    if {$in eq "NULL"} break
    set arr [get_property [get_pins [$inst getName]/[[$in getMTerm] getName]] arrival_max_rise]
    lappend path [list [$inst getName] [[$inst getMaster] getName] $arr [llength [$net getITerms]]]
    set iterm $in
  }
  return $path
}
set rows {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set a [get_property $pin arrival_max_rise]
  if {$a ne "" && $a ne "INF" && $a ne "-INF"} { lappend rows [list $a [get_full_name $pin]] }
}
set rows [lsort -real -index 0 -decreasing $rows]
set n [llength $rows]
set k [expr {$n - int(floor($n * (1.0 - 0.002)))}]
puts [format "probe: %d sinks, latest %.1f, target (index %d from the top) %.1f, median %.1f" $n [lindex $rows 0 0] $k [lindex $rows $k 0] [lindex $rows [expr {$n/2}] 0]]
set gate_stats [dict create]
set depth_hist [dict create]
set i 0
foreach row $rows {
  lassign $row a name
  set path [trace [sta::sta_to_db_pin [get_pins $name]]]
  set gate "none"; set gate_in 0.0
  foreach step $path { if {[string match ICG* [lindex $step 1]]} { set gate [lindex $step 0]; set gate_in [lindex $step 2]; break } }
  set bufs 0; foreach step $path { if {[string match BUF* [lindex $step 1]]} { incr bufs } }
  dict incr depth_hist $bufs
  if {![dict exists $gate_stats $gate]} { dict set gate_stats $gate [list 0 $a $gate_in $bufs] }
  lassign [dict get $gate_stats $gate] c mx gi b
  dict set gate_stats $gate [list [expr {$c+1}] $mx $gi $b]
  if {$i < 60} {
    set text {}
    foreach step $path { lassign $step inst master arr fo; lappend text [format "%s(%s,%.1f,fo%d)" $inst [string map {_ASAP7_75t_L "" _ASAP7_75t_SL ""} $master] $arr $fo] }
    puts [format "probe: sink %d %.1f %s <- %s" $i $a $name [join $text " <- "]]
  }
  incr i
}
puts "probe: buffers on path histogram [lsort -integer -stride 2 $depth_hist]"
set g {}
dict for {gate v} $gate_stats { lappend g [concat [list $gate] $v] }
set g [lsort -real -index 2 -decreasing $g]
puts "probe: gates by latest sink (gate count latest gate_input_arrival buffers_on_latest_path)"
foreach e [lrange $g 0 40] { lassign $e gate c mx gi b; puts [format "probe: gate %s %d %.1f %.1f %d" $gate $c $mx $gi $b] }
set gi_list {}
foreach e $g { lappend gi_list [lindex $e 3] }
set gi_list [lsort -real $gi_list]
puts [format "probe: %d gates, gate input arrival %.1f to %.1f" [llength $g] [lindex $gi_list 0] [lindex $gi_list end]]
