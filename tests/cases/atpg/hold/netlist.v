// Two enable flops whose D is a hold mux of their own Q, the enable from another scan flop.
module atpg_hold (clk, rst_n, scan_en, test_mode, din, scan_in, scan_out, h_out, x_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output h_out;
 output x_out;
 wire a, en, one, h, h_next, x, x_next;

 sg13g2_tiehi u_one (.L_HI(one));
 sg13g2_sdfrbpq_1 f_a (.D(din), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(a));
 sg13g2_sdfrbpq_1 f_en (.D(a), .SCD(a), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(en));
 sg13g2_mux2_1 u_h (.A0(h), .A1(one), .S(en), .X(h_next));
 sg13g2_sdfrbpq_1 f_h (.D(h_next), .SCD(en), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(h));
 sg13g2_mux2_1 u_x (.A0(x), .A1(din), .S(en), .X(x_next));
 sg13g2_sdfrbpq_1 f_x (.D(x_next), .SCD(h), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(x));
 sg13g2_buf_1 u_scan_out (.A(x), .X(scan_out[0]));
 sg13g2_buf_1 u_h_out (.A(h), .X(h_out));
 sg13g2_buf_1 u_x_out (.A(x), .X(x_out));
endmodule
