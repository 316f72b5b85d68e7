# Probe P03: the power of the always-running clock tree cells of a routed database in one VCD window,
# grouped by what lies below each cell before the first clock gate: only per-auction gates, per-auction
# gates with others, only other gates, or registers. Run with openroad and the environment variables DB,
# SDC, SPEF, WINDOW_VCD (a window written by the idle-power check) and OUT (a folder for the report).
set libraries /opt/orfs/flow/platforms/asap7/lib/NLDM
read_db $::env(DB)
foreach vt {LVT SLVT RVT} { foreach library [glob $libraries/asap7sc7p5t_*_${vt}_TT_nldm_*.lib*] { read_liberty $library } }
foreach macro {fakeram_256x64 fakeregfile_128x64} { read_liberty $libraries/$macro.lib }
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
read_vcd -scope pia_tb/dut $::env(WINDOW_VCD)
set block [ord::get_db_block]
# class of each clock cell: which gates lie below it (up to the first gate), and whether registers do
proc output_net {inst} { foreach it [$inst getITerms] { if {[$it isOutputSignal] && [$it getNet] ne "NULL"} { return [$it getNet] } }; return "NULL" }
set classes [dict create]
proc walk {net} {
  # returns list {auction_gates other_gates flops}
  set a 0; set o 0; set f 0
  foreach it [$net getITerms] {
    if {![$it isInputSignal]} continue
    set inst [$it getInst]; set m [[$inst getMaster] getName]; set name [$inst getName]
    if {[string match ICG* $m] && [[$it getMTerm] getName] eq "CLK"} {
      if {[regexp {g_auction|g_tail_auction} $name]} { incr a } else { incr o }
    } elseif {[regexp {^(BUF|INV)} $m]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        lassign [walk $out] a2 o2 f2
        incr a $a2; incr o $o2; incr f $f2
        dict set ::classes $name [list $a2 $o2 $f2]
      }
    } else { incr f }
  }
  return [list $a $o $f]
}
walk [[$block findBTerm clk] getNet]
set cells [dict keys $classes]
puts "probe: [llength $cells] buffers in the tree above or beside gates"
set cls_of [dict create]
foreach name $cells {
  lassign [dict get $classes $name] a o f
  if {$a > 0 && $o == 0 && $f == 0} { set cls auction_only } elseif {$a > 0} { set cls shared_with_auction } elseif {$o > 0} { set cls other_gates } else { set cls registers_only }
  dict set cls_of $name $cls
}
set insts {}
foreach name $cells { lappend insts [get_cells $name] }
report_power -instances $insts -digits 6 > $::env(OUT)/instances.txt
set sums [dict create]; set counts [dict create]
set f [open $::env(OUT)/instances.txt]
foreach line [split [read $f] "\n"] {
  set w [regexp -all -inline {\S+} $line]
  if {[llength $w] != 5} continue
  lassign $w i s l t name
  if {![string is double -strict $t] || ![dict exists $cls_of $name]} continue
  dict incr counts [dict get $cls_of $name]
  set c [dict get $cls_of $name]
  if {![dict exists $sums $c]} { dict set sums $c 0.0 }
  dict set sums $c [expr {[dict get $sums $c] + $t}]
}
close $f
foreach c [dict keys $sums] { puts [format "probe: %-22s %5d cells %.4f mW" $c [dict get $counts $c] [expr {1e3 * [dict get $sums $c]}]] }
