# Ulva-TKA resets and clock crossing

# The resets take a clock of their own domain only so that their paths are
# timed at all. The bounds below replace the clocked check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]

# rst_n changes at any time and enters only through its synchronizer and the
# test-mode bypass, so its paths take a bound of one core period in place of
# a clocked budget.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# The synchronizer makes the release safe, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n]

# presetn enters the APB domain in the same way.
set_max_delay -ignore_clock_latency $pclk_period -from [get_ports presetn]
# Its release is synchronized too, so it has no hold check.
set_false_path -hold -from [get_ports presetn]

# The register crossing is a four-phase handshake on levels. Address and
# write data stay stable until the core has seen the request through its
# two-stage synchronizer, so every path from pclk to clk is bounded to one
# core period in place of a clocked check.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks pclk] -to [get_clocks clk]
# The receiving synchronizer or held data make hold across the crossing moot.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge, the held read data and the core reset state cross back to
# pclk in the same way, with the same bound.
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks pclk]
# Hold is moot on this side for the same reason.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
