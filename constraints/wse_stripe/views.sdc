set core_period 8.695

# PARTITION CLOCK
create_clock -name clk -period $core_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# TIMING VIEWS
# The top supplies the drive, load, uncertainty and derates of the views, so none are set here. test_mode only switches
# the reset bypass inside the partition, and the top's modes with test_mode high hold the resets inactive. Holding it
# low keeps the bypass to every flop out of the rst_n arcs that the top reads in all of its modes.
set_case_analysis 0 [get_ports test_mode]
