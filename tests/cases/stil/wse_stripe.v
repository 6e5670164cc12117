module wse_stripe (clk,
    scan_en,
    d_in,
    q_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input d_in;
 output q_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire n1;
 wire n2;
 wire n3;
 wire n4;
 wire n5;
 wire n6;
 wire n7;
 wire n8;
 wire \u_jump.entry[0] ;
 wire \u_jump.entry[1] ;
 wire \u_io.data[0] ;
 wire \u_io.data[1] ;

 sg13g2_buf_1 in_buf_0 (.A(scan_in[0]),
    .X(n1));
 sg13g2_sdfrbpq_1 \u_jump.entry[0]$_DFFE_PP0P_  (.Q(\u_jump.entry[0] ),
    .CLK(clk),
    .RESET_B(scan_en),
    .SCD(n1),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_inv_1 chain_inv_0 (.A(\u_jump.entry[0] ),
    .Y(n2));
 sg13g2_sdfrbpq_1 \u_jump.entry[1]$_DFFE_PP0P_  (.Q(\u_jump.entry[1] ),
    .CLK(clk),
    .RESET_B(scan_en),
    .SCD(n2),
    .D(d_in),
    .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold_0 (.A(\u_jump.entry[1] ),
    .X(n3));
 sg13g2_dllrq_1 scan_lockup_0 (.D(n3),
    .GATE_N(clk),
    .RESET_B(scan_en),
    .Q(n4));
 sg13g2_buf_2 out_buf_0 (.A(n4),
    .X(scan_out[0]));
 sg13g2_inv_2 in_inv_1 (.A(scan_in[1]),
    .Y(n5));
 sg13g2_sdfrbpq_1 \u_io.data[0]$_DFFE_PP0P_  (.Q(\u_io.data[0] ),
    .CLK(clk),
    .RESET_B(scan_en),
    .SCD(n5),
    .D(d_in),
    .SCE(n7));
 sg13g2_buf_1 enable_buf (.A(scan_en),
    .X(n7));
 sg13g2_sdfrbpq_2 \u_io.data[1]$_DFFE_PP0P_  (.Q(\u_io.data[1] ),
    .CLK(clk),
    .RESET_B(scan_en),
    .SCD(\u_io.data[0] ),
    .D(n8),
    .SCE(n7));
 sg13g2_nand2_1 logic_0 (.A(\u_io.data[0] ),
    .B(\u_jump.entry[0] ),
    .Y(n8));
 sg13g2_inv_1 out_inv_1 (.A(\u_io.data[1] ),
    .Y(n6));
 sg13g2_buf_1 out_buf_1 (.A(n6),
    .X(scan_out[1]));
 sg13g2_buf_1 q_buf (.A(n8),
    .X(q_out));
 sg13g2_fill_2 FILLER_0_0 ();
endmodule
