# Ulva-TKA hold ECO constraints

set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 937.5
set pclk_period 10000
set apb_budget 5000

source [file join $constraints_dir ulva_tka_clocks.sdc]

# The flow constraints without the port drive. Every input, the clocks
# included, then switches with an ideal edge, as a top without the assumed
# drive-4 buffer can drive it. Input hold is shortest that way, so the ECO
# repairs hold against this file and not against the driven one.
source [file join $constraints_dir ulva_tka_load.sdc]
source [file join $constraints_dir ulva_tka_streams.sdc]
source [file join $constraints_dir ulva_tka_apb.sdc]
source [file join $constraints_dir ulva_tka_scan.sdc]

# Time the test inputs as static core-clock inputs, so that the repair also
# sees the shift and bypass paths that the two modes cut by case analysis.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ulva_tka_async.sdc]
