set constraints [file dirname [info script]]
set core_period 8.695

source $constraints/core_clock.sdc

# No case analysis here. With test_mode and scan_en free, the shift paths are timed and repaired with the functional
# ones.
source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

source $constraints/ports.sdc
source $constraints/scan.sdc

# SCAN ENABLE AND TEST MODE
# test_mode is static, and scan_en switches only between shift and capture at the tester's 40 ns shift period, so
# their paths are bounded by the three quarters of that period that the scan ports leave inside, instead of one core
# period. Sign-off times the switch of scan_en in the scan_capture mode, against that period with the scan ports'
# budget.
set shift_period 40.0
set_max_delay [expr {0.75 * $shift_period}] -from [get_ports {scan_en test_mode}]
