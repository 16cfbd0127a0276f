# ==============================================================================
# memory_paths.tcl        SRAM read and input paths, one mode and corner
# ==============================================================================

set corners $::env(CORNER)
set clock_tree_built 1
source flow/load.tcl
read_spef $::env(SPEF_DIR)/$::env(DESIGN_TOP).$corners.spef

# Read paths start at the SRAMs, input paths end at them
set srams [get_cells $macro_cells]
set mode $::env(MODE)
set out [open $::env(REPORTS)/memory_paths.$mode.$corners.rpt w]
puts $out "SRAM clock advance stage: $::env(MACRO_ADVANCE_STAGE)"
puts $out [format "%-6s %-6s %-6s %-6s %10s  %s" mode corner path check "slack ns" "worst path"]
foreach {name from to} [list read $srams {} input {} $srams] {
    foreach {check side} {setup max hold min} {
        set args [list -path_delay $side -group_path_count 1]
        if {$from ne ""} { lappend args -from $from }
        if {$to ne ""} { lappend args -to $to }
        set path [lindex [find_timing_paths {*}$args] 0]
        # Test mode holds the SRAMs disabled, and case analysis may leave a
        # kind of path with none to time in the shift mode alone.
        if {$path eq "" && $mode eq "shift"} {
            puts $out [format "%-6s %-6s %-6s %-6s %10s  %s" $mode $corners $name $check none "no path in this mode"]
            continue
        }
        if {$path eq ""} {
            close $out
            stop "no $check path for the SRAM $name paths at $corners"
        }
        puts $out [format "%-6s %-6s %-6s %-6s %10.3f  %s -> %s" $mode $corners $name $check [expr {[$path slack] * 1e9}] \
            [get_full_name [[$path startpoint] instance]] [get_full_name [$path pin]]]
    }
}
close $out
