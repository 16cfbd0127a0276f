# ==============================================================================
# shift.sdc        Scan shift mode constraints
# ==============================================================================

set core_clk_period 40.0
set pclk_period     40.0

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Shift mode holds scan_en at one: every flop takes its scan input and every
# clock gate is open through its test enable.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test_mode at one: reset synchronizers are bypassed and the
# SRAMs are held disabled.
set_case_analysis 1 [get_ports test_mode]

source constraints/clocks.sdc

# ------------------------------------------------------------------------------
# Ports (40% of the clock)
# ------------------------------------------------------------------------------

set core_share [expr {0.4 * $core_clk_period}]
set pclk_share [expr {0.4 * $pclk_period}]

set core_inputs  [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid m_axis_report_tready
                             scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_axis_sample_tready m_axis_report_tdata[*] m_axis_report_tvalid m_axis_report_tlast
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*] scan_in[7]}]
set pclk_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq scan_out[7]}]

set_input_delay  {*}$core_clk_edge -max $core_share $core_inputs
set_input_delay  {*}$core_clk_edge -min 0.0         $core_inputs
set_output_delay {*}$core_clk_edge -max $core_share $core_outputs
set_output_delay {*}$core_clk_edge -min 0.0         $core_outputs
set_input_delay  {*}$pclk_edge     -max $pclk_share $pclk_inputs
set_input_delay  {*}$pclk_edge     -min 0.0         $pclk_inputs
set_output_delay {*}$pclk_edge     -max $pclk_share $pclk_outputs
set_output_delay {*}$pclk_edge     -min 0.0         $pclk_outputs

source constraints/exceptions.sdc
