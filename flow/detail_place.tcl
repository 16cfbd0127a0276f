# ==============================================================================
# detail_place.tcl        Port buffers, repair and detailed placement
# ==============================================================================

source flow/load.tcl

set_routing_layers -signal $::env(SIGNAL_LAYER_LOW)-$::env(SIGNAL_LAYER_HIGH)
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

buffer_ports
repair_design
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI

# ------------------------------------------------------------------------------
# Legal placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        stop "power grid of $net: $message"
    }
}

# ------------------------------------------------------------------------------
# Timing at the slow corner
# ------------------------------------------------------------------------------

estimate_parasitics -placement
check_constraints detail_place

set reports $::env(REPORTS)
report_checks -path_delay max -group_path_count $::env(REPORT_PATHS) -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count $::env(REPORT_PATHS) -sort_by_slack \
    -fields {slew cap input_pins fanout} -digits 3 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt

set summary [open $reports/timing_summary.rpt w]
puts $summary [format "%-24s %10.3f ns" "setup WNS"  [sta::worst_slack -max]]
puts $summary [format "%-24s %10.3f ns" "setup TNS"  [sta::total_negative_slack -max]]
puts $summary [format "%-24s %10.3f ns" "hold WNS"   [sta::worst_slack -min]]
puts $summary [format "%-24s %10.3f ns" "hold TNS"   [sta::total_negative_slack -min]]
foreach clock {core_clk pclk} {
    puts $summary [format "%-24s %10d" "registers on $clock" [llength [all_registers -clock $clock -cells]]]
}
set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
foreach master [lsort [dict keys $masters]] {
    if {[string match sg13g2_sdf* $master] || [string match *gcp* $master]} {
        puts $summary [format "%-24s %10d" $master [dict get $masters $master]]
    }
}
puts $summary [format "%-24s %10d" "loads on the scan_en port" [llength [get_pins -of_objects [get_nets $::env(SCAN_ENABLE_PORT)] -filter "direction == input"]]]
close $summary
report_design_area

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

write_stage
write_def $::env(OUT_DEF)
write_verilog $::env(OUT_NETLIST)
