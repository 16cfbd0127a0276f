# ==============================================================================
# placed_parasitics.tcl        Wire estimates of the placed design as SPEF
# ==============================================================================

source flow/load.tcl

set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)
estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
