# ==============================================================================
# place.tcl        Global placement
# ==============================================================================

source flow/load.tcl

set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)

global_placement \
    -timing_driven \
    -routability_driven \
    -density     $::env(PLACE_DENSITY) \
    -random_seed $::env(PLACE_SEED)

estimate_parasitics -placement
check_constraints place
report_design_area

write_stage
