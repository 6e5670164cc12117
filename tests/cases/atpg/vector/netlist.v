// A three-input AND whose output stuck at 0 has exactly one test.
module atpg_vector (clk, rst_n, scan_en, test_mode, din, scan_in, scan_out, w);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output w;
 wire a, b, c, a_n;

 sg13g2_sdfrbpq_1 f_a (.D(din), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(a));
 sg13g2_inv_1 u_invert (.A(a), .Y(a_n));
 sg13g2_sdfrbpq_1 f_b (.D(din), .SCD(a_n), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(b));
 sg13g2_sdfrbpq_1 f_c (.D(din), .SCD(b), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(c));
 sg13g2_buf_1 u_scan_out (.A(c), .X(scan_out[0]));
 sg13g2_and3_1 u_and3 (.A(a), .B(b), .C(c), .X(w));
endmodule
