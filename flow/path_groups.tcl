# ==============================================================================
# path_groups.tcl        Failing setup endpoints by path group
# ==============================================================================

if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
source flow/load.tcl

if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
    set clock_tree_built 1
    read_sdc $::env(FLOW_SDC)
}
if {[info exists ::env(SPEF_DIR)] && $::env(SPEF_DIR) ne ""} {
    read_spef $::env(SPEF_DIR)/$::env(DESIGN_TOP).slow.spef
} else {
    set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)
    estimate_parasitics -placement
}

# Groups in order of precedence: a path goes to the first group whose start or
# end pattern it matches.
set groups {
    {memory_read     {u_capture_ram_*.u_sram u_bins.u_bank_*.u_sram} {}}
    {memory_input    {} {u_capture_ram_*.u_sram u_bins.u_bank_*.u_sram}}
    {clock_gate      {} {*_gate* *clock_gate* *clkgate* *_cg_*}}
    {crossing        {} {*_sync.* *u_stage_1*}}
    {port_in         {PORT} {}}
    {port_out        {} {PORT}}
    {list_insert     {} {u_list.*}}
    {combiner        {} {u_combiner.*}}
    {detector        {} {u_detector.*}}
    {correlator      {} {u_correlator.* u_window.*}}
    {accumulator     {} {u_bins.*}}
    {capture         {} {u_capture.* u_capture_ram_*}}
    {other           {} {*}}
}

proc point_name {pin} {
    if {[$pin is_top_level_port]} {
        return PORT
    }
    return [get_full_name [$pin instance]]
}

proc group_of {start end} {
    foreach group $::groups {
        lassign $group name start_patterns end_patterns
        foreach pattern $start_patterns {
            if {[string match $pattern $start]} { return $name }
        }
        foreach pattern $end_patterns {
            if {$pattern eq "PORT" && $end eq "PORT"} { return $name }
            if {$pattern ne "PORT" && $end ne "PORT" && [string match $pattern $end]} { return $name }
        }
    }
    return other
}

set limit [expr {[info exists ::env(PATH_LIMIT)] ? $::env(PATH_LIMIT) : 20000}]
set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 \
    -slack_max $::env(SLACK_BELOW) -sort_by_slack]

array set count {}
array set worst {}
array set worst_path {}
foreach path $paths {
    set start [point_name [$path startpoint]]
    set end   [point_name [$path pin]]
    set slack [$path slack]
    set group [group_of $start $end]
    incr count($group)
    if {![info exists worst($group)] || $slack < $worst($group)} {
        set worst($group) $slack
        set worst_path($group) [list $start [get_full_name [$path pin]]]
    }
}

set out [open $::env(REPORTS)/$::env(GROUP_REPORT) w]
puts $out [format "%-14s %8s %10s  %s" group endpoints "worst ns" "worst path"]
foreach group $groups {
    set name [lindex $group 0]
    if {![info exists count($name)]} {
        continue
    }
    puts $out [format "%-14s %8d %10.3f  %s -> %s" $name $count($name) \
        [expr {$worst($name) * 1e9}] {*}$worst_path($name)]
}
puts $out [format "%-14s %8d" total [llength $paths]]
close $out
