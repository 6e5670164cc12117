# SCAN PORTS
set scan_delay [expr {0.25 * $core_period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_arrival -max $scan_delay $scan_inputs
set_input_delay {*}$core_arrival -min 0.0 $scan_inputs
set_output_delay {*}$core_arrival -max $scan_delay [get_ports {scan_out[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {scan_out[*]}]

# TEST MODE
# test_mode is static and never switches while a clock runs. It has no outside delay, so the flow, which leaves it free,
# keeps what it feeds constrained without making its own paths through the reset bypass critical.
set_input_delay {*}$core_arrival 0.0 [get_ports test_mode]
