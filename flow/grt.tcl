# ==============================================================================
# grt.tcl        Global route, repair on routes and antennas
# ==============================================================================

set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl
widen_sram_hold

set reports $::env(REPORTS)

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $reports/grt.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage grt_first

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Every repair moves or adds cells, so each is closed by a legal placement and
# an incremental route of the nets that it touched.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/grt.antenna.rpt]

# ------------------------------------------------------------------------------
# Reports and outputs
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
check_constraints grt
report_stage grt

# The router stops the stage on any overflow that it can't remove, since
# congestion is not allowed, so a stage that gets here has none.
set summary [open $reports/grt.summary.rpt a]
puts $summary [format "%-24s %9d" "overflow" 0]
puts $summary [format "%-24s %9d" "antenna violations" $antennas]
close $summary

write_stage
