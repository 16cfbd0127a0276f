# ==============================================================================
# synth.tcl        Synthesis of the cell searcher (gatesyn)
# ==============================================================================

set out $::env(SYNTH_OUT)
set_thread_count $::env(THREADS)
source $::env(TECH_TCL)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first library sets the units, and the macros come last.
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# Scan flops are swapped in by the layout, clock gates come from the RTL and
# from gating below, and the rest are physical, tri-state or hold-only cells.
set_dont_use {
    sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_*
    sg13g2_lgcp_* sg13g2_sighold
    sg13g2_dfrbp_2 sg13g2_dfrbpq_2
    sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlygate4sd*
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ------------------------------------------------------------------------------
# Registers and hierarchy
# ------------------------------------------------------------------------------

# Registers pair by name with the RTL and hold their own polarity, so that the
# equivalence and RTL checks see every register of the source.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the cell count, with logic optimised across them.
set_keep_hierarchy -all -across

# ------------------------------------------------------------------------------
# Sources and constraints
# ------------------------------------------------------------------------------

set includes {}
foreach folder $::env(RTL_INCLUDES) {
    lappend includes -include $folder
}
read_rtl -top $::env(DESIGN_TOP) {*}$includes {*}$::env(RTL_FILES)
link_design

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ------------------------------------------------------------------------------
# Clock gating
# ------------------------------------------------------------------------------

# Instantiated gates stay even where their enable is constant.
set rtl_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "clock gates instantiated in the RTL: [llength $rtl_gates]"
if {[llength $rtl_gates]} {
    set_dont_touch $rtl_gates
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(CLOCK_GATE_MIN_BITS)

# ------------------------------------------------------------------------------
# Build and write
# ------------------------------------------------------------------------------

synthesize -effort medium -stages $out/stages
write_hints $out/hints

report_results                > $out/results.rpt
report_cell_usage             > $out/cells_by_module.rpt
report_cell_usage -flat       > $out/cells.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_self_check             > $out/self_check.rpt
write_register_record -flat     $out/registers.tsv

write_netlist -flat -paths $out/$::env(DESIGN_TOP).v
