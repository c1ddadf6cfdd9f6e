# $core and $trace come from the common file

# stimulus stream
set_output_delay {*}$core -max 560 [get_ports {stim_valid stim_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {stim_valid stim_data[*]}]
set_input_delay {*}$core -max 560 [get_ports stim_ready]
set_input_delay {*}$core -min 0 [get_ports stim_ready]

# observation stream
set_input_delay {*}$trace -max 830 [get_ports {obs_valid obs_data[*]}]
set_input_delay {*}$trace -min 0 [get_ports {obs_valid obs_data[*]}]
set_output_delay {*}$trace -max 830 [get_ports obs_ready]
set_output_delay {*}$trace -min 0 [get_ports obs_ready]

# log stream
set_output_delay {*}$core -max 500 [get_ports {log_valid log_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {log_valid log_data[*]}]
set_input_delay {*}$core -max 500 [get_ports log_ready]
set_input_delay {*}$core -min 0 [get_ports log_ready]
