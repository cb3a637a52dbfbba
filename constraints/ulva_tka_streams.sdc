# Ulva-TKA stream ports

set core_clock [at_mean_arrival clk]

# Query stream
set_input_delay {*}$core_clock -max 375 [get_ports {q_valid q_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {q_valid q_data[*]}]
set_output_delay {*}$core_clock -max 375 [get_ports q_ready]
set_output_delay {*}$core_clock -min 0 [get_ports q_ready]

# Window write stream
set_input_delay {*}$core_clock -max 515 [get_ports {win_valid win_addr[*] win_data[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {win_valid win_addr[*] win_data[*]}]
set_output_delay {*}$core_clock -max 515 [get_ports win_ready]
set_output_delay {*}$core_clock -min 0 [get_ports win_ready]

# Result stream
set_input_delay {*}$core_clock -max 420 [get_ports res_ready]
set_input_delay {*}$core_clock -min 0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 420 [get_ports {res_valid res_data[*] res_side[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {res_valid res_data[*] res_side[*]}]
