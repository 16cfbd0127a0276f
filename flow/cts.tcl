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

# ------------------------------------------------------------------------------
# SRAM clock advance
# ------------------------------------------------------------------------------

# With the stage on, each SRAM is clocked ahead of the registers that read it
# (useful skew), and the advance is paid from its inputs' slack. Each SRAM
# gets a buffer beside its clock pins, fed from the tree net whose arrival
# leaves that buffer nearest the target: the mean latency of the SRAM's read
# registers less the advance.
set advance_stage $::env(MACRO_ADVANCE_STAGE)
if {$advance_stage ni {on off}} {
    stop "MACRO_ADVANCE_STAGE is '$advance_stage', not on or off"
}

proc pin_arrival {pin} {
    get_property $pin arrival_max_rise
}

proc read_register_latency {name} {
    set total 0.0
    set count 0
    foreach pin [get_fanout -from [get_pins $name/*DOUT*] -endpoints_only] {
        set clock_pin [get_pins -quiet [get_full_name [$pin instance]]/CLK]
        if {[llength $clock_pin]} {
            set total [expr {$total + [pin_arrival $clock_pin]}]
            incr count
        }
    }
    if {$count == 0} {
        stop "no read register clock pin behind $name"
    }
    expr {$total / $count}
}

# The nets from an SRAM's leaf up to the root, each with its driver's arrival
# and place. Upper nets lie near the leaf, since the tree clusters by place.
proc tree_taps {net} {
    set taps {}
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            break
        }
        lassign [$inst getLocation] x y
        lappend taps [list $net [pin_arrival [get_pins [$inst getName]/X]] [microns $x] [microns $y]]
        set net [[$inst findITerm A] getNet]
    }
    if {[llength $taps] == 0} {
        stop "the SRAM's clock net [$net getName] has no tree buffer"
    }
    return $taps
}

proc sram_latency {name} {
    set latency 0.0
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock == 1"] {
        set latency [expr {max($latency, [pin_arrival $pin])}]
    }
    return $latency
}

# The tap whose arrival, with the buffer and the wire to it, lands nearest
# before the SRAM's target latency
proc best_tap {taps target delay x y} {
    set best ""
    set best_error Inf
    foreach tap $taps {
        lassign $tap net arrival tap_x tap_y
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set error [expr {$target - ($arrival + $delay + $distance * $::env(MACRO_TAP_PRICE))}]
        if {$error >= 0 && $error < $best_error} {
            set best $tap
            set best_error $error
        }
    }
    # None lands in time: the tap that lands first, which the bounds then judge
    if {$best eq ""} {
        foreach tap $taps {
            lassign $tap net arrival tap_x tap_y
            set error [expr {$target - ($arrival + $delay + (abs($tap_x - $x) + abs($tap_y - $y)) * $::env(MACRO_TAP_PRICE))}]
            if {$best eq "" || $error > $best_error} {
                set best $tap
                set best_error $error
            }
        }
    }
    return $best
}

# Every SRAM clock pin hangs on a clock net of the tree, with or without the
# stage.
set sram_clock_pins 0
foreach name $macro_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
            incr sram_clock_pins
        }
    }
}
if {$sram_clock_pins != $::env(MACRO_CLOCK_PINS)} {
    stop "$sram_clock_pins SRAM clock pins on the tree, not $::env(MACRO_CLOCK_PINS)"
}

if {$advance_stage eq "on"} {
    estimate_parasitics -placement
    # Nets are named apart from the cells that drive them, since a netlist
    # holds a name once.
    set clock_port_net [[$block findBTerm $::env(MACRO_CLOCK_PORT)] getNet]
    set advance_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
    set advances       {}
    set targets        {}
    foreach name $macro_cells {
        dict set targets $name [expr {[read_register_latency $name] - $::env(MACRO_ADVANCE)}]
    }
    foreach name $macro_cells {
        set net  [odb::dbNet_create $block "${name}_advanced_clock"]
        $net setSigType CLOCK
        set taps {}
        foreach iterm [[$block findInst $name] getITerms] {
            set leaf [$iterm getNet]
            if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK" || [$iterm isOutputSignal]} {
                continue
            }
            if {$taps eq ""} {
                set taps [tree_taps $leaf]
            }
            $iterm disconnect
            $iterm connect $net
            lassign [$iterm getAvgXY] found pin_x pin_y
        }
        set buffer [odb::dbInst_create $block $advance_master "${name}_clock_advance"]
        $buffer setLocation [expr {round($pin_x)}] [dbu [expr {[microns $pin_y] - $::env(MACRO_HALO) / 2.0}]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm X] connect $net
        set target [dict get $targets $name]
        dict set advances $name [dict create buffer $buffer target $target delay $::env(MACRO_BUFFER_DELAY) \
            x [microns $pin_x] y [microns $pin_y] taps $taps tap ""]
    }
    global_connect
    detailed_placement

    # The tap is chosen to land at or before the target. The SRAM's latency is
    # then measured, and delay buffers go in at the tap, one a round, until it
    # comes within the spread of the target.
    dict for {name info} $advances {
        set tap [best_tap [dict get $info taps] [dict get $info target] [dict get $info delay] [dict get $info x] [dict get $info y]]
        dict set advances $name tap $tap
        dict set advances $name delays 0

        # Repeaters from the tap's driver to the SRAM's buffer, so that the edge
        # stays sharp over the long wire
        lassign [lrange $tap 2 3] x0 y0
        set x1 [dict get $info x]
        set y1 [expr {[dict get $info y] - $::env(MACRO_HALO) / 2.0}]
        set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $::env(MACRO_REPEATER_STEP)))}]
        set head  [dict get $info buffer]
        for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
            set share    [expr {double($step) / $steps}]
            set repeater [odb::dbInst_create $block $advance_master "${name}_clock_repeater_$step"]
            set net      [odb::dbNet_create $block "${name}_repeated_clock_$step"]
            $net setSigType CLOCK
            $repeater setLocation [dbu [expr {$x0 + ($x1 - $x0) * $share}]] [dbu [expr {$y0 + ($y1 - $y0) * $share}]]
            $repeater setPlacementStatus PLACED
            [$repeater findITerm X] connect $net
            [$head findITerm A] connect $net
            set head $repeater
        }
        [$head findITerm A] connect [lindex $tap 0]
        dict set advances $name head $head
        dict set advances $name repeaters [expr {$steps - 1}]
    }
    global_connect
    detailed_placement
    set delay_master [[ord::get_db] findMaster $::env(MACRO_DELAY_BUFFER)]
    for {set round 1} {$round <= $::env(MACRO_TAP_ROUNDS)} {incr round} {
        estimate_parasitics -placement
        set added 0
        dict for {name info} $advances {
            set target [expr {[read_register_latency $name] - $::env(MACRO_ADVANCE)}]
            dict set advances $name target $target
            set error [expr {$target - [sram_latency $name]}]
            if {$error <= $::env(MACRO_ADVANCE_SPREAD)} {
                continue
            }
            set head   [dict get $info head]
            set input  [$head findITerm A]
            set tap    [$input getNet]
            set count  [expr {[dict get $info delays] + 1}]
            set delay  [odb::dbInst_create $block $delay_master "${name}_clock_delay_$count"]
            set net    [odb::dbNet_create $block "${name}_delayed_clock_$count"]
            $net setSigType CLOCK
            lassign [$head getLocation] x y
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            $input disconnect
            $input connect $net
            [$delay findITerm X] connect $net
            [$delay findITerm A] connect $tap
            dict set advances $name head $delay
            dict set advances $name delays $count
            incr added
        }
        if {$added == 0} {
            break
        }
        global_connect
        detailed_placement
    }
    estimate_parasitics -placement

    set advance_report [open $::env(REPORTS)/clock_advance.rpt w]
    puts $advance_report [format "%-26s %-26s %8s %9s %6s %8s %8s %8s %8s" SRAM "tree net" tap repeaters delays target latency readers advance]
    set outside {}
    dict for {name info} $advances {
        set tap     [dict get $info tap]
        set latency [sram_latency $name]
        set readers [read_register_latency $name]
        set advance [expr {$readers - $latency}]
        puts $advance_report [format "%-26s %-26s %8.3f %9d %6d %8.3f %8.3f %8.3f %8.3f" $name [[lindex $tap 0] getName] \
            [lindex $tap 1] [dict get $info repeaters] [dict get $info delays] [dict get $info target] $latency $readers $advance]
        if {$advance < $::env(MACRO_ADVANCE_MIN) || $advance > $::env(MACRO_ADVANCE_MAX)} {
            lappend outside [format "%s %.3f ns" $name $advance]
        }
    }
    close $advance_report
    if {[llength $outside]} {
        stop "SRAM clock advance outside $::env(MACRO_ADVANCE_MIN) to $::env(MACRO_ADVANCE_MAX) ns: [join $outside {, }]"
    }
} else {
    # The report says that the stage is off and gives each SRAM's clock
    # latency beside its read registers' for the record, held to no bound.
    estimate_parasitics -placement
    set advance_report [open $::env(REPORTS)/clock_advance.rpt w]
    puts $advance_report "SRAM clock advance off (MACRO_ADVANCE_STAGE = off)"
    puts $advance_report "The SRAMs take their clock from the tree, and no advance is judged."
    puts $advance_report [format "%-26s %8s %8s %8s" SRAM latency readers skew]
    foreach name $macro_cells {
        set latency [sram_latency $name]
        set readers [read_register_latency $name]
        puts $advance_report [format "%-26s %8.3f %8.3f %8.3f" $name $latency $readers [expr {$readers - $latency}]]
    }
    close $advance_report
    puts "SRAM clock advance off, see $::env(REPORTS)/clock_advance.rpt"
}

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
