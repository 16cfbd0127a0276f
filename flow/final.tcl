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
