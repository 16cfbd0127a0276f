# ==============================================================================
# fix.tcl        Abort interrupt wired from spares, metal layers only
# ==============================================================================

set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl

set reports $::env(REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# ECO list
# ------------------------------------------------------------------------------

# Each row names a cell pin and the net that it takes. An output pin that
# already drives a net (a spare flop's scan hop) keeps it under the new name;
# an open output gets a new net. Every other net that a row names must exist.
set rows {}
set file [open $::env(ECO_LIST)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        stop "the ECO list names $inst_name, which the database does not hold"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        stop "$inst_name has no pin $pin_name"
    }
    lappend rows [list $inst $iterm $net_name]
}
close $file
if {[llength $rows] == 0} {
    stop "the ECO list is empty"
}

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $state
}
set cells_before [cell_state]

set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)
foreach layer {Metal2 Metal3 Metal4 Metal5} {
    set_global_routing_layer_adjustment $layer $::env(GRT_ADJUST_[string toupper $layer])
}
global_route -start_incremental

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

set touched {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched [$net getName] $net
    }
}

# The spares and their tie nets are dont_touch, so that no repair takes them.
# The marks are lifted for the edit and put back after it.
set held_insts {}
set held_nets  {}
foreach row $rows {
    set inst [lindex $row 0]
    if {[$inst isDoNotTouch]} {
        dict set held_insts [$inst getName] $inst
        $inst setDoNotTouch 0
    }
    set net [[lindex $row 1] getNet]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        dict set held_nets [$net getName] $net
        $net setDoNotTouch 0
    }
}

# Outputs first, so that the inputs find their nets
set log [open $reports/fix.connections.rpt w]
foreach row $rows {
    lassign $row inst iterm net_name
    if {![$iterm isOutputSignal]} {
        continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
        if {[$net getName] ne $net_name} {
            if {[$block findNet $net_name] ne "NULL"} {
                stop "net $net_name exists already"
            }
            puts $log "rename  [$net getName] -> $net_name"
            $net rename $net_name
        }
    } else {
        if {[$block findNet $net_name] ne "NULL"} {
            stop "net $net_name exists already"
        }
        set net [odb::dbNet_create $block $net_name]
        $iterm connect $net
        puts $log "create  $net_name at [$inst getName]/[[$iterm getMTerm] getName]"
    }
    touch $net
}

foreach row $rows {
    lassign $row inst iterm net_name
    if {[$iterm isOutputSignal]} {
        continue
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        stop "net $net_name, named for [$inst getName]/[[$iterm getMTerm] getName], does not exist"
    }
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getSigType] in {POWER GROUND}} {
        stop "[$inst getName]/[[$iterm getMTerm] getName] is a supply pin"
    }
    touch $old
    $iterm disconnect
    $iterm connect $net
    touch $net
    puts $log [format "connect %s/%s  %s -> %s" [$inst getName] [[$iterm getMTerm] getName] \
        [expr {$old eq "NULL" ? "open" : [$old getName]}] $net_name]
}
close $log

dict for {name inst} $held_insts {
    $inst setDoNotTouch 1
}
dict for {name net} $held_nets {
    $net setDoNotTouch 1
}

dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Antennas are cured by metal bridges alone, since a diode or a repeater would
# be a new cell in the base layers.
detailed_route \
    -bottom_routing_layer $::env(SIGNAL_LAYER_LOW) \
    -top_routing_layer    $::env(SIGNAL_LAYER_HIGH) \
    -droute_end_iter      $::env(DRT_END_ITER) \
    -bridge_antennas \
    -output_drc           $reports/fix.drc.rpt \
    -verbose 1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# No cell may be added, removed, resized, moved or unfixed.
set cells_after [cell_state]
set changed 0
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "cell removed: $name"
        incr changed
    } elseif {[dict get $cells_after $name] ne $state} {
        puts "cell changed: $name $state -> [dict get $cells_after $name]"
        incr changed
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "cell added: $name"
        incr changed
    }
}
if {$changed} {
    stop "$changed cells were added, removed or changed"
}

drt::check_drc -output_file $reports/fix.check_drc.rpt
set markers  [count_markers $reports/fix.check_drc.rpt]
set antennas [check_antennas -report_file $reports/fix.antenna.rpt]

set summary [open $reports/fix.summary.rpt w]
puts $summary [format "%-24s %9d" "ECO list rows" [llength $rows]]
puts $summary [format "%-24s %9d" "nets routed anew" [dict size $touched]]
puts $summary [format "%-24s %9d" "router markers" $markers]
puts $summary [format "%-24s %9d" "antenna violations" $antennas]
close $summary

if {$markers || $antennas} {
    stop "the fix leaves $markers router markers and $antennas antenna violations"
}

write_db $::env(OUT_DB)
