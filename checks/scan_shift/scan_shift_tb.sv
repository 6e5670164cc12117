// Shifts a distinct code through every scan chain of the netlists and times each at its output.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real CLK_PERIOD = 40.0;
  localparam int CHAINS = 8;
  localparam int FLUSH_CYCLES = 256;       // compared bits beyond the longest chain
  localparam int MAX_CYCLES = 16384;

  // EXPECTED LENGTHS
  // Each chain's length in flops comes as +lengthN=L from the chain reports.
  int expected [CHAINS];
  int cycles;

  initial begin
    automatic int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain]) || expected[chain] < 1) begin
        $display("no length for chain %0d", chain);
        $display("SCAN SHIFT FAIL");
        $fatal(1, "chain lengths missing");
      end
      if (expected[chain] > longest) longest = expected[chain];
    end
    cycles = longest + FLUSH_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL");
      $fatal(1, "chain of %0d flops is longer than the bench holds", longest);
    end
  end

  // CLOCKS
  // reg_clk runs at the same period a quarter period late. Test mode must leave it unused, and a
  // flop still on it would take its bit early and shorten its chain by one.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #(CLK_PERIOD / 4);
    forever #(CLK_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // SCAN SHIFT MODE
  logic       rst_n = 1'b1;
  logic       reg_rst_n = 1'b1;
  logic       test_mode = 1'b1;
  logic       scan_en = 1'b1;
  logic       mbist_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

`ifdef SCAN_PARTITION
  wse_stripe dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .stripe_id        (2'd0),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .mbist_en         (mbist_en),
    .bist_valid       (1'b0),
    .bist_write       (1'b0),
    .bist_data        (1'b0),
    .bist_sel         (2'd0),
    .bist_addr        (9'd0),
    .ld_valid         (1'b0),
    .ld_addr          (9'd0),
    .ld_data          (64'd0),
    .out_req_valid    (1'b0),
    .out_req_addr     (9'd0),
    .seed_valid       (1'b0),
    .seed_row         (5'd0),
    .seed_col         (7'd0),
    .seed_label       (9'd0),
    .seq_start        (1'b0),
    .seq_op           (1'b0),
    .seq_first        (1'b0),
    .seq_halo_up      (1'b0),
    .seq_halo_dn      (1'b0),
    .seq_residue      (2'd0),
    .halo_up_in_valid (1'b0),
    .halo_up_in_data  (64'd0),
    .halo_dn_in_valid (1'b0),
    .halo_dn_in_data  (64'd0),
    .remote_req_valid (1'b0),
    .remote_req_addr  (12'd0),
    .remote_req_src   (2'd0),
    .remote_req_tag   (4'd0),
    .xbar_req_credit  (1'b0),
    .xbar_rsp_valid   (1'b0),
    .xbar_rsp_data    (16'd0),
    .xbar_rsp_tag     (4'd0)
  );
`else
  neiva_wse dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .pix_tvalid (1'b0),
    .pix_tready (),
    .pix_tdata  (64'd0),
    .pix_tlast  (1'b0),
    .lab_tvalid (),
    .lab_tready (1'b0),
    .lab_tdata  (),
    .lab_tlast  (),
    .csr_req    (1'b0),
    .csr_write  (1'b0),
    .csr_addr   (8'd0),
    .csr_wdata  (32'd0),
    .csr_ack    (),
    .csr_rdata  (),
    .mbist_en   (mbist_en),
    .mbist_done (),
    .mbist_fail (),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // PATTERN
  // A xorshift sequence from a seed of its own for each chain, so no chain's code is a short
  // shift of another's and a crossed link shows as a mismatch, not as a length.
  bit   pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // The shortest lag at which every bit read matches the code shifted in, or -1 if none does.
  function automatic int found_length(int chain);
    for (int lag = 1; lag + FLUSH_CYCLES <= cycles; lag++) begin
      bit fits = 1'b1;
      for (int cycle = lag; cycle < cycles && fits; cycle++) begin
        if (seen[chain][cycle] !== pattern[chain][cycle - lag]) fits = 1'b0;
      end
      if (fits) return lag;
    end
    return -1;
  endfunction

  // SHIFT
  // scan_in changes a quarter period after each rising edge, and scan_out is read a quarter
  // period before the next, after a partition's lockup latch has opened.
  initial begin
    automatic int failures = 0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    #(CLK_PERIOD * 3 / 4 - 1);
    for (int chain = 0; chain < CHAINS; chain++) seen[chain][0] = scan_out[chain];

    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(CLK_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      #(CLK_PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++) seen[chain][cycle] = scan_out[chain];
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = found_length(chain);
      automatic int wrong = 0;
      automatic int unknown = 0;
      for (int cycle = expected[chain]; cycle < cycles; cycle++) begin
        if ($isunknown(seen[chain][cycle])) unknown++;
        else if (seen[chain][cycle] !== pattern[chain][cycle - expected[chain]]) wrong++;
      end
      if (length == expected[chain]) begin
        $display("chain %0d PASS length %0d expected %0d", chain, length, expected[chain]);
      end else begin
        failures++;
        $display("chain %0d FAIL length %s expected %0d, at that length %0d of %0d bits wrong and %0d unknown",
                 chain, length < 0 ? "none" : $sformatf("%0d", length), expected[chain],
                 wrong, cycles - expected[chain], unknown);
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $error("%0d chains failed", failures);
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
