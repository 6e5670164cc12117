// A tie cell through a buffer into an AND, and an inverter whose output goes nowhere.
module atpg_tied (clk, rst_n, scan_en, test_mode, din, scan_in, scan_out, z);
 input clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input din;
 input [0:0] scan_in;
 output [0:0] scan_out;
 output z;
 wire a, b, zero, zero_buffered, a_n;

 sg13g2_sdfrbpq_1 f_a (.D(din), .SCD(scan_in[0]), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(a));
 sg13g2_sdfrbpq_1 f_b (.D(z), .SCD(a), .SCE(scan_en), .CLK(clk), .RESET_B(rst_n), .Q(b));
 sg13g2_buf_1 u_scan_out (.A(b), .X(scan_out[0]));
 sg13g2_tielo u_tie (.L_LO(zero));
 sg13g2_buf_1 u_buf (.A(zero), .X(zero_buffered));
 sg13g2_or2_1 u_or (.A(zero_buffered), .B(a), .X(z));
 sg13g2_inv_1 u_dangle (.A(a), .Y(a_n));
endmodule
