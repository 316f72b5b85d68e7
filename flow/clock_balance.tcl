# Sourced by cts.tcl once the tree is built, with aclk deleted, so that every sink is timed on clk.

proc clock_cell_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

# A clock cell is a buffer, an inverter or a clock gate met on its clock input
proc clock_tree_walk {net parent} {
  global clock_children clock_sinks clock_parent clock_input
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^(BUF|INV)} $master] || ([string match ICG* $master] && $pin eq "CLK")} {
      set output [clock_cell_output $inst]
      if {$output eq "NULL"} continue
      set name [$inst getName]
      lappend clock_children($parent) $name
      set clock_parent($name) $parent
      set clock_input($name) "$name/$pin"
      set clock_children($name) {}
      set clock_sinks($name) {}
      clock_tree_walk $output $name
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      lappend clock_sinks($parent) "[$inst getName]/$pin"
    }
  }
}

proc clock_tree_build {} {
  global clock_children clock_sinks clock_parent clock_input
  array unset clock_children
  array unset clock_sinks
  array unset clock_parent
  array unset clock_input
  set clock_children(root) {}
  set clock_sinks(root) {}
  clock_tree_walk [[[ord::get_db_block] findBTerm clk] getNet] root
}

# Latest and earliest sink arrival at the slow corner below each node
proc clock_tree_span {node} {
  global clock_children clock_sinks clock_span
  set latest -1e9
  set earliest 1e9
  foreach pin $clock_sinks($node) {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  foreach child $clock_children($node) {
    lassign [clock_tree_span $child] child_earliest child_latest
    set latest [expr {max($latest, $child_latest)}]
    set earliest [expr {min($earliest, $child_earliest)}]
  }
  set clock_span($node) [list $earliest $latest]
  return $clock_span($node)
}

# Drop a buffer whose whole subtree is late, from the top down, one per path and round
proc clock_tree_trim {node target step} {
  global clock_children clock_span clock_trimmed
  foreach child $clock_children($node) {
    lassign $clock_span($child) earliest latest
    set inst [[ord::get_db_block] findInst $child]
    set master [[$inst getMaster] getName]
    if {$latest > 0 && $earliest > $target + $step / 2.0 && [regexp {^(delaybuf_|clock_balance_)} $child]} {
      set input [$inst findITerm A]
      set input_net [$input getNet]
      set output_net [clock_cell_output $inst]
      if {[llength [$output_net getBTerms]] == 0} {
        foreach iterm [$output_net getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        incr clock_trimmed
        continue
      }
    }
    clock_tree_trim $child $target $step
  }
}

# A location in microns inside the core. The tree builder can leave a buffer just outside it before
# legalisation, and insert_buffer stops on a negative coordinate.
proc core_point {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set inside_x [expr {min(max($x, [$core xMin]), [$core xMax])}]
  set inside_y [expr {min(max($y, [$core yMin]), [$core yMax])}]
  if {$inside_x != $x || $inside_y != $y} {
    puts [format "clock_balance: pad location %.3f %.3f moved into the core" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set x $inside_x
  set y $inside_y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Pad each early subtree at its input, from the top down, counting what is added above it. Registers
# that share a net with a later subtree get a buffer of their own.
proc clock_tree_pad {node target step offset cell} {
  global clock_children clock_sinks clock_span clock_input clock_padded
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $clock_sinks($node)] && [llength $clock_children($node)]} {
    set latest -1e9
    set sum_x 0
    set sum_y 0
    foreach pin $clock_sinks($node) {
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
      set box [[$block findInst [file dirname $pin]] getBBox]
      incr sum_x [$box xMin]
      incr sum_y [$box yMin]
    }
    set count [expr {int(floor(($target - $latest - $offset) / $step + 0.5))}]
    set location [core_point [expr {$sum_x / [llength $clock_sinks($node)]}] [expr {$sum_y / [llength $clock_sinks($node)]}]]
    set loads {}
    foreach pin $clock_sinks($node) { lappend loads [get_pins $pin] }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
        -buffer_name clock_balance_$clock_padded -net_name clock_balance_net_$clock_padded
      incr clock_padded
    }
  }
  foreach child $clock_children($node) {
    lassign $clock_span($child) earliest latest
    set added 0
    if {$latest > 0} {
      set count [expr {int(floor(($target - $latest - $offset) / $step + 0.5))}]
      if {$count > 0} {
        lassign [[$block findInst $child] getLocation] x y
        for {set i 0} {$i < $count} {incr i} {
          insert_buffer -load_pins [get_pins $clock_input($child)] -buffer_cell $cell \
            -location [core_point $x $y] \
            -buffer_name clock_balance_$clock_padded -net_name clock_balance_net_$clock_padded
          incr clock_padded
        }
        set added [expr {$count * $step}]
      }
    }
    clock_tree_pad $child $target $step [expr {$offset + $added}] $cell
  }
}

proc clock_sink_arrivals {} {
  global clock_sinks
  set arrivals {}
  foreach node [array names clock_sinks] {
    foreach pin $clock_sinks($node) {
      set arrival [get_property [get_pins $pin] arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
      lappend arrivals $arrival
    }
  }
  return [lsort -real $arrivals]
}

# BALANCE
# The latest sinks, but for a few outliers, set the target. Each round first drops buffers that only
# make whole subtrees late, then pads early subtrees at their inputs.
set_propagated_clock [all_clocks]
set clock_trimmed 0
set clock_padded 0
set step $::env(CLOCK_BALANCE_STEP_PS)
estimate_parasitics -placement
clock_tree_build
set arrivals [clock_sink_arrivals]
set target [lindex $arrivals [expr {int(floor([llength $arrivals] * (1.0 - $::env(CLOCK_BALANCE_OUTLIER_SHARE))))}]]

# LATE BRANCHES
# The buffers that the tree stage adds for the SRAMs and for far registers hang below a leaf, so their
# sinks come late. Each moves up the tree while its sinks are later than the target.
set block [ord::get_db_block]
foreach buffer [get_cells {sram_clock_buffer_* clock_slew_buffer_*}] {
  set input [[$block findInst [get_full_name $buffer]] findITerm A]
  foreach level {1 2 3} {
    estimate_parasitics -placement
    set latest 0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [get_full_name $buffer]/Y]] -filter "direction == input"] {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    if {$latest - $target < $step / 2.0} break
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set upper [[$driver findITerm A] getNet]
    $input disconnect
    $input connect $upper
    puts [format "clock_balance: %s moved up to %s, sinks at %.1f ps" [get_full_name $buffer] [$upper getName] $latest]
  }
}

foreach round {1 2 3 4} {
  estimate_parasitics -placement
  clock_tree_build
  set arrivals [clock_sink_arrivals]
  set count [llength $arrivals]
  if {$round > 1} {
    # The step is taken again from the buffers added so far
    set delays {}
    foreach inst [get_cells clock_balance_*] {
      set delay [expr {[get_property [get_pins [get_full_name $inst]/Y] arrival_max_rise] - [get_property [get_pins [get_full_name $inst]/A] arrival_max_rise]}]
      lappend delays $delay
    }
    if {[llength $delays]} {
      set step [lindex [lsort -real $delays] [expr {[llength $delays] / 2}]]
    }
  }
  puts [format "clock_balance: round %d, %d sinks, %.1f to %.1f ps, target %.1f ps, step %.1f ps" $round $count \
    [lindex $arrivals 0] [lindex $arrivals end] $target $step]
  if {$target - [lindex $arrivals 0] < $step / 2.0 && [lindex $arrivals end] - $target < $step / 2.0} break
  clock_tree_span root
  clock_tree_trim root $target $step
  estimate_parasitics -placement
  clock_tree_build
  clock_tree_span root
  clock_tree_pad root $target $step 0.0 $::env(CLOCK_BALANCE_BUFFER)
}
estimate_parasitics -placement
clock_tree_build
set arrivals [clock_sink_arrivals]
set count [llength $arrivals]
puts [format "clock_balance: %d buffers removed, %d added, sinks %.1f to %.1f ps, 1%% to 99%% %.1f to %.1f ps" \
  $clock_trimmed $clock_padded [lindex $arrivals 0] [lindex $arrivals end] \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]]]
