set constraints [file dirname [info script]]
set core_period 40.0

source $constraints/core_clock.sdc

# SCAN SHIFT MODE
# The reset synchronizer is bypassed, so rst_n reaches every flop straight from the pin.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

source $constraints/ports.sdc
source $constraints/scan.sdc
