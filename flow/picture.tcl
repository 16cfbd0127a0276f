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

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Display
# ------------------------------------------------------------------------------

# The committed picture shows fewer layers, which keeps its file small.
gui::set_display_controls "*" visible false
foreach layer $::env(IMAGE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible true
gui::set_display_controls "Misc/Regions" visible true
gui::set_display_controls "Misc/Labels" visible true

# ------------------------------------------------------------------------------
# Units
# ------------------------------------------------------------------------------

# Each main unit's cells get a colour of their own and a label at their centre,
# so that the regions of the floorplan show. The highlighter has eight colours,
# and the last marks the spare cells, with a cross at each cluster. IMAGE_UNITS
# may name up to seven other units.
set units {u_correlator u_window u_combiner u_detector u_bins u_list u_regs}
if {[info exists ::env(IMAGE_UNITS)] && $::env(IMAGE_UNITS) ne ""} {
    set units $::env(IMAGE_UNITS)
}
if {[llength $units] > 7} {
    puts "ERROR: [llength $units] units named, at most 7 have a colour"
    exit 1
}
set sums {}

# After a fix the marked spare list names the spares that it took, and each
# cluster that gave one gets the label FIX in place of its cross.
set used_clusters {}
if {[info exists ::env(SPARE_USE)] && $::env(SPARE_USE) ne ""} {
    set file [open $::env(SPARE_USE)]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 7 && [lindex $line 6] ne "free" && [string index $line 0] ne "#"} {
            regexp {^(spare_[a-z]+_[0-9]+)_} [lindex $line 0] -> cluster
            dict set used_clusters $cluster 1
        }
    }
    close $file
    if {[dict size $used_clusters] == 0} {
        puts "ERROR: $::env(SPARE_USE) marks no spare as used"
        exit 1
    }
}
foreach inst [$block getInsts] {
    set name  [$inst getName]
    if {[string match spare_* $name]} {
        gui::highlight_inst $name [llength $units]
        if {[regexp {^(spare_[a-z]+_[0-9]+)_flop_a$} $name -> cluster]} {
            lassign [$inst getLocation] x y
            set mark [expr {[dict exists $used_clusters $cluster] ? "#" : "+"}]
            gui::add_label [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $mark
        }
        continue
    }
    set unit  [lindex [split $name .] 0]
    set group [lsearch -exact $units $unit]
    if {$group < 0 || [[$inst getMaster] isBlock]} {
        continue
    }
    gui::highlight_inst $name $group
    lassign [$inst getLocation] x y
    if {[dict exists $sums $unit]} {
        lassign [dict get $sums $unit] count sum_x sum_y
        dict set sums $unit [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
    } else {
        dict set sums $unit [list 1 $x $y]
    }
}
dict for {unit values} $sums {
    lassign $values count sum_x sum_y
    gui::add_label [expr {$sum_x / $count / double($dbu)}] [expr {$sum_y / $count / double($dbu)}] $unit
}

# ------------------------------------------------------------------------------
# Image
# ------------------------------------------------------------------------------

# Offscreen there is no visible region, so the die is named as the area.
set die  [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(OUT_IMAGE)
if {![file exists $::env(OUT_IMAGE)]} {
    puts "ERROR: no picture written"
    exit 1
}
