# ==============================================================================
# clocks.sdc        Clocks, margins and port drive for both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
create_clock -name pclk     -period $pclk_period     [get_ports pclk]

set_clock_uncertainty -setup 0.30 [get_clocks core_clk]
set_clock_uncertainty -setup 0.60 [get_clocks pclk]
set_clock_uncertainty -hold  0.05 [get_clocks {core_clk pclk}]

# Clocks are ideal until the tree is built, propagated from then on.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
# Clock arrival for port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set core_clk_edge [at_mean_arrival core_clk]
set pclk_edge     [at_mean_arrival pclk]
