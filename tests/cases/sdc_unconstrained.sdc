# ==============================================================================
# sdc_unconstrained.sdc        Bad input: report outputs left untimed
# ==============================================================================

# The functional constraints without the report stream's output delays, which
# leaves those ports as unconstrained endpoints. The flow must stop on them.
source constraints/func.sdc

unset_output_delay -clock core_clk [get_ports {m_axis_report_tdata[*] m_axis_report_tvalid m_axis_report_tlast}]
