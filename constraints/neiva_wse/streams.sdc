# PIXEL STREAM
set pixel_inputs [get_ports {pix_tvalid pix_tlast pix_tdata[*]}]
set_input_delay {*}$core_arrival -max 3.5 $pixel_inputs
set_input_delay {*}$core_arrival -min 0.0 $pixel_inputs
set_output_delay {*}$core_arrival -max 3.5 [get_ports pix_tready]
set_output_delay {*}$core_arrival -min 0.0 [get_ports pix_tready]

# LABEL STREAM
set label_outputs [get_ports {lab_tvalid lab_tlast lab_tdata[*]}]
set_input_delay {*}$core_arrival -max 4.4 [get_ports lab_tready]
set_input_delay {*}$core_arrival -min 0.0 [get_ports lab_tready]
set_output_delay {*}$core_arrival -max 4.4 $label_outputs
set_output_delay {*}$core_arrival -min 0.0 $label_outputs
