# BOUNDARY BUDGET
# Every port is registered at both ends, so a boundary path is a register, the top's spine wire and a register. At the
# slow corner the top's share is about 1.9 ns (0.6 ns for its register and launch buffer, 1.0 ns for up to 2.9 mm of
# repeated spine wire, 0.25 ns of skew between the levels, 5% derate). The partition's is about 0.9 ns (port buffer,
# wire to the register beside the pin and its 0.33 ns setup, or clock-to-output and port buffer on the way out). Of
# the 5.6 ns left after 0.26 ns of uncertainty, the top gets the larger part, 60% of the period in all or about 2.7
# times its need, because the spine wire is the rougher estimate. Hold budgets are 0 because the top times the
# boundary against the partition's views and mends hold on its side.
set outside_share 0.60
set input_delay [expr {$outside_share * $core_period}]
set output_delay [expr {$outside_share * $core_period}]

# TILE LOAD, OUTPUT AND SEEDS
set tile_inputs [get_ports {ld_valid ld_addr[*] ld_data[*] out_req_valid out_req_addr[*] seed_*}]
set_input_delay {*}$core_arrival -max $input_delay $tile_inputs
set_input_delay {*}$core_arrival -min 0.0 $tile_inputs
set tile_outputs [get_ports {out_rsp_valid out_rsp_data[*]}]
set_output_delay {*}$core_arrival -max $output_delay $tile_outputs
set_output_delay {*}$core_arrival -min 0.0 $tile_outputs

# SEQUENCER, RESET AND STRIPE NUMBER
set control_inputs [get_ports {rst_n stripe_id[*] seq_start seq_op seq_first seq_residue[*] seq_halo_up seq_halo_dn}]
set_input_delay {*}$core_arrival -max $input_delay $control_inputs
set_input_delay {*}$core_arrival -min 0.0 $control_inputs
set control_outputs [get_ports {seq_done seq_more}]
set_output_delay {*}$core_arrival -max $output_delay $control_outputs
set_output_delay {*}$core_arrival -min 0.0 $control_outputs

# HALO ROWS
set halo_inputs [get_ports {halo_up_in_* halo_dn_in_*}]
set_input_delay {*}$core_arrival -max $input_delay $halo_inputs
set_input_delay {*}$core_arrival -min 0.0 $halo_inputs
set halo_outputs [get_ports {halo_up_out_* halo_dn_out_*}]
set_output_delay {*}$core_arrival -max $output_delay $halo_outputs
set_output_delay {*}$core_arrival -min 0.0 $halo_outputs

# CROSSBAR
set crossbar_inputs [get_ports {xbar_req_credit xbar_rsp_* remote_req_*}]
set_input_delay {*}$core_arrival -max $input_delay $crossbar_inputs
set_input_delay {*}$core_arrival -min 0.0 $crossbar_inputs
set crossbar_outputs [get_ports {xbar_req_valid xbar_req_addr[*] xbar_req_tag[*] remote_rsp_*}]
set_output_delay {*}$core_arrival -max $output_delay $crossbar_outputs
set_output_delay {*}$core_arrival -min 0.0 $crossbar_outputs

# MEMORY BIST
set bist_inputs [get_ports {mbist_en bist_valid bist_sel[*] bist_write bist_addr[*] bist_data}]
set_input_delay {*}$core_arrival -max $input_delay $bist_inputs
set_input_delay {*}$core_arrival -min 0.0 $bist_inputs
set_output_delay {*}$core_arrival -max $output_delay [get_ports {bist_fail[*]}]
set_output_delay {*}$core_arrival -min 0.0 [get_ports {bist_fail[*]}]
