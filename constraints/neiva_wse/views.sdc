set constraints [file dirname [info script]]
set core_period 8.695
set register_period 40.0

# CLOCKS
# The chip supplies the drive, load and uncertainty of the views, so none are set here.
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period $register_period [get_ports reg_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# FUNCTIONAL MODE
# The views time the functional mode alone. With test_mode and scan_en low, the scan paths, the reset bypass and clk
# on the register port are out of them, and the chip times those modes flat.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ON-CHIP VARIATION
# The chip's derates reach only the arcs of a view, not the clock and data paths folded into its checks, so those
# paths take the block's own 5% here.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# PORTS
# The model writer sets port delays aside, so the budgets shape no arc of a view, while the reset exceptions do. The
# bounds between clk and reg_clk are left out because they bind only paths inside the block, which no view holds.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

source $constraints/streams.sdc
source $constraints/register_port.sdc
source $constraints/memory_bist.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
