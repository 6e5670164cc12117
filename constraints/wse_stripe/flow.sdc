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
