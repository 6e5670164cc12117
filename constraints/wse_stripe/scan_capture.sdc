set constraints [file dirname [info script]]
set core_period 40.0

source $constraints/core_clock.sdc

# SCAN CAPTURE MODE
# The reset synchronizer is bypassed, so rst_n reaches every flop straight from the pin.
set_case_analysis 1 [get_ports test_mode]
# scan_en has no case analysis here. It falls after the last shift edge and rises again after the capture edge, so
# its paths to the scan muxes and clock gates are timed from the port with the scan budget below.

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

source $constraints/ports.sdc
source $constraints/scan.sdc
