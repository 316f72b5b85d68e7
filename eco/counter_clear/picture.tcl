read_db $::env(IN_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]
save_image -area [list $left $bottom $right $top] -width 1600 $::env(PICTURE)

# OVERLAY
# The GUI's selection is not available in batch mode, so the ECO's cells and the nets that they drive
# are listed in microns and drawn over the picture afterwards: a ring at each cell, and a line from
# each driver to each of its loads.
set handle [open $::env(OVERLAY) w]
puts $handle "area $left $bottom $right $top"
foreach inst [$block getInsts] {
  if {![string match eco_* [$inst getName]]} continue
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts $handle "cell $x $y [$inst getName]"
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set point [$load getAvgXY]
      puts $handle "net $x $y [ord::dbu_to_microns [lindex $point 1]] [ord::dbu_to_microns [lindex $point 2]]"
    }
  }
}
close $handle
