# Ulva-TKA implementation constraints

set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

set clk_period 937.5
set pclk_period 10000
set apb_budget 5000

source [file join $constraints_dir ulva_tka_clocks.sdc]
source [file join $constraints_dir ulva_tka_drive.sdc]
source [file join $constraints_dir ulva_tka_load.sdc]
source [file join $constraints_dir ulva_tka_streams.sdc]
source [file join $constraints_dir ulva_tka_apb.sdc]
source [file join $constraints_dir ulva_tka_scan.sdc]

# Time the test inputs as static core-clock inputs, so that placement and
# repair also see the shift and bypass paths that the two modes cut by case
# analysis.
set_input_delay {*}[at_mean_arrival clk] 0 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ulva_tka_async.sdc]
