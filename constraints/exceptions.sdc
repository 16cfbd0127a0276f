# ==============================================================================
# exceptions.sdc        Reset and clock-crossing bounds for both modes
# ==============================================================================

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Synthesis reads the same one-period bounds as input delays at the clock
# edge. It keeps the hold multiplexer of every enable on a path that an
# exception names, and every enable is reached from these ports through the
# clear-to-output arcs of the flops that the synchronizers reset, so with the
# bounds below it would gate no register of either clock.
if {![info exists resets_as_inputs]} {
    set resets_as_inputs 0
}

# core_rst_n is asserted without a clock and released through the reset
# synchronizer, so its input is bounded to one core_clk period instead of being
# timed against a clock edge.
if {$resets_as_inputs} {
    set_input_delay 0.0 -clock core_clk [get_ports core_rst_n]
} else {
    set_max_delay $core_clk_period -ignore_clock_latency -from [get_ports core_rst_n]
}
# No clock edge launches the reset, so it has no hold check.
set_false_path -hold -from [get_ports core_rst_n]

# presetn is asserted without a clock and released through the pclk reset
# synchronizer, so its input is bounded to one pclk period.
if {$resets_as_inputs} {
    set_input_delay 0.0 -clock pclk [get_ports presetn]
} else {
    set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
}
# No clock edge launches the reset, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# ------------------------------------------------------------------------------
# pclk and core_clk crossings
# ------------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a two-flop
# synchronizer or a four-phase handshake whose data is held until acknowledged,
# so the path only has to settle within one core_clk period, the shorter one.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks core_clk]
# The two clocks have no fixed phase, so a hold check between them is void.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks core_clk]

# Status, results and acknowledges towards the register bus, bounded as above.
set_max_delay $core_clk_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pclk]
# The two clocks have no fixed phase, so a hold check between them is void.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pclk]
