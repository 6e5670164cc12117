set constraints [file dirname [info script]]
set core_period 40.0

source $constraints/core_clock.sdc

# SCAN CAPTURE MODE
# The clock mux gives the register port clk, so reg_clk reaches no register and is not created here. The paths
# between the register port's flops and the core's are then synchronous on clk, and the crossing bounds of the
# functional mode are not applied.
set_case_analysis 1 [get_ports test_mode]
# The reset synchronizers are bypassed in test mode, and the tester holds both resets inactive through capture as
# through shift.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
# scan_en has no case analysis here. It falls after the last shift edge and rises again after the capture edge, so
# its paths to the scan muxes and clock gates are timed from the port with the scan budget in the scan ports' file.

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# The register port's flops run on clk here, so the tester times csr_* against clk, with the same 18 ns budget.
set register_arrival $core_arrival

source $constraints/streams.sdc
source $constraints/register_port.sdc
source $constraints/memory_bist.sdc
source $constraints/scan.sdc
