# ==============================================================================
# sdc_unmatched.sdc        Bad input: a constraint that matches nothing
# ==============================================================================

# The functional constraints, then a delay on a port that the design lacks.
# The flow must stop on it.
source constraints/func.sdc

set_input_delay -clock core_clk -max 4.0 [get_ports s_axis_sample_tuser]
