# One row per clock cell: depth below clk, master, loads by kind, and the half perimeter of its output net
read_db $::env(TREE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return "NULL"
}

proc net_span_um {net} {
  global dbu
  set box [$net getTermBBox]
  return [expr {([$box dx] + [$box dy]) / double($dbu)}]
}

set table [open $::env(TREE_REPORT) w]
puts $table "cell\tmaster\tdepth\tparent\tflops\tgates\tbuffers\tmacros\tspan_um"
set queue [list [list [[$block findBTerm clk] getNet] root 0 root]]
while {[llength $queue]} {
  lassign [lindex $queue 0] net driver depth parent
  set queue [lrange $queue 1 end]
  set flops 0
  set gates 0
  set buffers 0
  set macros 0
  set children {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      incr macros
    } elseif {[regexp {^(BUF|INV)} $master]} {
      incr buffers
      lappend children $inst
    } elseif {[string match ICG* $master] && $pin eq "CLK"} {
      incr gates
      lappend children $inst
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      incr flops
    }
  }
  if {$driver ne "root"} {
    set inst [$block findInst $driver]
    puts $table [join [list $driver [[$inst getMaster] getName] $depth $parent \
      $flops $gates $buffers $macros [format %.1f [net_span_um $net]]] \t]
  }
  foreach child $children {
    set out [output_net $child]
    if {$out eq "NULL"} continue
    lappend queue [list $out [$child getName] [expr {$depth + 1}] $driver]
  }
}
close $table
