# ==============================================================================
# clock_report.tcl        Clock insertion delay, skew and utilization
# ==============================================================================

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

proc stop {message} {
    puts "ERROR: $message"
    exit 1
}

foreach name {TECH_TCL LAYOUT_DEF LAYOUT_SPEF CORNER CLOCK_SDC REPORT UTILIZATION_MIN UTILIZATION_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
foreach name {TECH_TCL LAYOUT_DEF LAYOUT_SPEF CLOCK_SDC} {
    if {![file isfile $::env($name)]} {
        stop "no $name file $::env($name)"
    }
}

# ------------------------------------------------------------------------------
# Layout, one corner and parasitics
# ------------------------------------------------------------------------------

source $::env(TECH_TCL)
set corner $::env(CORNER)
if {![info exists cell_lib_$corner]} {
    stop "no Liberty for corner $corner"
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty [set cell_lib_$corner]
foreach lib [set macro_libs_$corner] {
    read_liberty $lib
}
read_def $::env(LAYOUT_DEF)

set clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
read_spef $::env(LAYOUT_SPEF)

# Insertion delay is given without the sign-off derates, which would only
# scale it.
unset_timing_derate

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# A driver without parasitics is allowed only on a net that nothing reads
# (unused macro outputs and ignored input bits). Any other means the SPEF does
# not belong to this layout.
proc net_loads {driver} {
    set slash [string last / $driver]
    if {$slash < 0} {
        set net [[$::block findBTerm $driver] getNet]
    } else {
        set inst [$::block findInst [string range $driver 0 [expr {$slash - 1}]]]
        set net  [[$inst findITerm [string range $driver [expr {$slash + 1}] end]] getNet]
    }
    if {$net eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    expr {$loads + [llength [$net getBTerms]] - ($slash < 0)}
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [lrange [split [string trim $annotation] "\n"] 1 end] {
    set driver [string trim $line]
    if {[string match "Found *" $driver] || $driver eq ""} {
        continue
    }
    if {[net_loads $driver] > 0} {
        incr unannotated
        if {$unannotated <= 10} {
            puts "no parasitics on the net of $driver"
        }
    }
}
if {$unannotated} {
    stop "$unannotated loaded nets have no parasitics in $::env(LAYOUT_SPEF)"
}

# ------------------------------------------------------------------------------
# Arrival at every clock sink
# ------------------------------------------------------------------------------

# Sinks are the clock pins of flops and macros. A sink that no clock reaches,
# or whose arrival is missing, stops the report.
set rows  {}
set sinks 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set groups {flops {} macros {}}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set name    [get_full_name $pin]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || $arrival < 0.0 || $arrival > 1.0e6} {
            stop "$name has no arrival of $clock"
        }
        set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
        if {$inst eq "NULL"} {
            stop "$name has no instance in the layout"
        }
        set group [expr {[[$inst getMaster] isBlock] ? "macros" : "flops"}]
        dict lappend groups $group $arrival
        incr sinks
    }
    if {[llength [dict get $groups flops]] == 0} {
        stop "$clock reaches no flop"
    }
    set kinds flops
    if {[llength [dict get $groups macros]]} {
        dict set groups all [concat [dict get $groups flops] [dict get $groups macros]]
        lappend kinds macros all
    }
    foreach group $kinds {
        set arrivals [dict get $groups $group]
        set low  [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
        lappend rows [list $clock $group [llength $arrivals] $low $mean $high [expr {$high - $low}]]
    }
}

set registers [llength [all_registers -clock_pins -edge_triggered]]
if {$sinks != $registers} {
    stop "[expr {$registers - $sinks}] of $registers register clock pins are reached by no clock"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

# Standard cells and macros over the core, fill and decap cells (LEF class
# CORE SPACER) left out
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low         $::env(UTILIZATION_MIN)
set high        $::env(UTILIZATION_MAX)
set verdict     [expr {$low <= $utilization && $utilization <= $high ? "PASS" : "FAIL"}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set report [open $::env(REPORT) w]
puts $report "Clock insertion delay, skew and utilization at the $corner corner"
puts $report ""
puts $report [format "%-12s %s" "layout" $::env(LAYOUT_DEF)]
puts $report [format "%-12s %s" "parasitics" $::env(LAYOUT_SPEF)]
puts $report [format "%-12s %s" "constraints" $::env(CLOCK_SDC)]
puts $report ""
puts $report "Insertion delay is the rising arrival at each sink, without derates. Skew is"
puts $report "the largest minus the smallest insertion delay of the group."
puts $report ""
puts $report [format "%-10s %-7s %6s %9s %9s %9s %9s   %s" clock sinks count "min ns" "mean ns" "max ns" "skew ns" limit]
foreach row $rows {
    lassign $row clock group count low_ns mean_ns high_ns skew_ns
    puts $report [format "%-10s %-7s %6d %9.3f %9.3f %9.3f %9.3f   %s" \
        $clock $group $count $low_ns $mean_ns $high_ns $skew_ns "no limit"]
}
puts $report ""
puts $report [format "%-24s %12.1f um2" "standard cells" $cell_area]
puts $report [format "%-24s %12.1f um2" "macros" $macro_area]
puts $report [format "%-24s %12.1f um2" "core" $core_area]
puts $report [format "%-24s %12.2f %%     limit %g to %g %%   %s" "utilization" $utilization $low $high $verdict]
close $report

if {$verdict ne "PASS"} {
    puts "ERROR: utilization [format %.2f $utilization]% is outside $low to $high%"
    exit 1
}
