# CLOCK GATE OF A FLOP
proc clock_gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return [$driver getName] }
    if {![regexp {^(BUF|INV)} $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# MARGIN OF EACH LINK
# A link whose two flops sit below the same clock gate takes the smaller margin, since the placement
# estimate missed such links by at most 9.9 ps against extraction (R07). A link across two gates
# depends on two branches of the tree and takes the other.
proc chain_link_margins {scan_inputs same_gate other} {
  set margins [dict create]
  set shared 0
  foreach pin $scan_inputs {
    set margin $other
    set capture [[sta::sta_to_db_pin $pin] getInst]
    set launch ""
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} { set launch [$iterm getInst] }
    }
    if {$launch ne "" && [string match SDFH* [[$launch getMaster] getName]]} {
      set gate [clock_gate_of $capture]
      if {$gate ne "" && $gate eq [clock_gate_of $launch]} {
        set margin $same_gate
        incr shared
      }
    }
    dict set margins [get_full_name $pin] $margin
  }
  puts "chain_links: $shared of [llength $scan_inputs] chain links between flops below one clock gate"
  return $margins
}

# DELAY CELLS
# A few passes with one timing update each. Each link takes the shortest delay cell that covers what
# it misses, or the longest one as often as needed first. Returns the number of cells added.
proc pad_chain_links {scan_inputs margins buffer_prefix net_prefix estimate} {
  set hold_cells {}
  foreach cell_delay $::env(HOLD_BUFFERS) { lappend hold_cells [split $cell_delay :] }
  set hold_cells [lsort -real -index 1 $hold_cells]
  set index 0
  foreach pass {1 2 3 4 5} {
    set short {}
    foreach pin $scan_inputs {
      set name [get_full_name $pin]
      if {![dict exists $margins $name]} continue
      set slack [get_property $pin slack_min]
      set margin [dict get $margins $name]
      if {$slack < $margin} { lappend short [list $pin [expr {$margin - $slack}]] }
    }
    puts "chain_links: pass $pass, [llength $short] chain links short of their hold margin"
    if {![llength $short]} break
    foreach entry $short {
      lassign $entry pin missing
      while {$missing > 0} {
        set choice [lindex $hold_cells end]
        foreach cell_delay $hold_cells {
          if {[lindex $cell_delay 1] >= $missing} {
            set choice $cell_delay
            break
          }
        }
        lassign $choice cell delay
        insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name $buffer_prefix$index -net_name $net_prefix$index
        incr index
        set missing [expr {$missing - $delay}]
      }
    }
    estimate_parasitics $estimate
  }
  if {[llength $short]} { error "chain_links: [llength $short] chain links still short of their hold margin" }
  return $index
}
