set constraints [file dirname [info script]]
set core_period 8.695

source $constraints/core_clock.sdc

# FUNCTIONAL MODE
# Scan is off, so the reset synchronizer is in the reset path.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

source $constraints/ports.sdc
source $constraints/scan.sdc
