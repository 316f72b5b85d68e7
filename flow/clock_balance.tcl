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
# that share a net with a later subtree get a buffer of their own. A gate whose delay buffers were taken
# out is padded at its output instead, and nothing is padded above it.
proc clock_tree_pad {node target step offset cell} {
  global clock_children clock_sinks clock_span clock_input clock_padded clock_padded_below clock_gate_lifted
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[llength $clock_sinks($node)] && [llength $clock_children($node)]} {
    # Registers more than CLOCK_SLEW_GROUP_UM apart get pads of their own: on R20 one pad at the
    # centre of five registers drove 73 um of wire to the fifth, 63.7 ps of clock slew at TT.
    set latest -1e9
    set groups {}
    foreach pin $clock_sinks($node) {
      set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
      set box [[$block findInst [file dirname $pin]] getBBox]
      set x [$box xMin]
      set y [$box yMin]
      set placed 0
      for {set i 0} {$i < [llength $groups]} {incr i} {
        lassign [lindex $groups $i] group_x group_y pins
        if {abs($group_x - $x) + abs($group_y - $y) < $::env(CLOCK_SLEW_GROUP_UM) * $dbu} {
          lset groups $i [list $group_x $group_y [concat $pins [list $pin]]]
          set placed 1
          break
        }
      }
      if {!$placed} { lappend groups [list $x $y [list $pin]] }
    }
    set count [expr {int(floor(($target - $latest - $offset) / $step + 0.5))}]
    foreach group $groups {
      set pins [lindex $group 2]
      set sum_x 0
      set sum_y 0
      set loads {}
      foreach pin $pins {
        set box [[$block findInst [file dirname $pin]] getBBox]
        incr sum_x [$box xMin]
        incr sum_y [$box yMin]
        lappend loads [get_pins $pin]
      }
      set location [core_point [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
      for {set i 0} {$i < $count} {incr i} {
        insert_buffer -load_pins $loads -buffer_cell $cell -location $location \
          -buffer_name clock_balance_$clock_padded -net_name clock_balance_net_$clock_padded
        incr clock_padded
      }
    }
  }
  foreach child $clock_children($node) {
    lassign $clock_span($child) earliest latest
    set added 0
    # Above gates whose delay buffers were taken out, nothing is padded
    set gates {}
    if {![string match ICG* [[[$block findInst $child] getMaster] getName]]} { set gates [clock_gates_only_below $child] }
    set gates_padded_below [llength $gates]
    foreach gate $gates {
      if {![info exists clock_gate_lifted($gate)]} { set gates_padded_below 0 }
    }
    if {$latest > 0 && !$gates_padded_below} {
      set count [expr {int(floor(($target - $latest - $offset) / $step + 0.5))}]
      if {$count > 0} {
        set inst [$block findInst $child]
        lassign [$inst getLocation] x y
        # A gate whose delay buffers were taken out is padded below, where the pad stops with the gate
        set below [info exists clock_gate_lifted($child)]
        for {set i 0} {$i < $count} {incr i} {
          if {$below} {
            set loads {}
            foreach iterm [[clock_cell_output $inst] getITerms] {
              if {[$iterm isInputSignal]} { lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] }
            }
            incr clock_padded_below
          } else {
            set loads [get_pins $clock_input($child)]
          }
          insert_buffer -load_pins $loads -buffer_cell $cell -location [core_point $x $y] \
            -buffer_name clock_balance_$clock_padded -net_name clock_balance_net_$clock_padded
          incr clock_padded
        }
        set added [expr {$count * $step}]
      }
    }
    clock_tree_pad $child $target $step [expr {$offset + $added}] $cell
  }
}

# Setup slack of a clock gate's enable at the slow corner once the registers that launch it are clocked
# at the balancing target: each of its worst paths loses the time by which its launch is early now.
# Returns -1e9 if the enable is not timed.
proc clock_gate_slack {name target} {
  set slack 1e9
  foreach pin {ENA SE} {
    # Paths are read before any arrival, since a timing update frees them
    set starts {}
    foreach path [find_timing_paths -to [get_pins $name/$pin] -path_delay max -group_path_count 20 -endpoint_path_count 20] {
      lappend starts [list [get_property $path slack] [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
    }
    foreach start $starts {
      lassign $start value register
      if {![string is double -strict $value]} continue
      set clock_pin [get_pins -quiet $register/CLK]
      if {[llength $clock_pin]} {
        set launch [get_property $clock_pin arrival_max_rise]
        if {[string is double -strict $launch]} { set value [expr {$value - max(0.0, $target - $launch)}] }
      }
      set slack [expr {min($slack, $value)}]
    }
  }
  if {$slack == 1e9} { return -1e9 }
  return $slack
}

# Clock gates reached from a node through buffers that lead to clock gates alone, or "" if the node
# has a register or a buffer with one below it before the first gate
proc clock_gates_only_below {node} {
  global clock_children clock_sinks
  if {[llength $clock_sinks($node)]} { return "" }
  set gates {}
  foreach child $clock_children($node) {
    if {[string match ICG* [[[[ord::get_db_block] findInst $child] getMaster] getName]]} {
      lappend gates $child
    } else {
      set below [clock_gates_only_below $child]
      if {![llength $below]} { return "" }
      set gates [concat $gates $below]
    }
  }
  return $gates
}

# Take out the delay buffers that lead to clock gates alone, from the top down, while every gate below
# keeps its enable margin after the buffer's delay is taken off its clock
proc clock_gate_lift {node target} {
  global clock_children clock_gate_budget clock_lifted clock_gate_lifted
  foreach child $clock_children($node) {
    set inst [[ord::get_db_block] findInst $child]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[regexp {^(delaybuf_|clock_balance_)} $child]} {
      set gates [clock_gates_only_below $child]
      foreach gate $gates {
        set listed 0
        foreach pattern $::env(CLOCK_GATE_LIFT_CELLS) { if {[string match $pattern $gate]} { set listed 1 } }
        if {!$listed} { set gates {} }
      }
      if {[llength $gates]} {
        set delay [expr {[get_property [get_pins $child/Y] arrival_max_rise] - [get_property [get_pins $child/A] arrival_max_rise]}]
        set fits 1
        foreach gate $gates {
          if {![info exists clock_gate_budget($gate)]} {
            set clock_gate_budget($gate) [expr {[clock_gate_slack $gate $target] - $::env(CLOCK_GATE_ENABLE_MARGIN_PS)}]
          }
          if {$clock_gate_budget($gate) < $delay} { set fits 0 }
        }
        if {$fits} {
          foreach gate $gates {
            set clock_gate_budget($gate) [expr {$clock_gate_budget($gate) - $delay}]
            set clock_gate_lifted($gate) 1
          }
          set input_net [[$inst findITerm A] getNet]
          set output_net [clock_cell_output $inst]
          foreach iterm [$output_net getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm disconnect
              $iterm connect $input_net
            }
          }
          odb::dbInst_destroy $inst
          odb::dbNet_destroy $output_net
          incr clock_lifted
        }
      }
    }
    clock_gate_lift $child $target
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

# GATE TRUNKS
# The tree builder's latency balancer clocks a gate with few registers as late as the registers beside
# it, by delay buffers above the gate that run while the gate is off (P03: 0.31 mW of R19's idle
# power). Delay buffers that lead to clock gates alone are taken out while each gate keeps its enable
# margin, and the rounds below pad such gates' registers below the gate instead.
set clock_lifted 0
set clock_padded_below 0
array unset clock_gate_budget
array unset clock_gate_lifted
clock_gate_lift root $target
estimate_parasitics -placement
clock_tree_build
puts [format "clock_balance: %d delay buffers above clock gates removed, from above %d gates" $clock_lifted [array size clock_gate_lifted]]
foreach gate [lsort [array names clock_gate_lifted]] {
  puts [format "clock_balance: gate %s clocked at %.1f ps, enable slack at the target %.1f ps" $gate \
    [get_property [get_pins $gate/CLK] arrival_max_rise] [clock_gate_slack $gate $target]]
}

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
puts [format "clock_balance: %d of the added buffers below clock gates" $clock_padded_below]
puts [format "clock_balance: %d buffers removed, %d added, sinks %.1f to %.1f ps, 1%% to 99%% %.1f to %.1f ps" \
  $clock_trimmed $clock_padded [lindex $arrivals 0] [lindex $arrivals end] \
  [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count * 99 / 100}]]]
