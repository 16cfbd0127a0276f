# ==============================================================================
# congestion.tcl        Routing congestion map of the global route
# ==============================================================================

source $::env(TECH_TCL)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IN_DEF)

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The final layout is routed globally once more, with the global route stage's
# layers and adjustments, because the picture session can't read the flow's
# databases.
set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}
global_route -allow_congestion -verbose

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set area  [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(OUT_IMAGE)
if {![file exists $::env(OUT_IMAGE)]} {
    puts "ERROR: no picture written"
    exit 1
}
