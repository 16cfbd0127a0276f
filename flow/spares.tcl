# ==============================================================================
# spares.tcl        Spare cell clusters for metal-only fixes
# ==============================================================================

source flow/load.tcl

set site       [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core       [$block getCoreArea]
set core_x0    [microns [$core xMin]]
set core_y0    [microns [$core yMin]]
set core_x1    [microns [$core xMax]]
set core_y1    [microns [$core yMax]]

# ------------------------------------------------------------------------------
# Cluster content
# ------------------------------------------------------------------------------

# Flops fill the lower row of a cluster and gates the upper one.
proc masters_of {pairs} {
    set result {}
    foreach pair $pairs {
        lassign [split $pair :] role name
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            stop "no master $name for spare $role"
        }
        lappend result $role $master
    }
    return $result
}

set flop_roles [masters_of $::env(SPARE_FLOPS)]
set gate_roles [masters_of $::env(SPARE_GATES)]

# The flops of a cluster sit behind a clock gate of their own in the same row.
# Its enable is the first flop's output, which the reset clears and which
# then holds, since the closed gate gives it no edge, so the flops take no
# clock in the functional mode until a metal-only fix rewires the enable. A
# tie cell on the enable would serve as well in silicon, but the sign-off
# timer takes the gate's output from its enable alone and would count the
# flops unclocked in every mode. The test enable opens the gate while the
# chains shift.
set clock_gate_master [[ord::get_db] findMaster $::env(SPARE_CLOCK_GATE)]
if {$clock_gate_master eq "NULL"} {
    stop "no master $::env(SPARE_CLOCK_GATE) for the spare clock gate"
}
lappend flop_roles clock_gate $clock_gate_master

proc row_width {roles} {
    set width 0.0
    foreach {role master} $roles {
        set width [expr {$width + [microns [$master getWidth]]}]
    }
    return $width
}

set cluster_width  [expr {max([row_width $flop_roles], [row_width $gate_roles])}]
set cluster_height [expr {2 * $row_height}]
set spacing        $::env(SPARE_SPACING)

# ------------------------------------------------------------------------------
# Rows by index
# ------------------------------------------------------------------------------

# Each row index holds the segments that the macros' halos left, as
# {x0 x1 orient}.
set row_segments {}
foreach row [$block getRows] {
    set box   [$row getBBox]
    set index [expr {int(round(([microns [$box yMin]] - $core_y0) / $row_height))}]
    dict lappend row_segments $index [list [microns [$box xMin]] [microns [$box xMax]] [$row getOrient]]
}
set row_count [expr {int(round(($core_y1 - $core_y0) / $row_height))}]

proc row_y {index} {
    expr {$::core_y0 + $index * $::row_height}
}

# Spans {x0 x1} that rows index and index + 1 both cover
proc pair_spans {index} {
    if {![dict exists $::row_segments $index] || ![dict exists $::row_segments [expr {$index + 1}]]} {
        return {}
    }
    set spans {}
    foreach lower [dict get $::row_segments $index] {
        foreach upper [dict get $::row_segments [expr {$index + 1}]] {
            set x0 [expr {max([lindex $lower 0], [lindex $upper 0])}]
            set x1 [expr {min([lindex $lower 1], [lindex $upper 1])}]
            if {$x1 - $x0 >= $::cluster_width} {
                lappend spans [list $x0 $x1]
            }
        }
    }
    return $spans
}

proc orient_of {index x} {
    foreach segment [dict get $::row_segments $index] {
        if {$x > [lindex $segment 0] - 1e-6 && $x < [lindex $segment 1] - 1e-6} {
            return [lindex $segment 2]
        }
    }
    stop "no row at index $index under x $x"
}

# ------------------------------------------------------------------------------
# Legal cluster places
# ------------------------------------------------------------------------------

# Cluster boxes so far, as {x0 y0 x1 y1}, each kept apart by the spacing
set cluster_boxes {}

proc overlaps {x y} {
    set x1 [expr {$x + $::cluster_width}]
    set y1 [expr {$y + $::cluster_height}]
    foreach box $::cluster_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 + $::spacing && $bx0 < $x1 + $::spacing && $y < $by1 + $::spacing && $by0 < $y1 + $::spacing} {
            return 1
        }
    }
    return 0
}

# The lower left corner {x row} of the free cluster place whose centre lies
# nearest to a target point, searched outward row by row
proc legal_place {target_x target_y} {
    set best      {}
    set best_dist Inf
    set centre    [expr {int(round(($target_y - $::core_y0) / $::row_height - 1))}]
    for {set step 0} {$step < 2 * $::row_count} {incr step} {
        set offset [expr {($step + 1) / 2 * ($step % 2 ? 1 : -1)}]
        set index  [expr {$centre + $offset}]
        set dy     [expr {abs([row_y [expr {$index + 1}]] - $target_y)}]
        if {$dy > $best_dist && abs($offset) > 1} {
            break
        }
        if {$index < 0 || $index + 1 >= $::row_count} {
            continue
        }
        set y [row_y $index]
        foreach span [pair_spans $index] {
            lassign $span lo hi
            set first [expr {ceil(($lo - $::core_x0) / $::site_width - 1e-6) * $::site_width + $::core_x0}]
            set last  [expr {floor(($hi - $::cluster_width - $::core_x0) / $::site_width + 1e-6) * $::site_width + $::core_x0}]
            if {$last < $first} {
                continue
            }
            set want [expr {round(($target_x - $::cluster_width / 2.0 - $::core_x0) / $::site_width) * $::site_width + $::core_x0}]
            set candidates [list [expr {min(max($want, $first), $last)}]]
            foreach box $::cluster_boxes {
                lappend candidates [expr {ceil(([lindex $box 2] + $::spacing - $::core_x0) / $::site_width + 1e-6) * $::site_width + $::core_x0}]
                lappend candidates [expr {floor(([lindex $box 0] - $::spacing - $::cluster_width - $::core_x0) / $::site_width - 1e-6) * $::site_width + $::core_x0}]
            }
            foreach x $candidates {
                if {$x < $first - 1e-6 || $x > $last + 1e-6 || [overlaps $x $y]} {
                    continue
                }
                set dist [expr {hypot($x + $::cluster_width / 2.0 - $target_x, $y + $::row_height - $target_y)}]
                if {$dist < $best_dist} {
                    set best_dist $dist
                    set best [list $x $index]
                }
            }
        }
    }
    if {$best eq ""} {
        stop [format "no free place for a spare cluster near %.1f %.1f" $target_x $target_y]
    }
    return $best
}

# ------------------------------------------------------------------------------
# Nets of each domain
# ------------------------------------------------------------------------------

proc port_net {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        stop "no net on port $port"
    }
    $bterm getNet
}

# A domain's synchronized reset is the output of its reset bridge, which
# synthesis buffers out to the registers. Each register's reset is traced back
# through the buffers, and the root that most registers reach is the domain's.
proc domain_registers {clock} {
    lmap cell [all_registers -clock $clock -cells] { sta::sta_to_db_inst $cell }
}

proc reset_root {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return NULL
}

proc domain_reset {clock} {
    set counts {}
    set leaves {}
    foreach inst [domain_registers $clock] {
        set pin [$inst findITerm RESET_B]
        if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
            continue
        }
        set root [reset_root [$pin getNet]]
        if {$root ne "NULL"} {
            dict incr counts [$root getName]
            dict lappend leaves [$root getName] $inst
        }
    }
    set best ""
    set most 0
    dict for {name count} $counts {
        if {$count > $most} {
            set best $name
            set most $count
        }
    }
    if {$best eq ""} {
        stop "no reset net among the registers of $clock"
    }
    list [$::block findNet $best] $most [dict get $leaves $best]
}

# A spare flop takes the reset net of the nearest register on that root, so
# that its reset wire stays short.
proc nearest_reset {domain x y} {
    set best NULL
    set best_dist Inf
    foreach inst [dict get $::domains $domain reset_registers] {
        lassign [$inst getLocation] rx ry
        set dist [expr {hypot([microns $rx] - $x, [microns $ry] - $y)}]
        if {$dist < $best_dist} {
            set best_dist $dist
            set best [[$inst findITerm RESET_B] getNet]
        }
    }
    return $best
}

set scan_enable [port_net $::env(SCAN_ENABLE_PORT)]
set test_enable [port_net $::env(SPARE_TEST_PORT)]
set domains {}
foreach {domain clock} {core core_clk pclk pclk} {
    lassign [domain_reset $clock] reset_net reset_loads reset_registers
    dict set domains $domain [dict create clock $clock clock_net [port_net $clock] \
        reset_net $reset_net reset_loads $reset_loads reset_registers $reset_registers]
}

# ------------------------------------------------------------------------------
# Cluster build
# ------------------------------------------------------------------------------

set spare_list {}

# The tie cell holds every data input of the cluster. Outputs stay open, and
# the flops join their domain's scan chain when the chains are stitched.
# Gates, tie cell and tie net are kept from every repair. The flops are not,
# because the scan stitch, the clock tree and hold repair must reconnect their
# pins, which a kept instance refuses; their fixed place keeps them where they
# are, and the spare count at each stage shows any other change.
proc build_cluster {domain number x index} {
    set name  [format "spare_%s_%02d" $domain $number]
    set info  [dict get $::domains $domain]
    set y     [row_y $index]
    set tie   [odb::dbNet_create $::block "${name}_low"]
    set gated [odb::dbNet_create $::block "${name}_clock"]
    set cells {}

    foreach {roles row} [list $::flop_roles $index $::gate_roles [expr {$index + 1}]] {
        set cursor $x
        foreach {role master} $roles {
            set inst [odb::dbInst_create $::block $master "${name}_$role"]
            $inst setOrient [orient_of $row $cursor]
            $inst setLocation [dbu $cursor] [dbu [row_y $row]]
            $inst setPlacementStatus FIRM
            set cursor [expr {$cursor + [microns [$master getWidth]]}]
            lappend cells $inst
        }
    }

    set enable_flop [lindex $cells 0]
    foreach inst $cells {
        set master   [[$inst getMaster] getName]
        set is_gate  [expr {$master eq $::env(SPARE_CLOCK_GATE)}]
        foreach iterm [$inst getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {[$iterm isOutputSignal]} {
                if {$master eq $::env(SPARE_TIE_CELL)} {
                    $iterm connect $tie
                } elseif {$is_gate} {
                    $iterm connect $gated
                }
                continue
            }
            switch -- $pin {
                CLK     { $iterm connect [expr {$is_gate ? [dict get $info clock_net] : $gated}] }
                RESET_B { $iterm connect [nearest_reset $domain $x $y] }
                SCE     { $iterm connect [expr {$is_gate ? $::test_enable : $::scan_enable}] }
                SCD     { $iterm connect [output_net $inst] }
                GATE    { $iterm connect [output_net $enable_flop] }
                default { $iterm connect $tie }
            }
        }
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        lappend ::spare_list [list [$inst getName] [[$inst getMaster] getName] \
            [format %.2f [microns [lindex [$inst getLocation] 0]]] [format %.2f [microns [lindex [$inst getLocation] 1]]] \
            [$inst getOrient] [dict get $info clock]]
    }
    $tie setDoNotTouch 1

    lappend ::cluster_boxes [list $x $y [expr {$x + $::cluster_width}] [expr {$y + $::cluster_height}]]
    return [list [expr {$x + $::cluster_width / 2.0}] [expr {$y + $::row_height}]]
}

# ------------------------------------------------------------------------------
# Reach of the clusters
# ------------------------------------------------------------------------------

# Row sites sampled on a coarse grid stand for every standard-cell site. Each
# sample keeps its distance to the nearest cluster.
set sample_step $::env(SPARE_SAMPLE_STEP)
set samples {}
dict for {index segments} $row_segments {
    if {$index % 3} {
        continue
    }
    set y [expr {[row_y $index] + $row_height / 2.0}]
    foreach segment $segments {
        lassign $segment x0 x1
        for {set x [expr {$x0 + $sample_step / 2.0}]} {$x < $x1} {set x [expr {$x + $sample_step}]} {
            lappend samples [list $x $y]
        }
    }
}
set reach [lrepeat [llength $samples] Inf]

proc cover {centre} {
    lassign $centre cx cy
    set index 0
    foreach sample $::samples {
        set dist [expr {hypot([lindex $sample 0] - $cx, [lindex $sample 1] - $cy)}]
        if {$dist < [lindex $::reach $index]} {
            lset ::reach $index $dist
        }
        incr index
    }
}

proc farthest {} {
    set worst 0.0
    set where {}
    set index 0
    foreach dist $::reach {
        if {$dist > $worst} {
            set worst $dist
            set where [lindex $::samples $index]
        }
        incr index
    }
    list $worst $where
}

set core_count 0

# ------------------------------------------------------------------------------
# Clusters beside units
# ------------------------------------------------------------------------------

# Beside the units where a control or report fix lands, at the centre of
# their placed cells. These and the pclk clusters come first, so that the grid
# leaves out its points near them.
proc unit_centre {unit} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match "$unit.*" [$inst getName]]} {
            set box [$inst getBBox]
            set sum_x [expr {$sum_x + [microns [$box xMin]]}]
            set sum_y [expr {$sum_y + [microns [$box yMin]]}]
            incr count
        }
    }
    if {$count == 0} {
        stop "no cells of $unit"
    }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

foreach unit $::env(SPARE_UNITS) {
    lassign [unit_centre $unit] ux uy
    lassign [legal_place $ux $uy] x index
    cover [build_cluster core $core_count $x $index]
    incr core_count
}

# ------------------------------------------------------------------------------
# Register bus clusters
# ------------------------------------------------------------------------------

# pclk clusters sit at the centres of as many groups of pclk registers,
# grouped by k-means from centres spread over the registers' order in y.
set points {}
foreach inst [domain_registers pclk] {
    lassign [$inst getLocation] px py
    lappend points [list [microns $px] [microns $py]]
}
set points [lsort -real -index 1 $points]
set group_count $::env(SPARE_CLUSTERS_PCLK)
set centres {}
for {set group 0} {$group < $group_count} {incr group} {
    lappend centres [lindex $points [expr {(2 * $group + 1) * [llength $points] / (2 * $group_count)}]]
}
for {set round 0} {$round < 50} {incr round} {
    set sums [lrepeat $group_count {0.0 0.0 0}]
    foreach point $points {
        set nearest 0
        set nearest_dist Inf
        set group 0
        foreach centre $centres {
            set dist [expr {hypot([lindex $point 0] - [lindex $centre 0], [lindex $point 1] - [lindex $centre 1])}]
            if {$dist < $nearest_dist} {
                set nearest $group
                set nearest_dist $dist
            }
            incr group
        }
        lassign [lindex $sums $nearest] sx sy count
        lset sums $nearest [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [expr {$count + 1}]]
    }
    set moved {}
    foreach sum $sums centre $centres {
        lassign $sum sx sy count
        lappend moved [expr {$count ? [list [expr {$sx / $count}] [expr {$sy / $count}]] : $centre}]
    }
    if {$moved eq $centres} {
        break
    }
    set centres $moved
}

set pclk_count 0
foreach centre $centres {
    lassign [legal_place {*}$centre] x index
    cover [build_cluster pclk $pclk_count $x $index]
    incr pclk_count
}

# ------------------------------------------------------------------------------
# Core clusters
# ------------------------------------------------------------------------------

# A triangular grid: its points are a pitch apart along x, and its lines are
# sqrt(3)/2 pitches apart with every second line shifted by half a pitch. Each
# point takes the free place nearest to it, and a point whose place lies a
# pitch or more away, or within half a pitch of a cluster, is left out.
set pitch      $::env(SPARE_PITCH)
set line_pitch [expr {$pitch * sqrt(3) / 2.0}]
set line 0
for {set gy $core_y0} {$gy < $core_y1 + $line_pitch / 2.0} {set gy [expr {$gy + $line_pitch}]} {
    set start [expr {$core_x0 + ($line % 2 ? $pitch / 2.0 : 0.0)}]
    for {set gx $start} {$gx < $core_x1 + $pitch / 2.0} {set gx [expr {$gx + $pitch}]} {
        lassign [legal_place $gx $gy] x index
        set cx [expr {$x + $cluster_width / 2.0}]
        set cy [expr {[row_y $index] + $row_height}]
        if {hypot($cx - $gx, $cy - $gy) >= $pitch} {
            continue
        }
        set crowded 0
        foreach box $cluster_boxes {
            if {hypot(([lindex $box 0] + [lindex $box 2]) / 2.0 - $cx, ([lindex $box 1] + [lindex $box 3]) / 2.0 - $cy) < $pitch / 2.0} {
                set crowded 1
            }
        }
        if {$crowded} {
            continue
        }
        cover [build_cluster core $core_count $x $index]
        incr core_count
    }
    incr line
}
set grid_count [expr {$core_count - [llength $::env(SPARE_UNITS)]}]

# The site farthest from every cluster gets one, until none lies beyond the
# reach.
set limit $::env(SPARE_REACH)
lassign [farthest] worst where
while {$worst > $limit} {
    lassign [legal_place {*}$where] x index
    set centre [build_cluster core $core_count $x $index]
    incr core_count
    if {hypot([lindex $centre 0] - [lindex $where 0], [lindex $centre 1] - [lindex $where 1]) > $limit} {
        stop [format "the site at %.1f %.1f is %.1f um from its nearest free cluster place" {*}$where $worst]
    }
    cover $centre
    lassign [farthest] worst where
}
set reach_count [expr {$core_count - $grid_count - [llength $::env(SPARE_UNITS)]}]

# ------------------------------------------------------------------------------
# Spare list and report
# ------------------------------------------------------------------------------

set list_file [open $::env(REPORTS)/spares.txt w]
puts $list_file "# Each cluster's clock gate (NAME_clock_gate) takes its enable from the output of"
puts $list_file "# NAME_flop_a, which the reset holds low, and its test enable from $::env(SPARE_TEST_PORT); a fix"
puts $list_file "# that takes a spare flop rewires that enable."
puts $list_file [format "# %-30s %-18s %10s %10s %-6s %s" instance master x_um y_um orient clock]
foreach entry $spare_list {
    puts $list_file [format "%-32s %-18s %10s %10s %-6s %s" {*}$entry]
}
close $list_file

set area 0.0
foreach entry $spare_list {
    set master [[ord::get_db] findMaster [lindex $entry 1]]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set report [open $::env(REPORTS)/spares.rpt w]
puts $report [format "%-40s %8d" "core_clk clusters on the grid" $grid_count]
puts $report [format "%-40s %8d" "core_clk clusters added for reach" $reach_count]
puts $report [format "%-40s %8d" "core_clk clusters beside units" [llength $::env(SPARE_UNITS)]]
puts $report [format "%-40s %8d" "pclk clusters" $pclk_count]
puts $report [format "%-40s %8d" "spare instances" [llength $spare_list]]
puts $report [format "%-40s %8.1f um2" "spare cell area" $area]
puts $report [format "%-40s %8.1f um" "farthest site from a cluster" $worst]
puts $report [format "%-40s %8d" "sampled sites" [llength $samples]]
dict for {domain info} $domains {
    puts $report [format "%-40s %s (%d registers)" "$domain reset root" \
        [[dict get $info reset_net] getName] [dict get $info reset_loads]]
    puts $report [format "%-40s %s" "$domain clock net" [[dict get $info clock_net] getName]]
}
close $report

write_stage
