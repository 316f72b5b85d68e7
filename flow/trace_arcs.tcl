foreach name {CORNER IN_ODB IN_SPEF FUNC_SDC PORTS REPORT CLOCK_SLEW_TARGET_PS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "trace_arcs: $name is not set" }
}
set corner $::env(CORNER)
set corner_libs {slow SLOW_LIBS fast FAST_LIBS typical TYPICAL_LIBS}
if {![dict exists $corner_libs $corner]} { error "trace_arcs: unknown corner $corner" }
set libs_name [dict get $corner_libs $corner]
if {![info exists ::env($libs_name)] || ![llength $::env($libs_name)]} {
  error "trace_arcs: $libs_name is not set"
}
foreach file [list $::env(IN_ODB) $::env(IN_SPEF) $::env(FUNC_SDC) {*}$::env($libs_name)] {
  if {![file exists $file]} { error "trace_arcs: missing input $file" }
}

suppress_message STA 1212
define_corners $corner
foreach lib $::env($libs_name) { read_liberty -corner $corner $lib }
read_db $::env(IN_ODB)

# PORTS
set ports {}
foreach name $::env(PORTS) {
  set port [get_ports -quiet $name]
  if {[llength $port] != 1} { error "trace_arcs: $name is not a port of the design" }
  lappend ports $port
}

# The parasitics come before the SDC, whose reference registers are picked on the extracted wires.
read_spef -corner $corner $::env(IN_SPEF)
set ::clock_tree_built 1

# CONSTRAINTS
# The paths are timed under the models' own conditions, so that the figures can be set against
# their tables. clk takes the clock slew target in place of the SDC's driving cell, and the
# derates are removed. The other inputs keep the driving cell, whose slew is the one the models
# were characterised with. Its delay falls before the port and is not counted.
set file [open $::env(FUNC_SDC)]
set text [read $file]
close $file
if {[regsub {(\nset_driving_cell[^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text] != 1} {
  error "trace_arcs: $::env(FUNC_SDC) no longer has exactly one driving cell on all inputs"
}
set file [file tempfile sdc_path trace_arcs.sdc]
puts -nonewline $file $text
close $file
read_sdc $sdc_path
file delete $sdc_path
set_input_transition $::env(CLOCK_SLEW_TARGET_PS) [get_ports clk]
unset_timing_derate

# A full search first, so that the clock arrivals read from the graph exist whatever the filters of
# the path searches below.
sta::worst_slack_cmd max

proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc pin_net {pin} {
  if {[$pin is_top_level_port]} { return [[$pin term] net] }
  return [$pin net]
}

proc net_loads {net} {
  set loads {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_load]} { lappend loads [get_full_name $pin] }
  }
  $pins finish
  set terms [$net term_iterator]
  while {[$terms has_next]} {
    set pin [[$terms next] pin]
    if {[$pin is_load]} { lappend loads [get_full_name $pin] }
  }
  $terms finish
  return [lsort $loads]
}

# The tag without its index and the pin's own edge, which stay the same along one clock path.
proc tag_key {tag} {
  return [regsub {^\S+ (\S+) [v^](\S+)} $tag {\1 \2}]
}

proc vertex_paths {pin side} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $side]
      while {[$paths has_next]} { lappend found [$paths next] }
      $paths finish
    }
  }
  return $found
}

proc worst {paths side} {
  set best ""
  foreach path $paths {
    if {$best eq "" || ($side eq "max" ? [$path arrival] > [$best arrival] : [$path arrival] < [$best arrival])} {
      set best $path
    }
  }
  return $best
}

# {pin arrival edge} from the clock's root port to the path's pin. A generated clock's path stops
# at its source pin, so the search carries on through the cell arc into that pin on the master clock,
# taking the latest master edge that arrives before the generated one.
proc clock_network {path side} {
  set points {}
  while {$path ne ""} {
    set key [tag_key [$path tag]]
    set chain {}
    foreach pin [lreverse [$path pins]] {
      set matches {}
      foreach candidate [vertex_paths $pin $side] {
        if {[tag_key [$candidate tag]] eq $key} { lappend matches $candidate }
      }
      set match [worst $matches $side]
      if {$match eq ""} { error "trace_arcs: no clock arrival at [get_full_name $pin]" }
      lappend chain [list $pin [$match arrival] [$match edge]]
    }
    set points [concat $chain $points]
    set root [lindex $chain 0 0]
    if {[$root is_top_level_port]} break
    set root_arrival [lindex $chain 0 1]
    set path ""
    foreach vertex [$root vertices] {
      set edges [$vertex in_edge_iterator]
      while {[$edges has_next]} {
        foreach candidate [vertex_paths [[$edges next] from_pin] $side] {
          if {![string match "*(clock prop)*" [$candidate tag]] || [$candidate arrival] > $root_arrival} continue
          if {$path eq "" || [$candidate arrival] > [$path arrival]} { set path $candidate }
        }
      }
      $edges finish
    }
    if {$path eq ""} { error "trace_arcs: the clock at [get_full_name $root] has no source path" }
  }
  return $points
}

proc launch_clock {pin clock mark side} {
  set paths {}
  foreach candidate [vertex_paths $pin $side] {
    if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$candidate tag] -> name edge]
        && $name eq $clock && $edge eq $mark} {
      lappend paths $candidate
    }
  }
  set path [worst $paths $side]
  if {$path eq ""} { error "trace_arcs: no $side arrival of $clock $mark at [get_full_name $pin]" }
  return $path
}

set row_format "    %-5s %-40s %-20s %-5s %-5s %-4s %8s %8s %9s %8s %8s %6s %s"

# One row a cell, with the wire delay into it and its own delay. A port, and a pin that ends the
# list alone, are rows of their own. The loads of every net that a row drives follow the rows.
proc stage_rows {part points side} {
  set rows {}
  set nets {}
  set previous ""
  for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] pin arrival edge
    set wire [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
    set last $pin
    set last_arrival $arrival
    set last_edge $edge
    set from -
    set to -
    if {[$pin is_top_level_port]} {
      set name [get_full_name $pin]
      set cell port
    } else {
      set instance [$pin instance]
      set name [get_full_name $instance]
      set cell [[$instance cell] name]
      set from [$pin port_name]
      lassign [lindex $points [expr {$index + 1}]] next next_arrival next_edge
      if {$next ne "" && ![$next is_top_level_port] && [get_full_name [$next instance]] eq $name} {
        set last $next
        set last_arrival $next_arrival
        set last_edge $next_edge
        set to [$next port_name]
        incr index
      }
    }
    set net [pin_net $last]
    set load -
    set fanout -
    if {$net ne "NULL" && [$last is_driver]} {
      set load [format %.3f [sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] $side]]]
      set loads [net_loads $net]
      set fanout [llength $loads]
      lappend nets "    loads [get_full_name $net] [join $loads]"
    }
    set rise_fall [expr {$last_edge eq "^" ? "rise" : "fall"}]
    set slew [format %.3f [get_property $last slew_${side}_$rise_fall]]
    lappend rows [format $::row_format $part $name $cell $from $to \
                    $last_edge [ps $wire] [ps [expr {$last_arrival - $arrival}]] [ps $last_arrival] $slew $load $fanout \
                    [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]]
    set previous $last_arrival
  }
  return [list $rows $nets]
}

proc register_name {pin} {
  set instance [$pin instance]
  return "[get_full_name $instance] [[$instance cell] name]"
}

# REPORT
set report [open $::env(REPORT) w]
puts $report "trace $::env(IN_ODB) corner $corner"
set header [format $row_format part instance cell from to edge \
              wire delay arrival slew load fanout net]
set traced 0
foreach port $ports {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction ni {input output}} { error "trace_arcs: $name is a $direction port" }
  puts $report "\nport $name $direction"
  foreach {side view} {max late min early} {
    foreach edge {rise fall} {
      if {$direction eq "output"} {
        set ends [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 100 -endpoint_path_count 1]
      }
      puts $report "  path $view $edge"
      if {![llength $ends]} {
        puts $report "    none"
        continue
      }
      set end [lindex [lsort -real -index 0 [lmap end $ends { list [$end slack] $end }]] 0 1]
      set path_points [get_property $end points]
      set points [lmap point $path_points { list [get_property $point pin] [$point arrival] [$point edge] }]
      set start [lindex $points 0 0]
      set finish [lindex $points end 0]
      set arrival [lindex $points end 1]

      if {$direction eq "output"} {
        if {[$start is_top_level_port]} {
          puts $report "    start [get_full_name $start] port"
          puts $report "    clock_arrival -"
          puts $report "    data_delay [ps [expr {$arrival - [lindex $points 0 1]}]]"
          set clock_points {}
        } else {
          # The launching register's clock pin follows its output in the pin list of the first point.
          set first [lindex $path_points 0]
          set clock_pin [lindex [$first pins] 1]
          regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$first tag] -> clock mark
          set clock_path [launch_clock $clock_pin $clock $mark $side]
          set clock_points [clock_network $clock_path $side]
          set clock_arrival [lindex $clock_points end 1]
          puts $report "    register [register_name $start]"
          puts $report "    clock_pin [get_full_name $clock_pin] $clock $mark"
          puts $report "    clock_arrival [ps $clock_arrival]"
          puts $report "    data_delay [ps [expr {$arrival - $clock_arrival}]]"
          set points [linsert $points 0 [lindex $clock_points end]]
        }
        puts $report "    arrival [ps $arrival]"
      } else {
        if {[$finish is_top_level_port] || !([$end is_check] || [$end is_gated_clock] || [$end is_latch_check])} {
          puts $report "    end [get_full_name $finish] [expr {[$finish is_top_level_port] ? "port" : "unclocked"}]"
          puts $report "    clock_arrival -"
          set clock_points {}
        } else {
          # The capture clock of a check is timed on the other side from the data, early for setup
          # and late for hold, and its latency is the one OpenSTA takes at the check.
          set capture_side [expr {$side eq "max" ? "min" : "max"}]
          set clock_path [$end target_clk_path]
          regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$clock_path tag] -> clock mark
          set clock_points [clock_network $clock_path $capture_side]
          puts $report "    register [register_name $finish] [$finish port_name]"
          puts $report "    clock_pin [get_full_name [$clock_path pin]] $clock $mark"
          puts $report "    clock_arrival [ps [$end target_clk_delay]]"
          puts $report "    check [lindex [$end check_role] end] [ps [$end margin]]"
        }
        puts $report "    port_arrival [ps [lindex $points 0 1]]"
        puts $report "    data_delay [ps [expr {$arrival - [lindex $points 0 1]}]]"
        puts $report "    arrival [ps $arrival]"
      }
      puts $report "    slack [ps [$end slack]]"
      set rows {}
      set nets {}
      if {[llength $clock_points]} {
        lassign [stage_rows clock $clock_points [expr {$direction eq "output" ? $side : $capture_side}]] rows nets
      }
      lassign [stage_rows data $points $side] data_rows data_nets
      puts $report $header
      puts $report [join [concat $rows $data_rows $nets $data_nets] "\n"]
      incr traced
    }
  }
}
close $report
if {!$traced} { error "trace_arcs: no path reaches or leaves [join $::env(PORTS)]" }
puts "trace_arcs: traced $traced paths of [llength $ports] ports at $corner into $::env(REPORT)"
