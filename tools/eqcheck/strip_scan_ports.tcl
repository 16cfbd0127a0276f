# ==============================================================================
# strip_scan_ports.tcl        Netlist copy without scan outputs
# ==============================================================================

# The scan outputs are tied low in the RTL and driven by the chains in the
# layout, so both sides of the equivalence check are compared without them.
source $::env(TECH_TCL)

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_liberty $cell_lib_slow
foreach lib $macro_libs_slow {
    read_liberty $lib
}
read_verilog $::env(IN_NETLIST)
link_design $::env(DESIGN_TOP)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(OUT_NETLIST)
