# CORE AND REGISTER PORT CLOCKS
# clk and reg_clk are asynchronous. Every path between them ends in a two-flop synchronizer or in a register that the
# handshake holds stable until its synchronized strobe arrives, so each is bounded to 8 ns, under one core period,
# instead of being timed against an arbitrary pair of edges.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# Same bound towards clk, for the request and the held address and write data.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# Hold between unrelated edges has no meaning, and the synchronizers absorb any early change.
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
