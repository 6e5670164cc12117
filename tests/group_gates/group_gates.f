+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/wse_clock_gate.v
rtl/wse_clock_mux.v
rtl/wse_reset_sync.v
rtl/wse_sync.v
tests/group_gates/group_gates_tb.sv
