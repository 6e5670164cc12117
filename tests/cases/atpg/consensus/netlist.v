// Consensus term b&c of a&b | ~a&c | b&c, redundant at stuck-at 0.
module atpg_consensus (clk, rst_n, scan_en, test_mode, din, scan_in, scan_out, y);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output y;
 wire a, b, c, a_n, ab, nac, bc;

 sg13g2_sdfrbpq_1 f_a (.D(din), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(a));
 sg13g2_sdfrbpq_1 f_b (.D(din), .SCD(a), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(b));
 sg13g2_sdfrbpq_1 f_c (.D(din), .SCD(b), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(c));
 sg13g2_buf_1 u_scan_out (.A(c), .X(scan_out[0]));
 sg13g2_inv_1 u_inv (.A(a), .Y(a_n));
 sg13g2_and2_1 u_ab (.A(a), .B(b), .X(ab));
 sg13g2_and2_1 u_nac (.A(a_n), .B(c), .X(nac));
 sg13g2_and2_1 u_bc (.A(b), .B(c), .X(bc));
 sg13g2_or3_1 u_or (.A(ab), .B(nac), .C(bc), .X(y));
 sg13g2_fill_2 u_fill ();
endmodule
