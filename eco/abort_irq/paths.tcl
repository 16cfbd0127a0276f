# ==============================================================================
# paths.tcl        Timing of the paths that the fix made
# ==============================================================================

set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl

set top    $::env(DESIGN_TOP)
set folder $::env(FIX_FINAL)
foreach corner $corners {
    read_spef -corner $corner $folder/$top.$corner.spef
}

# Paths through the fix's new nets and into the spare flops that it took
set nets  [get_nets -quiet u_regs.eco.*]
set flops {}
set file [open $::env(ECO_LIST)]
while {[gets $file line] >= 0} {
    if {[regexp {^(spare_\S+_flop_\S+)\s+D\s} $line -> name]} {
        lappend flops $name
    }
}
close $file
if {[llength $nets] == 0 || [llength $flops] == 0} {
    stop "no net or flop of the fix found"
}
set ends [get_pins -of_objects [get_cells $flops] -filter "direction == input"]

set path $::env(REPORTS)/fix.paths.rpt
set out [open $path w]
close $out
foreach {corner side} {slow max fast min} {
    report_checks -through $nets -path_delay $side -scenes $corner -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 3 >> $path
    report_checks -to $ends -path_delay $side -scenes $corner -group_path_count 20 \
        -endpoint_path_count 1 -format end -digits 3 >> $path
    report_checks -through $nets -path_delay $side -scenes $corner -fields {slew cap fanout} \
        -digits 3 >> $path
}
