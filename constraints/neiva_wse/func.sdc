set constraints [file dirname [info script]]
set core_period 8.695
set register_period 40.0

source $constraints/core_clock.sdc
source $constraints/register_clock.sdc

# FUNCTIONAL MODE
# Scan is off, so the clock mux gives the register port reg_clk and the reset synchronizers are in use.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, so the scan muxes pass functional data and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set register_arrival [at_mean_arrival reg_clk]

source $constraints/streams.sdc
source $constraints/register_port.sdc
source $constraints/memory_bist.sdc
source $constraints/scan.sdc
source $constraints/resets.sdc
source $constraints/crossings.sdc
