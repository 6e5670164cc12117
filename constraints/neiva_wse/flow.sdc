set constraints [file dirname [info script]]
set core_period 8.695
set register_period 40.0

source $constraints/core_clock.sdc
source $constraints/register_clock.sdc

# No case analysis here. With test_mode and scan_en free, the shift paths and the clk branch of the register port's
# clock mux are timed and repaired with the functional ones. On that branch the paths between the register port's
# flops and the core's are clk to clk, as in the scan_capture mode, so their hold is repaired here too.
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

# TEST CLOCK AT THE REGISTER PORT
# clk reaches the register port only through the clock mux in test mode, where the tester times csr_* against clk
# (the scan_shift mode checks that). Cut the pairing of csr_* with clk that the free mux adds here.
set_false_path -from [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}] -to [get_clocks clk]
# Same for the register port's outputs.
set_false_path -from [get_clocks clk] -to [get_ports {csr_ack csr_rdata[*]}]
# That cut also hides the shift mode's hold at the port's input registers, which then run on clk through the mux and
# missed by up to 0.04 ns at the fast corner. Repair keeps 0.25 ns more hold on reg_clk than the modes ask.
set_clock_uncertainty -hold 0.30 [get_clocks reg_clk]

# PORT BUDGETS IN FLAT TIMING
# Here the outside delays count from the mean clock arrival at the top's own registers. Timed flat, the
# partitions' registers count too and arrive earlier: the required time at lab_tdata[18] came 0.45 ns earlier
# at the slow corner, and lab_tready reached u_labeler.lab_tvalid 0.21 ns earlier at the fast one, where hold
# then missed by 0.032 ns. The flow keeps 0.5 ns more on the outputs and 0.25 ns more hold on the inputs that
# are timed against clk.
set flat_output_margin 0.5
set flat_input_margin 0.25
set_output_delay {*}$core_arrival -max [expr {3.5 + $flat_output_margin}] [get_ports pix_tready]
set_output_delay {*}$core_arrival -max [expr {4.4 + $flat_output_margin}] $label_outputs
set_output_delay {*}$core_arrival -max [expr {4.4 + $flat_output_margin}] [get_ports {mbist_done mbist_fail}]
set_input_delay {*}$core_arrival -min [expr {-$flat_input_margin}] [get_ports {pix_tvalid pix_tlast pix_tdata[*] lab_tready mbist_en}]

# MARKER BANK MEMORIES
# Hold into the marker banks' SRAMs is repaired to 0.1 ns over the clock's 0.05 ns, against 0.03 ns at other
# endpoints. A pin's uncertainty replaces the clock's, and the repair's own 0.03 ns comes on top: 0.05 + 0.1 - 0.03.
# The BIST port has its own clock pin. With only A_CLK listed, A_BIST_DIN[1] was repaired to 0.03 ns on global
# routes and missed by 0.036 ns once routed.
set_clock_uncertainty -hold 0.12 [get_pins {u_marker_table.u_marker_bank*.u_macro/A_CLK u_marker_table.u_marker_bank*.u_macro/A_BIST_CLK}]

# SCAN ENABLE AND TEST MODE
# test_mode is static, and scan_en switches only between shift and capture at the tester's 40 ns shift period, so
# their paths are bounded by the three quarters of that period that the scan ports leave inside, instead of one core
# period. Sign-off times the switch of scan_en in the scan_capture mode, against that period with the scan ports'
# budget.
set shift_period 40.0
set_max_delay [expr {0.75 * $shift_period}] -from [get_ports {scan_en test_mode}]
