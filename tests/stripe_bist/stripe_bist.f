+define+FUNCTIONAL
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/wse_sram_512x64.v
rtl/wse_clock_gate.v
rtl/wse_reset_sync.v
rtl/stripe_window.v
rtl/stripe_arrow.v
rtl/stripe_plateau.v
rtl/stripe_halo.v
rtl/stripe_jump.v
rtl/stripe_xbar_port.v
rtl/stripe_io.v
rtl/stripe_control.v
rtl/stripe_bist.v
rtl/wse_stripe.v
tests/stripe_bist/stripe_bist_tb.sv
