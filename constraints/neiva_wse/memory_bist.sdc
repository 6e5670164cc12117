# MEMORY BIST
set_input_delay {*}$core_arrival -max 4.4 [get_ports mbist_en]
set_input_delay {*}$core_arrival -min 0.0 [get_ports mbist_en]
set_output_delay {*}$core_arrival -max 4.4 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {mbist_done mbist_fail}]
