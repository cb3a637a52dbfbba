# Ulva-TKA hand-off constraints

set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 937.5
set pclk_period 10000
set apb_budget 5000

source [file join $constraints_dir ulva_tka_clocks.sdc]

# Hold the test inputs at their functional values
set_case_analysis 0 [get_ports {scan_en test_mode}]

# The functional constraints without the port drive. The timing model
# writer adds a driving cell's delay to every arc, and the top would then
# count it a second time.
source [file join $constraints_dir ulva_tka_load.sdc]
source [file join $constraints_dir ulva_tka_streams.sdc]
source [file join $constraints_dir ulva_tka_apb.sdc]
source [file join $constraints_dir ulva_tka_scan.sdc]
source [file join $constraints_dir ulva_tka_async.sdc]
