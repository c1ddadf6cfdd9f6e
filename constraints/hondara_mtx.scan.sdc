# $scan_budget comes from the including file
# chains 0 to 6 shift on the core clock pin and chain 7 on the trace clock pin

set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay {*}$core -max $scan_budget $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_input_delay {*}$trace -max $scan_budget [get_ports scan_in[7]]
set_input_delay {*}$trace -min 0 [get_ports scan_in[7]]

# scan_en reaches both domains, so it has a delay against each clock
set_input_delay {*}$core -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$core -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$trace -max $scan_budget -add_delay [get_ports scan_en]
set_input_delay {*}$trace -min 0 -add_delay [get_ports scan_en]

set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$trace -max $scan_budget [get_ports scan_out[7]]
set_output_delay {*}$trace -min 0 [get_ports scan_out[7]]
