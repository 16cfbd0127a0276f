# ==============================================================================
# final.tcl        Final layout, netlist, constraints and parasitics
# ==============================================================================

set corners {slow fast}
set clock_tree_built 1
source flow/load.tcl

set out $::env(FINAL_DIR)
set top $::env(DESIGN_TOP)
file mkdir $out

# ------------------------------------------------------------------------------
# Layout and netlist
# ------------------------------------------------------------------------------

write_def $out/$top.def
write_verilog -remove_cells $::env(FILL_CELLS) $out/$top.v

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The spare list for a later metal-only fix: each spare's master, place and
# the clock of its cluster
set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(core|pclk)_} [$inst getName] -> domain]} {
        lassign [$inst getLocation] x y
        lappend spares [list [$inst getName] [[$inst getMaster] getName] [format %.2f [microns $x]] \
            [format %.2f [microns $y]] [$inst getOrient] [dict get {core core_clk pclk pclk} $domain]]
    }
}
if {[llength $spares] == 0} {
    stop "the layout holds no spare cell"
}
set file [open $out/$top.spares.txt w]
puts $file "# Spare cells of $top, written by the final layout stage"
puts $file "# Each cluster's clock gate (NAME_clock_gate) takes its enable from the output of"
puts $file "# NAME_flop_a, which the reset holds low, and its test enable from scan_en; a fix"
puts $file "# that takes a spare flop rewires that enable."
puts $file [format "# %-30s %-18s %10s %10s %-6s %s" instance master x_um y_um orient clock]
foreach entry [lsort -dictionary -index 0 $spares] {
    puts $file [format "%-32s %-18s %10s %10s %-6s %s" {*}$entry]
}
close $file

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

# Written with the port budgets resolved against this tree, so that the copies
# stand alone, without the procedures that the constraint files source. The
# shift mode is read last, after the functional checks below.
write_sdc $out/$top.func.sdc

# ------------------------------------------------------------------------------
# Parasitics and final timing
# ------------------------------------------------------------------------------

extract_corners $out {slow typ fast}
check_constraints final
report_stage final

foreach corner $corners {
    report_checks -path_delay min -to [get_cells $macro_cells] -scenes $corner -group_path_count 10 \
        -format end > $::env(REPORTS)/final.sram_hold_$corner.rpt
}

read_sdc -mode shift constraints/shift.sdc
write_sdc -mode shift $out/$top.shift.sdc
