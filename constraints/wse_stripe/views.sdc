set core_period 8.695

# PARTITION CLOCK
create_clock -name clk -period $core_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TIMING VIEWS
# The top supplies the drive, load and uncertainty of the views. The top's derates reach only the arcs of a view, not the
# clock and data paths folded into its setup and hold checks, so those paths take the same 5% here. Without it the views
# read up to 0.20 ns more setup and 0.16 ns more hold at the slow corner than the same paths timed flat.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test_mode only switches
# the reset bypass inside the partition, and the top's modes with test_mode high hold the resets inactive. Holding it
# low keeps the bypass to every flop out of the rst_n arcs that the top reads in all of its modes.
set_case_analysis 0 [get_ports test_mode]
