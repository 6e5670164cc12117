// A gate seen only through a non-scan flop, and a gate held by the test mode constraint.
module atpg_nonscan (clk, rst_n, scan_en, test_mode, din, scan_in, scan_out, q_out, t_out);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output q_out;
 output t_out;
 wire a, b, c, g, held;

 sg13g2_sdfrbpq_1 f_a (.D(din), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(a));
 sg13g2_sdfrbpq_1 f_b (.D(din), .SCD(a), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(b));
 sg13g2_sdfrbpq_1 f_c (.D(din), .SCD(b), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(c));
 sg13g2_buf_1 u_scan_out (.A(c), .X(scan_out[0]));
 sg13g2_xor2_1 u_g (.A(a), .B(b), .X(g));
 sg13g2_dfrbpq_1 u_hold (.D(g), .CLK(clk), .RESET_B(rst_n), .Q(held));
 sg13g2_buf_1 u_q (.A(held), .X(q_out));
 sg13g2_and2_1 u_t (.A(test_mode), .B(c), .X(t_out));
endmodule
