# ==============================================================================
# picture.tcl        Layout picture of a placed or routed DEF
# ==============================================================================

source $::env(TECH_TCL)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(IN_DEF)

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Offscreen there is no visible region, so the die is named as the area.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width 1600 $::env(OUT_IMAGE)
if {![file exists $::env(OUT_IMAGE)]} {
    puts "ERROR: no picture written"
    exit 1
}
