set constraints [file dirname [info script]]
set core_period 8.695

source $constraints/core_clock.sdc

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

source $constraints/ports.sdc
source $constraints/scan.sdc
