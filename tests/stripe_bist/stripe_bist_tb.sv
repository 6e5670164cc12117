`timescale 1ns/1ps

module stripe_bist_tb;

  // BIST PORT TIMING
  localparam int FIRST_OP_GAP  = 3;         // cycles from mbist_en rising to the first bist_valid
  localparam int RELEASE_GAP   = 4;         // cycles from mbist_en falling to any other access
  localparam int FAIL_LATENCY  = 4;         // edges from taking a read to its fail bit
  localparam int CLEAR_LATENCY = 2;         // edges from taking mbist_en high to bist_fail cleared
  localparam int WORDS         = 512;
  localparam int WATCHDOG      = 40000;

  // PORTS
  logic         clk;
  logic         rst_n;
  logic         mbist_en;
  logic         bist_valid;
  logic [1:0]   bist_sel;
  logic         bist_write;
  logic [8:0]   bist_addr;
  logic         bist_data;
  wire  [3:0]   bist_fail;

  wire  [7:0]   scan_out;
  wire          out_rsp_valid;
  wire  [127:0] out_rsp_data;
  wire          seq_done;
  wire          seq_more;
  wire          halo_up_out_valid;
  wire  [63:0]  halo_up_out_data;
  wire          halo_dn_out_valid;
  wire  [63:0]  halo_dn_out_data;
  wire          xbar_req_valid;
  wire  [11:0]  xbar_req_addr;
  wire  [3:0]   xbar_req_tag;
  wire          remote_rsp_valid;
  wire  [63:0]  remote_rsp_data;
  wire  [1:0]   remote_rsp_src;
  wire  [3:0]   remote_rsp_tag;

  wse_stripe dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .stripe_id         (2'd0),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .mbist_en          (mbist_en),
    .ld_valid          (1'b0),
    .ld_addr           (9'd0),
    .ld_data           (64'd0),
    .out_req_valid     (1'b0),
    .out_req_addr      (9'd0),
    .out_rsp_valid     (out_rsp_valid),
    .out_rsp_data      (out_rsp_data),
    .seed_valid        (1'b0),
    .seed_row          (5'd0),
    .seed_col          (7'd0),
    .seed_label        (9'd0),
    .seq_start         (1'b0),
    .seq_op            (1'b0),
    .seq_first         (1'b0),
    .seq_residue       (2'd0),
    .seq_halo_up       (1'b0),
    .seq_halo_dn       (1'b0),
    .seq_done          (seq_done),
    .seq_more          (seq_more),
    .halo_up_out_valid (halo_up_out_valid),
    .halo_up_out_data  (halo_up_out_data),
    .halo_dn_out_valid (halo_dn_out_valid),
    .halo_dn_out_data  (halo_dn_out_data),
    .halo_up_in_valid  (1'b0),
    .halo_up_in_data   (64'd0),
    .halo_dn_in_valid  (1'b0),
    .halo_dn_in_data   (64'd0),
    .xbar_req_valid    (xbar_req_valid),
    .xbar_req_addr     (xbar_req_addr),
    .xbar_req_tag      (xbar_req_tag),
    .xbar_req_credit   (1'b0),
    .xbar_rsp_valid    (1'b0),
    .xbar_rsp_tag      (4'd0),
    .xbar_rsp_data     (64'd0),
    .remote_req_valid  (1'b0),
    .remote_req_addr   (10'd0),
    .remote_req_src    (2'd0),
    .remote_req_tag    (4'd0),
    .remote_rsp_valid  (remote_rsp_valid),
    .remote_rsp_data   (remote_rsp_data),
    .remote_rsp_src    (remote_rsp_src),
    .remote_rsp_tag    (remote_rsp_tag),
    .bist_valid        (bist_valid),
    .bist_sel          (bist_sel),
    .bist_write        (bist_write),
    .bist_addr         (bist_addr),
    .bist_data         (bist_data),
    .bist_fail         (bist_fail)
  );

  // CLOCK
  real clk_period;
  int  cycle;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 8.695;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin : watchdog
    wait (cycle >= WATCHDOG);
    $display("BENCH FAIL");
    $fatal(1, "watchdog: still running after %0d cycles", WATCHDOG);
  end

  // MODEL
  // Every word holds its pattern bit repeated, -1 until the bench writes it.
  int          pattern [4][WORDS];
  logic [3:0]  fail_expected;
  logic [3:0]  fail_due [int];             // fail bits set at a cycle
  int          clear_due;
  int          errors;
  int          reads;
  int          mismatches;
  int          mbist_since;                // cycle that mbist_en was last raised or lowered

  function automatic void forget_memories();
    for (int memory = 0; memory < 4; memory++)
      for (int address = 0; address < WORDS; address++)
        pattern[memory][address] = -1;
  endfunction

  task automatic check(input string text);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, text);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $fatal(1, "stopped after %0d failed checks", errors);
    end
  endtask

  // Inputs are driven between edges and taken at the next one, and outputs are judged between
  // edges, after the events that fell due at the last one.
  task automatic next_cycle();
    @(negedge clk);
    if (!rst_n) begin
      fail_due.delete();
      clear_due = -1;
      fail_expected = 4'd0;
    end
    if (clear_due >= 0 && cycle >= clear_due) begin
      fail_expected = 4'd0;
      clear_due = -1;
    end
    if (fail_due.exists(cycle)) begin
      fail_expected = fail_expected | fail_due[cycle];
      fail_due.delete(cycle);
    end
    if (bist_fail !== fail_expected)
      check($sformatf("bist_fail %b, expected %b", bist_fail, fail_expected));
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) next_cycle();
  endtask

  // PORT DRIVERS
  task automatic reset_partition(input int cycles);
    rst_n = 1'b0;
    idle(cycles);
    rst_n = 1'b1;
  endtask

  task automatic start_bist();
    if (mbist_en || cycle < mbist_since + RELEASE_GAP)
      check("bench error: BIST started too soon");
    mbist_en = 1'b1;
    mbist_since = cycle;
    clear_due = cycle + 1 + CLEAR_LATENCY;
    idle(FIRST_OP_GAP);
  endtask

  task automatic end_bist();
    mbist_en = 1'b0;
    mbist_since = cycle;
    idle(RELEASE_GAP);
  endtask

  task automatic operation(input int memory, input bit write, input int address, input bit data);
    int due;
    if (!mbist_en || cycle < mbist_since + FIRST_OP_GAP)
      check("bench error: operation outside BIST mode");
    bist_valid = 1'b1;
    bist_sel   = memory[1:0];
    bist_write = write;
    bist_addr  = address[8:0];
    bist_data  = data;
    if (write) begin
      pattern[memory][address] = data;
    end else begin
      if (pattern[memory][address] < 0)
        check($sformatf("bench error: read of memory %0d address %0d before a write", memory, address));
      reads = reads + 1;
      if (pattern[memory][address] != data) begin
        mismatches = mismatches + 1;
        due = cycle + 1 + FAIL_LATENCY;
        fail_due[due] = (fail_due.exists(due) ? fail_due[due] : 4'd0) | (4'd1 << memory);
      end
    end
    next_cycle();
    bist_valid = 1'b0;
    bist_sel   = 2'd0;
    bist_write = 1'b0;
    bist_addr  = 9'd0;
    bist_data  = 1'b0;
  endtask

  task automatic write_word(input int memory, input int address, input bit data);
    operation(memory, 1'b1, address, data);
  endtask

  task automatic read_word(input int memory, input int address, input bit data);
    operation(memory, 1'b0, address, data);
  endtask

  // March C- on one memory: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  task automatic march(input int memory, input int first, input int last);
    for (int address = first; address <= last; address++)
      write_word(memory, address, 1'b0);
    for (int address = first; address <= last; address++) begin
      read_word(memory, address, 1'b0);
      write_word(memory, address, 1'b1);
    end
    for (int address = first; address <= last; address++) begin
      read_word(memory, address, 1'b1);
      write_word(memory, address, 1'b0);
    end
    for (int address = last; address >= first; address--) begin
      read_word(memory, address, 1'b0);
      write_word(memory, address, 1'b1);
    end
    for (int address = last; address >= first; address--) begin
      read_word(memory, address, 1'b1);
      write_word(memory, address, 1'b0);
    end
    for (int address = first; address <= last; address++)
      read_word(memory, address, 1'b0);
  endtask

  // SEQUENCE
  initial begin
    rst_n         = 1'b1;
    mbist_en      = 1'b0;
    bist_valid    = 1'b0;
    bist_sel      = 2'd0;
    bist_write    = 1'b0;
    bist_addr     = 9'd0;
    bist_data     = 1'b0;
    fail_expected = 4'd0;
    clear_due     = -1;
    errors        = 0;
    reads         = 0;
    mismatches    = 0;
    mbist_since   = -RELEASE_GAP;
    forget_memories();

    // reset
    // The reset falls after time 0 so that its edge resets every flop from any start state.
    #1;
    reset_partition(8);
    idle(8);

    // one mismatch in each memory, with clean reads between them
    start_bist();
    for (int memory = 0; memory < 4; memory++) begin
      write_word(memory, 0, 1'b1);
      write_word(memory, 511, 1'b0);
      write_word(memory, 37 + 100 * memory, 1'b0);
    end
    for (int memory = 0; memory < 4; memory++) begin
      read_word(memory, 0, 1'b1);
      read_word(memory, 511, 1'b0);
    end
    idle(FAIL_LATENCY);
    for (int memory = 0; memory < 4; memory++) begin
      read_word(memory, 37 + 100 * memory, 1'b1);
      idle(FAIL_LATENCY + 1);
      read_word(memory, 0, 1'b1);
    end
    idle(FAIL_LATENCY + 1);
    if (bist_fail !== 4'b1111)
      check($sformatf("bist_fail %b after a mismatch in every memory", bist_fail));

    // fail bits hold after the BIST
    end_bist();
    idle(20);

    // a new BIST clears them, and a clean March C- leaves them clear
    start_bist();
    if (bist_fail !== 4'b0000)
      check($sformatf("bist_fail %b at the first operation of a new BIST", bist_fail));
    for (int memory = 0; memory < 4; memory++)
      march(memory, 0, WORDS - 1);
    idle(FAIL_LATENCY + 1);
    if (bist_fail !== 4'b0000)
      check($sformatf("bist_fail %b after a clean March C-", bist_fail));

    // back-to-back mismatches of the other polarity, the same word in every memory
    for (int memory = 0; memory < 4; memory++)
      write_word(memory, 300, memory[0]);
    for (int memory = 0; memory < 4; memory++)
      read_word(memory, 300, memory[0]);
    for (int memory = 3; memory >= 0; memory--)
      read_word(memory, 300, ~memory[0]);
    idle(FAIL_LATENCY + 1);
    end_bist();

    // the top's restart: partition reset, then BIST with one failing memory
    reset_partition(7);
    idle(4);
    if (bist_fail !== 4'b0000)
      check($sformatf("bist_fail %b after the partition reset", bist_fail));
    start_bist();
    for (int memory = 0; memory < 4; memory++)
      march(memory, 200, 215);
    write_word(2, 100, 1'b1);
    read_word(2, 100, 1'b0);
    read_word(1, 215, 1'b0);
    idle(FAIL_LATENCY + 1);
    if (bist_fail !== 4'b0100)
      check($sformatf("bist_fail %b after a mismatch in memory 2 alone", bist_fail));
    end_bist();
    idle(10);

    $display("SUMMARY reads=%0d mismatches=%0d cycles=%0d errors=%0d", reads, mismatches, cycle, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
  end

endmodule
