set constraints [file dirname [info script]]
set core_period 40.0

source $constraints/core_clock.sdc

# SCAN SHIFT MODE
# The clock mux gives the register port clk, so reg_clk reaches no register and is not created here.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The reset synchronizers are bypassed in test mode, and the tester holds both resets inactive while it shifts.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

source $constraints/environment.sdc
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]

# The register port's flops run on clk here, so the tester times csr_* against clk, with the same 18 ns budget.
set register_arrival $core_arrival

source $constraints/streams.sdc
source $constraints/register_port.sdc
source $constraints/memory_bist.sdc
source $constraints/scan.sdc
