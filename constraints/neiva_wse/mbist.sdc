set constraints [file dirname [info script]]
set core_period 8.695
set register_period 40.0

source $constraints/core_clock.sdc
source $constraints/register_clock.sdc

# MEMORY BIST MODE
# Scan is off, as in functional mode.
set_case_analysis 0 [get_ports test_mode]
# Shift is off, as in functional mode.
set_case_analysis 0 [get_ports scan_en]
# mbist_en is held high and static for the whole BIST run.
set_case_analysis 1 [get_ports mbist_en]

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
