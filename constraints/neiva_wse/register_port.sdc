# REGISTER PORT
set register_inputs [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set register_outputs [get_ports {csr_ack csr_rdata[*]}]
set_input_delay {*}$register_arrival -max 18.0 $register_inputs
set_input_delay {*}$register_arrival -min 0.0 $register_inputs
set_output_delay {*}$register_arrival -max 18.0 $register_outputs
set_output_delay {*}$register_arrival -min 0.0 $register_outputs
