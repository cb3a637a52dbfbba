# Ulva-TKA clocks and margins

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]

# APB clock, asynchronous to the core clock
create_clock -name pclk -period $pclk_period [get_ports pclk]

# Clock uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Variation on cells and wires
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The macros have only a typical view, so their delays take a wider derate.
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_64x64} {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
