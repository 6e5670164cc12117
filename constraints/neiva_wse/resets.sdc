# ASYNCHRONOUS RESETS
# Both resets assert at once and are released through two-flop reset synchronizers, so only their wires need a bound.
# With test_mode free in the flow the bound also covers the bypass to every flop.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
# No clock edge launches a reset, so the raw input has no removal check to make.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
