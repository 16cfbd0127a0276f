# ==============================================================================
# clock_sdc_no_pclk.sdc        Functional constraints that leave pclk out
# ==============================================================================

set_case_analysis 0 [get_ports test_mode]

create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_propagated_clock [all_clocks]
