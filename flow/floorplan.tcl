# ==============================================================================
# floorplan.tcl        Outline, rows, tracks and macro placement
# ==============================================================================

source flow/load.tcl
check_constraints floorplan

set site "NULL"
foreach library [[ord::get_db] getLibs] {
    if {$site eq "NULL"} {
        set site [$library findSite $::env(SITE)]
    }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
set cell_count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict incr cell_count [$master getName]
    }
}

# Every flop becomes a scan flop after this stage.
set scan_growth 0.0
foreach pair $::env(SCAN_FLOP_MAP) {
    lassign [split $pair :] plain scan
    if {![dict exists $cell_count $plain]} {
        continue
    }
    set plain_master [[ord::get_db] findMaster $plain]
    set scan_master  [[ord::get_db] findMaster $scan]
    set growth [expr {[microns [$scan_master getWidth]] - [microns [$plain_master getWidth]]}]
    set scan_growth [expr {$scan_growth + [dict get $cell_count $plain] * $growth * $row_height}]
}

# The routed cell area is the one measured on the frozen RTL's routed design.
set final_cells $::env(ROUTED_CELL_AREA_UM2)
set core_area   [expr {($final_cells + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# Long edge north. The height is rounded up to the row grid at the nominal
# aspect and the width to the site grid, so utilization does not exceed its
# target. Where that die passes the area ceiling or the height limit, the core
# takes the most rows whose die at the nominal aspect stays inside them, and
# then the most sites under the ceiling and the top of the aspect band, if
# the target needs more; utilization then ends above the target, and the
# floorplan check holds it within its band. The release's core size is given
# in the settings, and the rule must give the same one.
set aspect       $::env(CORE_ASPECT)
set margin_x     $::env(CORE_MARGIN_X)
set margin_y     $::env(CORE_MARGIN_Y)
set die_ceiling  $::env(DIE_AREA_MAX_UM2)
# A configuration without a height limit gives none.
set die_tallest  $::env(DIE_HEIGHT_MAX_UM)
if {$die_tallest eq "none"} {
    set die_tallest Inf
}
set aspect_min   $::env(DIE_ASPECT_MIN)
set aspect_max   $::env(DIE_ASPECT_MAX)

proc rule_width {height} {
    expr {round($height * $::aspect / $::site_width) * $::site_width}
}

proc rule_fits {rows} {
    set height [expr {$rows * $::row_height + 2 * $::margin_y}]
    set width  [expr {[rule_width [expr {$rows * $::row_height}]] + 2 * $::margin_x}]
    expr {$width * $height <= $::die_ceiling && $height <= $::die_tallest}
}

set rows_needed  [expr {int(ceil(sqrt($core_area / $aspect) / $row_height - 1e-9))}]
set rows         $rows_needed
while {![rule_fits $rows]} {
    incr rows -1
}
set rule_height  [expr {$rows * $row_height}]
set die_height   [expr {$rule_height + 2 * $margin_y}]
set sites_needed [expr {int(ceil($core_area / $rule_height / $site_width - 1e-9))}]
set sites_area   [expr {int(floor(($die_ceiling / $die_height - 2 * $margin_x) / $site_width + 1e-9))}]
set sites_aspect [expr {int(floor(($aspect_max * $die_height - 2 * $margin_x) / $site_width + 1e-9))}]
set rule_width   [expr {min($sites_needed, $sites_area, $sites_aspect) * $site_width}]
set core_width   $::env(CORE_WIDTH)
set core_height  $::env(CORE_HEIGHT)
if {abs($core_width - $rule_width) > 0.001 || abs($core_height - $rule_height) > 0.001} {
    stop [format "the core of %.2f x %.2f um is not the %.2f x %.2f um that %g%% of the measured cells and the die limits give" \
        $core_width $core_height $rule_width $rule_height $::env(CORE_UTILIZATION)]
}
set die_width   [expr {$core_width + 2 * $margin_x}]
if {$die_width / $die_height < $aspect_min} {
    stop [format "the die of %.2f x %.2f um is below the aspect band" $die_width $die_height]
}

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]] \
    -site      $::env(SITE)

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $::env(TRACK_PITCH_X) -y_offset 0 -y_pitch $::env(TRACK_PITCH_Y)
}
make_tracks TopMetal1
make_tracks TopMetal2

# ------------------------------------------------------------------------------
# Macros by query
# ------------------------------------------------------------------------------

proc macros_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc place_fixed {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
}

set banks    [macros_of $::env(BIN_BANK_MASTER)]
set captures [macros_of $::env(CAPTURE_MASTER)]
if {[llength $banks] != 5 || [llength $captures] != 2} {
    stop "expected 5 bin banks and 2 capture buffers, found [llength $banks] and [llength $captures]"
}

set bank_width     [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height    [microns [[[lindex $banks 0] getMaster] getHeight]]
set capture_width  [microns [[[lindex $captures 0] getMaster] getWidth]]
set capture_height [microns [[[lindex $captures 0] getMaster] getHeight]]

proc snap_x {x} {
    expr {round($x / $::site_width) * $::site_width}
}

# The next macro of a row moves east to the grid, so that no gap shrinks.
proc snap_east {x} {
    expr {ceil($x / $::site_width - 1e-6) * $::site_width}
}

proc snap_y {y} {
    expr {$::margin_y + round(($y - $::margin_y) / $::row_height) * $::row_height}
}

# South row, banks 0 to 2, pins north towards the bin channel
set south_count $::env(BIN_BANKS_SOUTH)
set south_gap   $::env(BIN_ROW_GAP)
set south_width [expr {$south_count * $bank_width + ($south_count - 1) * $south_gap}]
set x [snap_x [expr {$margin_x + ($core_width - $south_width) / 2.0}]]
foreach inst [lrange $banks 0 [expr {$south_count - 1}]] {
    place_fixed $inst $x $margin_y MX
    set x [snap_east [expr {$x + $bank_width + $south_gap}]]
}

# Second row, banks 3 and 4, pins south towards the bin channel, with room
# for vertical routes at both ends and between them: equal gaps (spread), or
# the least gap at each end and the rest in the middle (ends)
set row2_y     [snap_y [expr {$margin_y + $bank_height + $::env(BIN_CHANNEL_HEIGHT)}]]
set row2_banks [lrange $banks $south_count end]
set row2_free  [expr {$core_width - [llength $row2_banks] * $bank_width}]
switch $::env(BIN_ROW2_ARRANGEMENT) {
    spread {
        set row2_end [expr {$row2_free / ([llength $row2_banks] + 1)}]
        set row2_gap $row2_end
    }
    ends {
        set row2_end $::env(BIN_ROW2_MIN_GAP)
        set row2_gap [expr {($row2_free - 2 * $row2_end) / ([llength $row2_banks] - 1)}]
    }
    default {
        stop "unknown second row arrangement $::env(BIN_ROW2_ARRANGEMENT)"
    }
}
if {min($row2_end, $row2_gap) < $::env(BIN_ROW2_MIN_GAP)} {
    stop "second bin row leaves [format %.1f [expr {min($row2_end, $row2_gap)}]] um free, below $::env(BIN_ROW2_MIN_GAP) um"
}
set x [expr {$margin_x + $row2_end}]
foreach inst $row2_banks {
    place_fixed $inst [snap_x $x] $row2_y R0
    set x [expr {$x + $bank_width + $row2_gap}]
}

# Capture buffers flush with the north edge, in its middle, pins south toward
# the port arbiter and the detector below them
set capture_gap   $::env(CAPTURE_GAP)
set capture_span  [expr {2 * $capture_width + $capture_gap}]
set capture_y     [expr {$margin_y + $core_height - $capture_height}]
set x [snap_x [expr {$margin_x + ($core_width - $capture_span) / 2.0}]]
foreach inst $captures {
    place_fixed $inst $x $capture_y R0
    set x [snap_east [expr {$x + $capture_width + $capture_gap}]]
}

# Every macro lies inside the core, on the site grid, and a halo's width from
# every other.
set placed [concat $banks $captures]
set halo   [dbu $::env(MACRO_HALO)]
set core   [$block getCoreArea]
foreach inst $placed {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stop "[$inst getName] lies outside the core"
    }
    if {[$box xMin] % [$site getWidth]} {
        stop "[$inst getName] is off the site grid"
    }
    foreach other $placed {
        set far [$other getBBox]
        if {$other ne $inst && [$box xMin] < [$far xMax] + $halo && [$far xMin] < [$box xMax] + $halo
            && [$box yMin] < [$far yMax] + $halo && [$far yMin] < [$box yMax] + $halo} {
            stop "[$inst getName] lies within a halo of [$other getName]"
        }
    }
}

# ------------------------------------------------------------------------------
# Halos
# ------------------------------------------------------------------------------

cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORTS)/floorplan.rpt w]
puts $report [format "%-28s %12.1f um2" "synthesized cells" $cell_area]
puts $report [format "%-28s %12.1f um2" "scan growth" $scan_growth]
puts $report [format "%-28s %12.1f um2" "routed cells (measured)" $final_cells]
puts $report [format "%-28s %12.1f um2" "macros" $macro_area]
puts $report [format "%-28s %12d rows, %d under the die limits" "rows" $rows_needed $rows]
puts $report [format "%-28s %12d sites, %d under the ceiling, %d under the aspect band" "sites" $sites_needed $sites_area $sites_aspect]
puts $report [format "%-28s %12.2f %%" "planned utilization" [expr {100.0 * ($final_cells + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.1f x %.2f um" "core" $core_width $core_height]
puts $report [format "%-28s %12.2f x %.2f um, %.0f um2, aspect %.3f" "die" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
puts $report [format "%-28s %12.2f %%" "synthesized utilization" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.2f %%" "planned utilization" [expr {100.0 * ($final_cells + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "%-28s %12.1f um at the ends, %.1f um between" "second row free" $row2_end $row2_gap]
foreach inst [concat $banks $captures] {
    set box [$inst getBBox]
    puts $report [format "%-44s %-4s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

write_stage
