# Ulva-TKA scan shift mode

set constraints_dir [file dirname [info script]]
source /opt/signoff/sdc.tcl

# Both clocks shift at 200 MHz. The APB budget shrinks with the shorter
# pclk period, since only the functional budget is specified.
set clk_period 5000
set pclk_period 5000
set apb_budget 2000

source [file join $constraints_dir ulva_tka_clocks.sdc]

# Hold the test inputs at their shift values
set_case_analysis 1 [get_ports {scan_en test_mode}]

source [file join $constraints_dir ulva_tka_drive.sdc]
source [file join $constraints_dir ulva_tka_load.sdc]
source [file join $constraints_dir ulva_tka_streams.sdc]
source [file join $constraints_dir ulva_tka_apb.sdc]
source [file join $constraints_dir ulva_tka_scan.sdc]
source [file join $constraints_dir ulva_tka_async.sdc]
