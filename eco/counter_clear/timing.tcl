source $::env(FLOW_DIR)/load.tcl
set reports $::env(ECO_REPORTS)
set stage $::env(STAGE)
read_db $::env(IN_ODB)

# EXTRACTED TIMING
# Extraction drops the router's patches from the database, so this session only reads and chooses,
# and the next stage makes the repairs on a fresh copy.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
foreach corner {slow fast} { read_spef -corner $corner $::env(OUT_SPEF) }
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
unset_case_analysis [get_ports scan_en]

set report [open $reports/${stage}_timing.txt w]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts $report [format "setup_ps %.1f" $setup]
puts $report [format "hold_ps %.1f" $hold]

# REPAIRS
# Setup misses take the SLVT twin of each cell on the path, which keeps every pin and wire. Hold misses
# take a delay cell in front of the endpoint. Clock tree cells are left as built.
set fixes [open $::env(FIXES) w]
set chosen [dict create]
proc faster_twin {inst} {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return "" }
  if {[regexp {^(ICG|SDF|DFF)} $master] || [regexp {^(clkbuf|clkload|sram_clock|clock_slew|delaybuf)} [get_full_name $inst]]} { return "" }
  set twin [get_lib_cells -quiet */${base}_ASAP7_75t_SL]
  if {![llength $twin]} { return "" }
  return [get_property [lindex $twin 0] name]
}
foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_MARGIN_PS) -group_path_count 500 -endpoint_path_count 1] {
  foreach point [get_property $path points] {
    set inst [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $inst]} continue
    set name [get_full_name $inst]
    set twin [faster_twin $inst]
    if {$twin ne "" && ![dict exists $chosen $name]} {
      dict set chosen $name 1
      puts $fixes "swap $name $twin"
    }
  }
}
set delays 0
foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_MARGIN_PS) -group_path_count 500 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $fixes [format "delay %s %.1f" $pin $slack]
  incr delays
}
close $fixes

# ELECTRICAL
# Pins within 10% of the slew limit are listed, and the check after the repairs fails on any over it.
set worst_slew 0
set worst_pin ""
set over_limit 0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} { set worst_slew $slew; set worst_pin [get_full_name $pin] }
  if {$slew > 0.9 * $::env(MAX_SLEW_PS)} { puts $report [format "slew_ps %.1f %s" $slew [get_full_name $pin]] }
  if {$slew > $::env(MAX_SLEW_PS)} { incr over_limit }
}
puts $report [format "worst_slew_ps %.1f %s" $worst_slew $worst_pin]
puts $report "swaps_chosen [dict size $chosen]"
puts $report "delays_chosen $delays"
close $report

set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold_fast.txt
set eco_pins [get_pins -of_objects [get_cells eco_*] -filter "direction == input"]
report_checks -path_delay max -corner slow -through $eco_pins -group_path_count 5 -digits 1 > $reports/${stage}_eco_paths_setup.txt
report_checks -path_delay min -corner fast -through $eco_pins -group_path_count 5 -digits 1 > $reports/${stage}_eco_paths_hold.txt
report_clock_skew -setup -digits 1 > $reports/${stage}_skew.txt
puts [format "timing: %s setup %.1f ps, hold %.1f ps, worst slew %.1f ps, %d swaps and %d delay cells chosen" \
  $stage $setup $hold $worst_slew [dict size $chosen] $delays]
if {[info exists ::env(REQUIRE_MET)] && ($setup < 0 || $hold < 0 || $over_limit)} {
  error "timing: $stage leaves setup at $setup ps, hold at $hold ps and $over_limit pins over the slew limit"
}
