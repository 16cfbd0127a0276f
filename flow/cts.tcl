# ==============================================================================
# cts.tcl        Clock trees, scan enable tree and timing repair
# ==============================================================================

set corners {slow fast}
source flow/load.tcl

set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -buf_list             $::env(CTS_BUFFERS) \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -max_skew             $::env(CTS_MAX_SKEW)

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc is_clock_net {net} {
    if {[$net getSigType] eq "CLOCK"} {
        return 1
    }
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return 1
        }
    }
    return 0
}

# The tree builder can leave a gate of a few registers without a tree of its
# own. Sign-off holds clock nets to the Liberty fanout limit too, so such a net
# stops the stage.
foreach net [$block getNets] {
    if {[is_clock_net $net] && [llength [net_loads $net]] > $::env(CTS_CLUSTER_SIZE)} {
        stop "clock net [$net getName] drives [llength [net_loads $net]] pins"
    }
}

# ------------------------------------------------------------------------------
# Constraints behind the tree
# ------------------------------------------------------------------------------

set clock_tree_built 1
read_sdc $::env(FLOW_SDC)
widen_sram_hold

# ------------------------------------------------------------------------------
# Scan enable tree
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop and the clock gates' test enables. The
# buffers that placement repair strung on it are taken out, and a tree is
# built by location: each buffer drives at most the fanout limit of pins that
# lie close together, and each level groups the buffers of the level below.
proc is_repeater {inst} {
    regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]
}

proc driven_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set port_net    [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set port_loads  [net_loads $port_net]
if {[llength $port_loads] != 1 || ![is_repeater [[lindex $port_loads 0] getInst]]} {
    stop "$::env(SCAN_ENABLE_PORT) has no port buffer of its own"
}
set port_buffer [[lindex $port_loads 0] getInst]
set tree_root   [driven_net $port_buffer]

set leaves     {}
set old_cells  {}
set open_nets  [list [list $tree_root 0]]
while {[llength $open_nets]} {
    set open_nets [lassign $open_nets entry]
    lassign $entry net inverted
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend old_cells $inst
            lappend open_nets [list [driven_net $inst] [expr {$inverted ^ [string match *_inv_* [[$inst getMaster] getName]]}]]
        } elseif {$inverted} {
            stop "[$inst getName] reads scan enable inverted"
        } else {
            lappend leaves $iterm
        }
    }
}

foreach iterm $leaves {
    $iterm disconnect
}
foreach inst $old_cells {
    set net [driven_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# Sinks are {x y iterm}. A group is cut in two across its longer side, at a
# multiple of the fanout limit, until every part fits one buffer.
proc split_sinks {sinks limit} {
    set count [llength $sinks]
    if {$count <= $limit} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $sinks]
    set groups [expr {($count + $limit - 1) / $limit}]
    set cut    [expr {($groups / 2) * $limit}]
    concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] \
           [split_sinks [lrange $sorted $cut end] $limit]
}

set limit   $::env(CTS_CLUSTER_SIZE)
set sinks   [lmap iterm $leaves { list {*}[center [$iterm getInst]] $iterm }]
set level   0
set created 0
while {[llength $sinks] > $limit} {
    incr level
    set master [[ord::get_db] findMaster [lindex $::env(SCAN_TREE_BUFFERS) [expr {min($level, [llength $::env(SCAN_TREE_BUFFERS)]) - 1}]]]
    set next {}
    foreach group [split_sinks $sinks $limit] {
        incr created
        set buffer [odb::dbInst_create $block $master "scan_enable_buffer_${level}_$created"]
        set net    [odb::dbNet_create $block "scan_enable_${level}_$created"]
        set x [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 0 }]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / double([llength $group]))}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        foreach sink $group {
            [lindex $sink 2] connect $net
        }
        lappend next [list $x $y [$buffer findITerm A]]
    }
    set sinks $next
}
foreach sink $sinks {
    [lindex $sink 2] connect $tree_root
}
global_connect

set report [open $::env(REPORTS)/scan_enable_tree.rpt w]
puts $report [format "%-32s %6d" "pins on scan enable" [llength $leaves]]
puts $report [format "%-32s %6d" "placement buffers removed" [llength $old_cells]]
puts $report [format "%-32s %6d" "tree buffers" $created]
puts $report [format "%-32s %6d" "tree levels" $level]
close $report

detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports and outputs
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints cts
report_cts -out_file $::env(REPORTS)/cts.rpt
report_stage cts

foreach corner $corners {
    report_checks -path_delay min -to [get_cells $macro_cells] -scenes $corner -group_path_count 10 \
        -format end > $::env(REPORTS)/cts.sram_hold_$corner.rpt
}

write_stage
