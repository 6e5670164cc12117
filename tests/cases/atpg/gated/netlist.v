// A clock gate, a lockup latch and a flop without scan pins behind a scan mux, on one chain.
module atpg_gated (clk, rst_n, scan_en, test_mode, din, scan_in, scan_out, m_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output m_out;
 wire a, en, gclk, locked, g, mux, m;

 sg13g2_sdfrbpq_1 f_a (.D(din), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(a));
 sg13g2_sdfrbpq_1 f_en (.D(a), .SCD(a), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(en));
 sg13g2_dllrq_1 u_lock (.D(en), .GATE_N(clk), .RESET_B(rst_n), .Q(locked));
 sg13g2_slgcp_1 u_icg (.GATE(en), .SCE(scan_en), .CLK(clk), .GCLK(gclk));
 sg13g2_sdfrbpq_1 f_g (.D(a), .SCD(locked), .SCE(scan_en), .CLK(gclk), .RESET_B(rst_n), .Q(g));
 sg13g2_mux2_1 u_m (.A0(din), .A1(g), .S(scan_en), .X(mux));
 sg13g2_dfrbpq_1 u_ns (.D(mux), .CLK(clk), .RESET_B(rst_n), .Q(m));
 sg13g2_buf_1 u_scan_out (.A(m), .X(scan_out[0]));
 sg13g2_buf_1 u_m_out (.A(g), .X(m_out));
endmodule
