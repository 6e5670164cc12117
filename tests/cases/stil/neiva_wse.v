module neiva_wse (clk,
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

 wire net1;
 wire net2;
 wire net3;
 wire net4;
 wire net5;
 wire net6;
 wire net7;
 wire net8;
 wire net9;
 wire net10;
 wire net11;
 wire net12;
 wire net13;
 wire \u_loader.data_in[3] ;
 wire \u_loader.count_framing ;
 wire \u_csr.scratch[0] ;
 wire [1:0] middle;

 sg13g2_buf_4 input1 (.A(scan_in[0]),
    .X(net1));
 sg13g2_buf_4 input2 (.A(scan_in[1]),
    .X(net2));
 sg13g2_buf_8 enable_tree (.A(scan_en),
    .X(net3));
 wse_stripe u_stripe0 (.clk(clk),
    .scan_en(net3),
    .d_in(d_in),
    .q_out(net4),
    .scan_in({net2,
    net1}),
    .scan_out(middle));
 wse_stripe u_stripe1 (.clk(clk),
    .scan_en(net3),
    .d_in(net4),
    .q_out(net5),
    .scan_in({middle[0],
    middle[1]}),
    .scan_out({net7,
    net6}));
 sg13g2_sdfrbpq_1 \u_loader.data_in[3]$_DFF_PP0_  (.Q(\u_loader.data_in[3] ),
    .CLK(clk),
    .RESET_B(net3),
    .SCD(net6),
    .D(net5),
    .SCE(net3));
 sg13g2_mux2_1 spare_1_22 (.A0(net8),
    .A1(\u_loader.data_in[3] ),
    .S(net3),
    .X(net9));
 sg13g2_nor2_1 spare_1_20 (.A(net5),
    .B(\u_loader.count_framing ),
    .Y(net8));
 sg13g2_dfrbpq_1 spare_1_25 (.RESET_B(net3),
    .D(net9),
    .Q(\u_loader.count_framing ),
    .CLK(clk));
 sg13g2_buf_1 output1 (.A(\u_loader.count_framing ),
    .X(net10));
 sg13g2_inv_1 chain_inv_1 (.A(net7),
    .Y(net11));
 sg13g2_sdfrbpq_1 \u_csr.scratch[0]$_DFF_PP0_  (.Q(\u_csr.scratch[0] ),
    .CLK(clk),
    .RESET_B(net3),
    .SCD(net11),
    .D(net5),
    .SCE(net3));
 sg13g2_inv_4 output2 (.A(\u_csr.scratch[0] ),
    .Y(net12));
 sg13g2_buf_1 output3 (.A(net8),
    .X(net13));
 sg13g2_fill_1 FILLER_0_1 ();
 assign scan_out[0] = net10;
 assign scan_out[1] = net12;
 assign q_out = net13;
endmodule
