`timescale 1ns/1ps

module reset_sim_tb;

  localparam real CLK_PERIOD = 8.695;
  localparam real REG_CLK_PERIOD = 40.0;
  localparam int RESET_REG_CYCLES = 4;      // about 18 cycles of clk
  localparam int RUN_CYCLES = 50;

  // CLOCKS
  // The clocks run from time 0, so every flop sees edges while its reset is low.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // INPUTS
  logic         rst_n = 1'b1;
  logic         reg_rst_n = 1'b1;
  logic         pix_tvalid = 1'b0;
  logic [63:0]  pix_tdata = '0;
  logic         pix_tlast = 1'b0;
  logic         lab_tready = 1'b1;
  logic         csr_req = 1'b0;
  logic         csr_write = 1'b0;
  logic [7:0]   csr_addr = '0;
  logic [31:0]  csr_wdata = '0;
  logic         mbist_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;

  // OUTPUTS
  wire          pix_tready;
  wire          lab_tvalid;
  wire [127:0]  lab_tdata;
  wire          lab_tlast;
  wire          csr_ack;
  wire [31:0]   csr_rdata;
  wire          mbist_done;
  wire          mbist_fail;
  wire [7:0]    scan_out;

  neiva_wse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tvalid (pix_tvalid),
    .pix_tready (pix_tready),
    .pix_tdata  (pix_tdata),
    .pix_tlast  (pix_tlast),
    .lab_tvalid (lab_tvalid),
    .lab_tready (lab_tready),
    .lab_tdata  (lab_tdata),
    .lab_tlast  (lab_tlast),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata),
    .mbist_en   (mbist_en),
    .mbist_done (mbist_done),
    .mbist_fail (mbist_fail),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHECKS AFTER RELEASE
  // Control outputs must be known on every edge of their clock, and data may be unknown only
  // while its valid is low.
  bit released = 1'b0;
  int failures = 0;
  int label_x_edges = 0;
  int register_x_edges = 0;
  int clk_edges = 0;
  int reg_clk_edges = 0;

  task automatic check_known(input string name, input logic value);
    if ($isunknown(value)) begin
      failures++;
      if (failures <= 20) begin
        $display("%s is %b at %0t", name, value, $time);
      end
    end
  endtask

  always @(posedge clk) begin
    if (released) begin
      clk_edges++;
      check_known("pix_tready", pix_tready);
      check_known("lab_tvalid", lab_tvalid);
      check_known("lab_tlast", lab_tlast);
      check_known("mbist_done", mbist_done);
      check_known("mbist_fail", mbist_fail);
      if ($isunknown(lab_tdata)) begin
        label_x_edges++;
        if (lab_tvalid !== 1'b0) begin
          check_known("lab_tdata with lab_tvalid high", 1'bx);
        end
      end
    end
  end

  always @(posedge reg_clk) begin
    if (released) begin
      reg_clk_edges++;
      check_known("csr_ack", csr_ack);
      if ($isunknown(csr_rdata)) begin
        register_x_edges++;
        if (csr_ack !== 1'b0) begin
          check_known("csr_rdata with csr_ack high", 1'bx);
        end
      end
    end
  end

  // SEQUENCE
  // Resets fall before the first clock edge, because a reset that is low from time 0 gives the
  // flops no negedge and they would stay unknown until their first clock edge.
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #1;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (RESET_REG_CYCLES) @(posedge reg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    released = 1'b1;

    repeat (RUN_CYCLES) @(posedge clk);
    #1;
    check_known("pix_tready", pix_tready);
    check_known("lab_tvalid", lab_tvalid);
    check_known("lab_tlast", lab_tlast);
    check_known("csr_ack", csr_ack);
    check_known("mbist_done", mbist_done);
    check_known("mbist_fail", mbist_fail);

    $display("pix_tready %b, lab_tvalid %b, lab_tlast %b, csr_ack %b, mbist_done %b, mbist_fail %b",
             pix_tready, lab_tvalid, lab_tlast, csr_ack, mbist_done, mbist_fail);
    $display("lab_tdata %h, unknown on %0d of %0d clk edges", lab_tdata, label_x_edges, clk_edges);
    $display("csr_rdata %h, unknown on %0d of %0d reg_clk edges", csr_rdata, register_x_edges, reg_clk_edges);
    $display("scan_out %b", scan_out);

    if (failures == 0) begin
      $display("RESET SIM PASS");
    end else begin
      $error("unknown outputs after reset");
      $display("RESET SIM FAIL %0d unknown outputs or data", failures);
    end
    $finish;
  end

endmodule
