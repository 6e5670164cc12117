# REGISTER PORT CLOCK
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
set_clock_uncertainty -setup 0.26 [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks reg_clk]
