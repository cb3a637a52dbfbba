# Ulva-TKA scan ports

# Chain 0 shifts on the APB clock
set scan_apb [at_mean_arrival pclk]
set apb_chain_budget [expr {0.4 * $pclk_period}]
set_input_delay {*}$scan_apb -max $apb_chain_budget [get_ports {scan_in[0]}]
set_input_delay {*}$scan_apb -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$scan_apb -max $apb_chain_budget [get_ports {scan_out[0]}]
set_output_delay {*}$scan_apb -min 0 [get_ports {scan_out[0]}]

# Chains 1 to 15 shift on the core clock
set scan_core [at_mean_arrival clk]
set core_chain_budget [expr {0.4 * $clk_period}]
set core_chains {}
for {set chain 1} {$chain < 16} {incr chain} {
    lappend core_chains $chain
}
set core_inputs [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$scan_core -max $core_chain_budget $core_inputs
set_input_delay {*}$scan_core -min 0 $core_inputs
set_output_delay {*}$scan_core -max $core_chain_budget $core_outputs
set_output_delay {*}$scan_core -min 0 $core_outputs
