source $::env(FLOW_DIR)/load.tcl
set results $::env(RESULTS_DIR)
read_db $results/4_1_spares.odb
read_sdc $::env(FUNC_SDC)

# PARASITIC ESTIMATES
# The platform's clock wire estimate assumes 51 ohm/um, so clock nets are estimated on M5 instead.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Buffers added by the timing-driven placer and the repairs need their supply pins joined.
global_connect

write_db $results/4_place_global.odb
