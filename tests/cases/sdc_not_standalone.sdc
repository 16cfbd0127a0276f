# ==============================================================================
# sdc_not_standalone.sdc        Bad input: constraints that need Tcl
# ==============================================================================

# A helper file, a variable and a computed budget, as the flow's own
# constraint files use them. The standalone check must fail on all three.
set core_clk_period 10.0
source constraints/clocks.sdc

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_input_delay -clock core_clk -max [expr {0.4 * $core_clk_period}] [get_ports {scan_in[0]}]
