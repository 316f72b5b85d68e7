source $::env(FLOW_DIR)/load.tcl
set reports $::env(ECO_REPORTS)
read_db $::env(IN_ODB)

# FILL OUT
# The fill goes back in the last stage, around the new cells.
remove_fillers

# REPAIRS
# Swaps keep the footprint and every pin. A delay cell goes in front of a hold endpoint, and the net
# that loses the endpoint is routed again.
set block [ord::get_db_block]
set repaired_nets {}
if {[info exists ::env(FIXES)]} {
  set hold_cells {}
  foreach cell_delay $::env(HOLD_BUFFERS) { lappend hold_cells [split $cell_delay :] }
  set handle [open $::env(FIXES)]
  set number 0
  foreach line [split [read $handle] "\n"] {
    if {$line eq ""} continue
    set fields [split $line " "]
    switch [lindex $fields 0] {
      swap {
        replace_cell [get_cells [lindex $fields 1]] [lindex $fields 2]
      }
      delay {
        set pin [get_pins [lindex $fields 1]]
        set needed [expr {$::env(ECO_HOLD_MARGIN_PS) - [lindex $fields 2]}]
        set cell [lindex $hold_cells end 0]
        foreach pair $hold_cells {
          if {[lindex $pair 1] >= $needed} { set cell [lindex $pair 0]; break }
        }
        lappend repaired_nets [get_full_name [get_nets -of_objects $pin]]
        set location [[$block findITerm [get_full_name $pin]] getAvgXY]
        insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$number -net_name eco_hold_net_$number \
          -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]]
        incr number
      }
      default { error "place: unparsed line in $::env(FIXES): $line" }
    }
  }
  close $handle
}

# NEW CELLS
# Only the ECO's cells are legalised. Every start cell is locked for the step and keeps its status.
set kept {}
set new_cells {}
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_CELLS) [$inst getName]]} {
    if {[$inst getPlacementStatus] ne "PLACED"} { $inst setPlacementStatus PLACED }
    lappend new_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend kept $inst
  }
}
detailed_placement
foreach inst $kept { $inst setPlacementStatus PLACED }
global_connect
check_placement -verbose

# TOUCHED NETS
# Nets that gained or lost a pin lose their wires, and the route stage takes them up again.
set touched [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
set handle [open $::env(TOUCHED_NETS)]
foreach name [split [string trim [read $handle]] "\n"] {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "place: no net $name" }
  dict set touched $name $net
}
close $handle
foreach name $repaired_nets { dict set touched $name [$block findNet $name] }
dict for {name net} $touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "place: [llength $new_cells] new cells placed, [dict size $touched] nets to route again"
write_db $::env(OUT_ODB)
