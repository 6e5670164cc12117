// Remote pointer word read through the initiator's port, the crossbar and the target's port and jump unit.
module xbar_latency_tb;

  localparam int EXPECTED_LATENCY = 9;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // INITIATOR SIDE, DRIVEN BY THE TESTBENCH
  logic [3:0]  ask_valid = 4'd0;
  logic [47:0]  ask_addr = 48'd0;
  logic [15:0]  ask_tag = 16'd0;
  logic [3:0]   ask_ready;
  logic [3:0]   answer_valid;
  logic [15:0]  answer_tag;
  logic [255:0] answer_data;

  // CROSSBAR PINS
  logic [3:0]   xbar_req_valid;
  logic [47:0]  xbar_req_addr;
  logic [15:0]  xbar_req_tag;
  logic [3:0]   xbar_req_credit;
  logic [3:0]   xbar_rsp_valid;
  logic [15:0]  xbar_rsp_tag;
  logic [255:0] xbar_rsp_data;
  logic [3:0]   remote_req_valid;
  logic [39:0]  remote_req_addr;
  logic [7:0]   remote_req_src;
  logic [15:0]  remote_req_tag;
  logic [3:0]   remote_rsp_valid;
  logic [255:0] remote_rsp_data;
  logic [7:0]  remote_rsp_src;
  logic [15:0] remote_rsp_tag;

  // MEMORY PRELOAD
  logic        preload = 1'b1;
  logic [7:0]  preload_en = 8'd0;
  logic [8:0]  preload_addr = 9'd0;
  logic [63:0] preload_data = 64'd0;

  wse_xbar u_xbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .req_valid        (xbar_req_valid),
    .req_addr         (xbar_req_addr),
    .req_tag          (xbar_req_tag),
    .req_credit       (xbar_req_credit),
    .rsp_valid        (xbar_rsp_valid),
    .rsp_tag          (xbar_rsp_tag),
    .rsp_data         (xbar_rsp_data),
    .remote_req_valid (remote_req_valid),
    .remote_req_addr  (remote_req_addr),
    .remote_req_src   (remote_req_src),
    .remote_req_tag   (remote_req_tag),
    .remote_rsp_valid (remote_rsp_valid),
    .remote_rsp_data  (remote_rsp_data),
    .remote_rsp_src   (remote_rsp_src),
    .remote_rsp_tag   (remote_rsp_tag)
  );

  // STRIPES
  for (genvar stripe = 0; stripe < 4; stripe++) begin : g_stripe
    logic        remote_valid;
    logic [9:0]  remote_addr;
    logic [63:0] remote_data;
    logic        jump_done;
    logic        jump_more;
    logic        jump_req_valid;
    logic [11:0] jump_req_addr;
    logic [3:0]  jump_req_tag;
    logic [1:0]  mem_en;
    logic [1:0]  mem_we;
    logic [8:0]  mem_addr [2];
    logic [63:0] mem_wdata [2];
    logic [63:0] mem_wmask [2];
    logic [63:0] mem_rdata [2];

    stripe_xbar_port u_port (
      .clk              (clk),
      .rst_n            (rst_n),
      .xbar_req_valid   (xbar_req_valid[stripe]),
      .xbar_req_addr    (xbar_req_addr[12 * stripe +: 12]),
      .xbar_req_tag     (xbar_req_tag[4 * stripe +: 4]),
      .xbar_req_credit  (xbar_req_credit[stripe]),
      .xbar_rsp_valid   (xbar_rsp_valid[stripe]),
      .xbar_rsp_tag     (xbar_rsp_tag[4 * stripe +: 4]),
      .xbar_rsp_data    (xbar_rsp_data[64 * stripe +: 64]),
      .remote_req_valid (remote_req_valid[stripe]),
      .remote_req_addr  (remote_req_addr[10 * stripe +: 10]),
      .remote_req_src   (remote_req_src[2 * stripe +: 2]),
      .remote_req_tag   (remote_req_tag[4 * stripe +: 4]),
      .remote_rsp_valid (remote_rsp_valid[stripe]),
      .remote_rsp_data  (remote_rsp_data[64 * stripe +: 64]),
      .remote_rsp_src   (remote_rsp_src[2 * stripe +: 2]),
      .remote_rsp_tag   (remote_rsp_tag[4 * stripe +: 4]),
      .req_valid        (ask_valid[stripe]),
      .req_addr         (ask_addr[12 * stripe +: 12]),
      .req_tag          (ask_tag[4 * stripe +: 4]),
      .req_ready        (ask_ready[stripe]),
      .rsp_valid        (answer_valid[stripe]),
      .rsp_tag          (answer_tag[4 * stripe +: 4]),
      .rsp_data         (answer_data[64 * stripe +: 64]),
      .remote_valid     (remote_valid),
      .remote_addr      (remote_addr),
      .remote_data      (remote_data)
    );

    // the jump unit only serves as a target here, so it is never started
    stripe_jump u_jump (
      .clk          (clk),
      .rst_n        (rst_n),
      .stripe_id    (2'(stripe)),
      .start        (1'b0),
      .done         (jump_done),
      .more         (jump_more),
      .active       (1'b1),
      .ptr0_en      (mem_en[0]),
      .ptr0_we      (mem_we[0]),
      .ptr0_addr    (mem_addr[0]),
      .ptr0_wdata   (mem_wdata[0]),
      .ptr0_wmask   (mem_wmask[0]),
      .ptr0_rdata   (mem_rdata[0]),
      .ptr1_en      (mem_en[1]),
      .ptr1_we      (mem_we[1]),
      .ptr1_addr    (mem_addr[1]),
      .ptr1_wdata   (mem_wdata[1]),
      .ptr1_wmask   (mem_wmask[1]),
      .ptr1_rdata   (mem_rdata[1]),
      .req_valid    (jump_req_valid),
      .req_addr     (jump_req_addr),
      .req_tag      (jump_req_tag),
      .req_ready    (1'b0),
      .rsp_valid    (1'b0),
      .rsp_tag      (4'd0),
      .rsp_data     (64'd0),
      .remote_valid (remote_valid),
      .remote_addr  (remote_addr),
      .remote_data  (remote_data)
    );

    for (genvar bank = 0; bank < 2; bank++) begin : g_memory
      pointer_memory_model u_memory (
        .clk   (clk),
        .en    (preload ? preload_en[2 * stripe + bank] : mem_en[bank]),
        .we    (preload ? 1'b1 : mem_we[bank]),
        .addr  (preload ? preload_addr : mem_addr[bank]),
        .wdata (preload ? preload_data : mem_wdata[bank]),
        .wmask (preload ? {64{1'b1}} : mem_wmask[bank]),
        .rdata (mem_rdata[bank])
      );
    end
  end

  // ENTRY PATTERN
  // Every entry holds its own pixel index, so a wrong word, memory or stripe shows in the data.
  function automatic logic [15:0] entry_of(input logic [13:0] pixel);
    return {2'b10, pixel};
  endfunction

  function automatic logic [63:0] word_of(input int stripe, input int bank, input int address);
    logic [63:0] word;
    int row;
    int column;
    row = stripe * 32 + address / 16;
    column = 4 * (2 * (address % 16) + bank);
    for (int lane = 0; lane < 4; lane++) begin
      word[16 * lane +: 16] = entry_of(14'(row * 128 + column + lane));
    end
    return word;
  endfunction

  // tile word index: stripe, local row and word within the row
  function automatic logic [63:0] word_at(input logic [11:0] index);
    return word_of(int'(index[11:10]), int'(index[0]), int'(index[9:5]) * 16 + int'(index[4:1]));
  endfunction

  // LATENCY MONITOR
  // Both ends are sampled at the same clock edge: the request register at the initiator's pins
  // and the initiator's response register. Without contention the answers come back in order.
  typedef struct {
    int          cycle;
    logic [3:0]  tag;
    logic [11:0] word;
  } read_t;

  read_t asked_reads [4][$];
  read_t sent_reads [4][$];
  int    checked = 0;
  int    errors = 0;
  int    most_in_flight = 0;

  always @(posedge clk) begin
    for (int stripe = 0; stripe < 4; stripe++) begin
      if (rst_n && xbar_req_valid[stripe]) begin
        if (asked_reads[stripe].size() == 0) begin
          $error("stripe %0d: request at the pins that was never asked", stripe);
          errors++;
        end else begin
          read_t sent;
          sent = asked_reads[stripe].pop_front();
          sent.cycle = cycle;
          sent_reads[stripe].push_back(sent);
          if (sent_reads[stripe].size() > most_in_flight) begin
            most_in_flight = sent_reads[stripe].size();
          end
        end
      end
      if (rst_n && answer_valid[stripe]) begin
        if (sent_reads[stripe].size() == 0) begin
          $error("stripe %0d: response without a request", stripe);
          errors++;
        end else begin
          read_t sent;
          sent = sent_reads[stripe].pop_front();
          if (cycle - sent.cycle != EXPECTED_LATENCY) begin
            $error("stripe %0d: word %0d answered after %0d cycles, expected %0d", stripe,
                   sent.word, cycle - sent.cycle, EXPECTED_LATENCY);
            errors++;
          end
          if (answer_tag[4 * stripe +: 4] != sent.tag) begin
            $error("stripe %0d: tag %0d returned, %0d sent", stripe, answer_tag[4 * stripe +: 4], sent.tag);
            errors++;
          end
          if (answer_data[64 * stripe +: 64] != word_at(sent.word)) begin
            $error("stripe %0d: word %0d read as %h", stripe, sent.word, answer_data[64 * stripe +: 64]);
            errors++;
          end
          checked++;
        end
      end
    end
  end

  // SEQUENCE
  // A burst sends one read a cycle from one initiator to one target while credits allow, so
  // the target pipeline holds several reads at once but nothing contends. Bit 0 of the word
  // index picks the memory, random when memory is negative.
  task automatic burst(input int initiator, input int target, input int count, input int memory);
    int sent;
    int waited;
    sent = 0;
    while (sent < count) begin
      @(negedge clk);
      ask_valid[initiator] = 1'b0;
      if (ask_ready[initiator]) begin
        read_t read;
        read.cycle = 0;
        read.tag = 4'(sent);
        read.word = {2'(target), 5'($urandom_range(0, 31)), 5'($urandom_range(0, 31))};
        if (memory >= 0) begin
          read.word[0] = 1'(memory);
        end
        asked_reads[initiator].push_back(read);
        ask_valid[initiator] = 1'b1;
        ask_addr[12 * initiator +: 12] = read.word;
        ask_tag[4 * initiator +: 4] = read.tag;
        sent++;
      end
    end
    @(negedge clk);
    ask_valid[initiator] = 1'b0;
    waited = 0;
    while ((asked_reads[initiator].size() != 0 || sent_reads[initiator].size() != 0) && waited < 60) begin
      @(negedge clk);
      waited++;
    end
    if (asked_reads[initiator].size() != 0 || sent_reads[initiator].size() != 0) begin
      $error("stripe %0d: reads to stripe %0d never answered", initiator, target);
      errors++;
      asked_reads[initiator].delete();
      sent_reads[initiator].delete();
    end
    repeat (3) @(negedge clk);
  endtask

  initial begin
    int asked;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    for (int address = 0; address < 512; address++) begin
      for (int memory = 0; memory < 8; memory++) begin
        @(negedge clk);
        preload_en = 8'(1 << memory);
        preload_addr = 9'(address);
        preload_data = word_of(memory / 2, memory % 2, address);
      end
    end
    @(negedge clk);
    preload_en = 8'd0;
    preload = 1'b0;
    repeat (4) @(negedge clk);

    // every ordered pair of stripes, single reads and bursts
    asked = 0;
    for (int initiator = 0; initiator < 4; initiator++) begin
      for (int target = 0; target < 4; target++) begin
        if (target != initiator) begin
          for (int memory = 0; memory < 2; memory++) begin
            burst(initiator, target, 1, memory);
          end
          burst(initiator, target, 16, -1);
          asked += 18;
        end
      end
    end

    repeat (10) @(negedge clk);
    if (checked != asked) begin
      $error("%0d reads asked, %0d checked", asked, checked);
      errors++;
    end
    // the bursts must have kept several reads in the target pipeline at once
    if (most_in_flight < 6) begin
      $error("at most %0d reads were in flight", most_in_flight);
      errors++;
    end
    $display("xbar_latency: %0d remote reads, at most %0d in flight, %0d errors", asked, most_in_flight, errors);
    if (errors != 0) begin
      $fatal(1, "XBAR LATENCY FAIL");
    end
    $display("XBAR LATENCY PASS");
    $finish;
  end

endmodule
