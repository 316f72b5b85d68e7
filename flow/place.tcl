source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/summary.tcl
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
read_db $results/5_1_split.odb
read_sdc $::env(FUNC_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# TIE CELLS
# Synthesis leaves one tie cell of each kind for the whole netlist. Its 45 loads, output buffers on
# three edges among them, gave 1.6 ns of slew at sign-off, so every load gets its own tie cell beside it.
repair_tie_fanout -separation 1.0 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
repair_tie_fanout -separation 1.0 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]

estimate_parasitics -placement

# ELECTRICAL REPAIR
# buffer_ports and repair_design pass over an input held by case analysis, which left scan_en driving
# 15,322 pins with no buffer, so it is freed for this step and held again before setup repair.
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L
# Sign-off's extraction read up to 3% more slew than the placement estimate, hence the margins.
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
estimate_parasitics -placement

# SETUP REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

global_connect

# REPORTS
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup_slow.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 \
  > $reports/place_hold_fast.txt

write_summary $reports/place_summary.txt

write_db $results/5_place.odb
write_def $results/5_place.def
