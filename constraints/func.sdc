# ==============================================================================
# func.sdc        Functional mode constraints
# ==============================================================================

set core_clk_period 10.0
set pclk_period     20.0

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Functional mode holds test_mode at zero. Left free, it opens the reset
# synchronizers' bypass, which times core_rst_n and presetn straight into the
# reset pins of every flop and the test_mode port into all of them as well,
# paths that exist only in test. scan_en stays free so that capture and shift
# paths are both timed here.
set_case_analysis 0 [get_ports test_mode]

source constraints/clocks.sdc

# ------------------------------------------------------------------------------
# Sample stream (core_clk)
# ------------------------------------------------------------------------------

set sample_inputs  [get_ports {s_axis_sample_tdata[*] s_axis_sample_tvalid}]
set sample_outputs [get_ports s_axis_sample_tready]

set_input_delay  {*}$core_clk_edge -max 4.0 $sample_inputs
set_input_delay  {*}$core_clk_edge -min 0.0 $sample_inputs
set_output_delay {*}$core_clk_edge -max 4.0 $sample_outputs
set_output_delay {*}$core_clk_edge -min 0.0 $sample_outputs

# ------------------------------------------------------------------------------
# Report stream (core_clk)
# ------------------------------------------------------------------------------

set report_inputs  [get_ports m_axis_report_tready]
set report_outputs [get_ports {m_axis_report_tdata[*] m_axis_report_tvalid m_axis_report_tlast}]

set_input_delay  {*}$core_clk_edge -max 4.5 $report_inputs
set_input_delay  {*}$core_clk_edge -min 0.0 $report_inputs
set_output_delay {*}$core_clk_edge -max 4.5 $report_outputs
set_output_delay {*}$core_clk_edge -min 0.0 $report_outputs

# ------------------------------------------------------------------------------
# Register bus and interrupt (pclk)
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]

set_input_delay  {*}$pclk_edge -max 10.0 $apb_inputs
set_input_delay  {*}$pclk_edge -min 0.0  $apb_inputs
set_output_delay {*}$pclk_edge -max 10.0 $apb_outputs
set_output_delay {*}$pclk_edge -min 0.0  $apb_outputs

# ------------------------------------------------------------------------------
# Test ports (40% of the clock)
# ------------------------------------------------------------------------------

set core_test_share [expr {0.4 * $core_clk_period}]
set pclk_test_share [expr {0.4 * $pclk_period}]

set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set pclk_scan_inputs  [get_ports {scan_in[7]}]
set pclk_scan_outputs [get_ports {scan_out[7]}]
set test_controls     [get_ports {scan_en test_mode}]

set_input_delay  {*}$core_clk_edge -max $core_test_share $core_scan_inputs
set_input_delay  {*}$core_clk_edge -min 0.0              $core_scan_inputs
set_output_delay {*}$core_clk_edge -max $core_test_share $core_scan_outputs
set_output_delay {*}$core_clk_edge -min 0.0              $core_scan_outputs
set_input_delay  {*}$pclk_edge     -max $pclk_test_share $pclk_scan_inputs
set_input_delay  {*}$pclk_edge     -min 0.0              $pclk_scan_inputs
set_output_delay {*}$pclk_edge     -max $pclk_test_share $pclk_scan_outputs
set_output_delay {*}$pclk_edge     -min 0.0              $pclk_scan_outputs

# Scan enable and test mode reach registers of both clocks but are given the
# core clock alone, because a pclk budget on a port that fans out to every core
# flop would make each of those paths a crossing. Their paths into pclk flops
# are held by the core_clk to pclk crossing bound.
set_input_delay  {*}$core_clk_edge -max $core_test_share $test_controls
set_input_delay  {*}$core_clk_edge -min 0.0              $test_controls

source constraints/exceptions.sdc
