// Lockstep comparison of the project's SRAM model with the kit's own model at both memory sizes.

module sram_lockstep #(
  parameter int WORDS = 512,
  parameter int BITS  = 64,
  parameter int ABITS = 9
) (
  input wire clk
);

  typedef struct packed {
    logic             men;
    logic             wen;
    logic             ren;
    logic [ABITS-1:0] addr;
    logic [BITS-1:0]  din;
    logic [BITS-1:0]  bm;
  } pins_t;

  localparam int HOT_WORDS = 4;

  // PINS
  pins_t           functional;
  pins_t           bist;
  logic            bist_en;
  wire  [BITS-1:0] kit_dout;
  wire  [BITS-1:0] model_dout;

  initial begin
    functional = '0;
    bist       = '0;
    bist_en    = 1'b0;
  end

  // KIT MODEL
  if (WORDS == 512 && BITS == 64) begin : g_kit
    RM_IHPSG13_1P_512x64_c2_bm_bist u_kit (
      .A_CLK (clk), .A_MEN (functional.men), .A_WEN (functional.wen), .A_REN (functional.ren),
      .A_ADDR (functional.addr), .A_DIN (functional.din), .A_DLY (1'b1), .A_DOUT (kit_dout),
      .A_BM (functional.bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist.men),
      .A_BIST_WEN (bist.wen), .A_BIST_REN (bist.ren), .A_BIST_ADDR (bist.addr),
      .A_BIST_DIN (bist.din), .A_BIST_BM (bist.bm)
    );
  end else if (WORDS == 256 && BITS == 32) begin : g_kit
    RM_IHPSG13_1P_256x32_c2_bm_bist u_kit (
      .A_CLK (clk), .A_MEN (functional.men), .A_WEN (functional.wen), .A_REN (functional.ren),
      .A_ADDR (functional.addr), .A_DIN (functional.din), .A_DLY (1'b1), .A_DOUT (kit_dout),
      .A_BM (functional.bm), .A_BIST_CLK (clk), .A_BIST_EN (bist_en), .A_BIST_MEN (bist.men),
      .A_BIST_WEN (bist.wen), .A_BIST_REN (bist.ren), .A_BIST_ADDR (bist.addr),
      .A_BIST_DIN (bist.din), .A_BIST_BM (bist.bm)
    );
  end else begin : g_kit
    initial $fatal(1, "no kit SRAM of %0d x %0d", WORDS, BITS);
  end

  // PROJECT MODEL
  wse_sram_model #(.WORDS(WORDS), .BITS(BITS), .ABITS(ABITS)) u_model (
    .clk (clk), .men (functional.men), .wen (functional.wen), .ren (functional.ren),
    .addr (functional.addr), .din (functional.din), .bm (functional.bm),
    .bist_clk (clk), .bist_en (bist_en), .bist_men (bist.men), .bist_wen (bist.wen),
    .bist_ren (bist.ren), .bist_addr (bist.addr), .bist_din (bist.din), .bist_bm (bist.bm),
    .dout (model_dout)
  );

  // ACCESS COUNTS
  int unsigned reads          = 0;
  int unsigned writes         = 0;
  int unsigned write_throughs = 0;
  int unsigned bist_accesses  = 0;
  int unsigned port_changes   = 0;

  // FAULT EXPECTATION
  // Read data comes from the stuck word when the read or write-through that produced it found
  // the fault in place, so the flag is taken at the access edge and not when the fault is set.
  bit              fault_active = 1'b0;
  int unsigned     fault_word   = 0;
  int unsigned     fault_bit    = 0;
  bit              fault_value  = 1'b0;
  bit              from_stuck   = 1'b0;

  always @(posedge clk) begin
    pins_t active;
    active = bist_en ? bist : functional;
    if (active.men === 1'b1) begin
      if (active.wen === 1'b1 && active.ren === 1'b1)
        write_throughs++;
      else if (active.wen === 1'b1)
        writes++;
      else if (active.ren === 1'b1)
        reads++;
      if (bist_en === 1'b1 && (active.wen === 1'b1 || active.ren === 1'b1))
        bist_accesses++;
      if (active.ren === 1'b1)
        from_stuck <= fault_active && active.addr == fault_word;
    end
  end

  // COMPARISON
  // Read data is compared at every falling edge while this size takes the stimulus, half a
  // cycle after it changes.
  bit          driving        = 1'b0;
  int unsigned compared       = 0;
  int unsigned unknown_cycles = 0;
  int unsigned mismatches     = 0;
  int unsigned fault_cycles   = 0;
  int unsigned failures       = 0;

  always @(negedge clk) if (driving) begin
    logic [BITS-1:0] expected;
    expected = kit_dout;
    if (from_stuck)
      expected[fault_bit] = fault_value;
    compared++;
    if ($isunknown(kit_dout))
      unknown_cycles++;
    if (from_stuck && model_dout !== kit_dout)
      fault_cycles++;
    if (model_dout !== expected) begin
      mismatches++;
      if (mismatches <= 10)
        $display("%0dx%0d mismatch at %0t: kit %h, model %h, expected %h", WORDS, BITS, $time,
                 kit_dout, model_dout, expected);
    end
  end

  // STIMULUS
  int unsigned hot [HOT_WORDS];

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    word = '0;
    for (int i = 0; i < BITS; i += 32)
      word = (word << 32) | $urandom;
    return word;
  endfunction

  function automatic logic [ABITS-1:0] random_address();
    if ($urandom_range(0, 99) < 30)
      return hot[$urandom_range(0, HOT_WORDS - 1)];
    return $urandom_range(0, WORDS - 1);
  endfunction

  // Roughly two masks in five are random, the rest all ones or all zeros.
  function automatic logic [BITS-1:0] random_mask();
    case ($urandom_range(0, 4))
      0, 1:    return random_word();
      2, 3:    return '1;
      default: return '0;
    endcase
  endfunction

  // Every pin random, enables included, for a port that must be ignored.
  function automatic pins_t random_pins();
    pins_t pins;
    pins.men  = $urandom_range(0, 1);
    pins.wen  = $urandom_range(0, 1);
    pins.ren  = $urandom_range(0, 1);
    pins.addr = $urandom_range(0, WORDS - 1);
    pins.din  = random_word();
    pins.bm   = random_word();
    return pins;
  endfunction

  // One cycle on the active port. With tied set, REN is the inverse of WEN as the design drives
  // it, which leaves no write-through and no enabled cycle without an access.
  function automatic pins_t random_access(input bit tied, input bit full_mask);
    pins_t pins;
    int    choice;
    pins      = random_pins();
    pins.addr = random_address();
    pins.bm   = full_mask ? '1 : random_mask();
    choice    = $urandom_range(0, 99);
    if (choice < 15) begin
      pins.men = 1'b0;
    end else begin
      pins.men = 1'b1;
      if (choice < 50) begin
        pins.wen = 1'b0;
        pins.ren = 1'b1;
      end else if (choice < 80) begin
        pins.wen = 1'b1;
        pins.ren = 1'b0;
      end else if (choice < 92) begin
        pins.wen = 1'b1;
        pins.ren = 1'b1;
      end else begin
        pins.wen = 1'b0;
        pins.ren = 1'b0;
      end
    end
    if (tied)
      pins.ren = ~pins.wen;
    return pins;
  endfunction

  function automatic pins_t write_pins(input int unsigned word, input logic [BITS-1:0] data);
    pins_t pins;
    pins      = random_pins();
    pins.men  = 1'b1;
    pins.wen  = 1'b1;
    pins.ren  = 1'b0;
    pins.addr = word;
    pins.din  = data;
    pins.bm   = '1;
    return pins;
  endfunction

  function automatic pins_t read_pins(input int unsigned word);
    pins_t pins;
    pins      = random_pins();
    pins.men  = 1'b1;
    pins.wen  = 1'b0;
    pins.ren  = 1'b1;
    pins.addr = word;
    return pins;
  endfunction

  // Each step drives the pins for the next rising edge from a falling edge.
  task automatic step(input pins_t active);
    if (bist_en) begin
      bist       = active;
      functional = random_pins();
    end else begin
      functional = active;
      bist       = random_pins();
    end
    @(negedge clk);
  endtask

  task automatic quiet();
    pins_t pins;
    pins     = random_pins();
    pins.men = 1'b0;
    step(pins);
  endtask

  // Both memory enables are low on the edge before and the edge after A_BIST_EN changes, as the
  // datasheet's operation table requires.
  task automatic select_port(input logic to_bist);
    quiet();
    bist_en = to_bist;
    port_changes++;
    quiet();
  endtask

  task automatic random_steps(input int count, input bit tied, input bit full_mask);
    repeat (count)
      step(random_access(tied, full_mask));
  endtask

  // A few pins of a random access unknown, clocks and A_BIST_EN excepted.
  task automatic unknown_steps(input int count);
    pins_t pins;
    repeat (count) begin
      pins = random_access(1'b0, 1'b0);
      for (int i = 0; i < BITS; i++) begin
        if ($urandom_range(0, 7) == 0) pins.din[i] = 1'bx;
        if ($urandom_range(0, 7) == 0) pins.bm[i]  = 1'bx;
      end
      for (int i = 0; i < ABITS; i++)
        if ($urandom_range(0, 15) == 0) pins.addr[i] = 1'bx;
      if ($urandom_range(0, 9) == 0) pins.men = 1'bx;
      if ($urandom_range(0, 9) == 0) pins.wen = 1'bx;
      if ($urandom_range(0, 9) == 0) pins.ren = 1'bx;
      step(pins);
    end
  endtask

  task automatic park();
    functional = '0;
    bist       = '0;
    @(negedge clk);
    driving = 1'b0;
  endtask

  // RANDOM PHASES
  task automatic random_phases();
    @(negedge clk);
    driving = 1'b1;
    hot[0] = 0;
    hot[1] = WORDS - 1;
    for (int i = 2; i < HOT_WORDS; i++)
      hot[i] = $urandom_range(1, WORDS - 2);

    // unwritten words
    for (int i = 0; i < 16; i++)
      step(read_pins(random_address()));

    // fill
    for (int word = 0; word < WORDS; word++)
      step(write_pins(word, random_word()));

    // functional port
    random_steps(1200, 1'b0, 1'b0);
    random_steps(600, 1'b1, 1'b0);

    // BIST port
    for (int round = 0; round < 4; round++) begin
      select_port(1'b1);
      random_steps(150, 1'b1, 1'b1);
      random_steps(150, 1'b0, 1'b0);
      select_port(1'b0);
      random_steps(100, 1'b1, 1'b0);
    end

    // unknown inputs
    unknown_steps(200);

    // unknown A_BIST_EN
    // This breaks the datasheet's rule on purpose. Both models then merge the two ports' pins,
    // clocks included, and must do so alike.
    select_port(1'bx);
    random_steps(100, 1'b0, 1'b0);
    select_port(1'b0);
    park();
  endtask

  // FAULT HOOK
  task automatic check(input bit condition, input string text);
    if (!condition) begin
      failures++;
      $error("%0dx%0d: %s", WORDS, BITS, text);
    end
  endtask

  task automatic write_hot_words();
    for (int i = 0; i < HOT_WORDS; i++)
      step(write_pins(hot[i], random_word()));
    step(write_pins(fault_word, random_word()));
  endtask

  task automatic hot_steps(input int count);
    pins_t pins;
    repeat (count) begin
      pins = random_access(1'b0, 1'b0);
      pins.addr = $urandom_range(0, 2) == 0 ? fault_word : hot[$urandom_range(0, HOT_WORDS - 1)];
      step(pins);
    end
  endtask

  task automatic fault_checks(input string own_path, input string other_path);
    int unsigned     own_word;
    int unsigned     own_bit;
    bit              own_value;
    int unsigned     mismatches_before;
    logic [BITS-1:0] data;

    own_word  = $urandom_range(0, WORDS - 1);
    own_bit   = $urandom_range(0, BITS - 1);
    own_value = $urandom_range(0, 1);
    @(negedge clk);
    driving = 1'b1;

    // no fault
    fault_word = own_word;
    write_hot_words();
    hot_steps(100);

    // another instance
    // Word 0 and bit 0 exist in both sizes, so the other memory takes the fault.
    mismatches_before = mismatches;
    wse_memory_fault_pkg::set_fault(other_path, 0, 0, ~own_value);
    step(write_pins(0, random_word()));
    check(wse_memory_fault_pkg::hits == 1, $sformatf("%s took no fault, hits %0d",
          other_path, wse_memory_fault_pkg::hits));
    step(read_pins(0));
    hot_steps(100);
    wse_memory_fault_pkg::clear_fault();

    // a name that ends inside an instance name
    wse_memory_fault_pkg::set_fault(own_path.substr(3, own_path.len() - 1), own_word, own_bit,
                                    own_value);
    hot_steps(100);
    check(wse_memory_fault_pkg::hits == 0, $sformatf("a partial name took the fault, hits %0d",
          wse_memory_fault_pkg::hits));
    wse_memory_fault_pkg::clear_fault();
    check(mismatches == mismatches_before, "a fault named elsewhere changed read data");

    // own instance
    // The word holds the opposite of the stuck value before the fault, so its first read shows
    // the stuck bit.
    data = random_word();
    data[own_bit] = ~own_value;
    step(write_pins(own_word, data));
    mismatches_before = mismatches;
    fault_bit   = own_bit;
    fault_value = own_value;
    fault_active = 1'b1;
    wse_memory_fault_pkg::set_fault(own_path, own_word, own_bit, own_value);
    step(read_pins(own_word));
    check(wse_memory_fault_pkg::hits == 1, $sformatf("%s: hits %0d, not 1", own_path,
          wse_memory_fault_pkg::hits));
    hot_steps(300);
    check(wse_memory_fault_pkg::hits == 1, $sformatf("%s: hits %0d at the end, not 1", own_path,
          wse_memory_fault_pkg::hits));
    check(fault_cycles > 0, "no read showed the stuck bit");
    check(mismatches == mismatches_before, "read data differed from the kit beyond the stuck bit");
    $display("%0dx%0d: bit %0d of word %0d stuck at %0d, read data differed in that bit alone on %0d cycles",
             WORDS, BITS, own_bit, own_word, own_value, fault_cycles);

    // cleared
    // Words written under the fault keep the stuck bit, so the hot words are written again
    // before any read.
    wse_memory_fault_pkg::clear_fault();
    fault_active = 1'b0;
    write_hot_words();
    check(wse_memory_fault_pkg::hits == 0, "hits not cleared");
    hot_steps(300);
    check(mismatches == mismatches_before, "read data differed after the fault was cleared");
    park();
  endtask

endmodule

module sram_model_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  sram_lockstep #(.WORDS(512), .BITS(64), .ABITS(9)) u_wide   (.clk (clk));
  sram_lockstep #(.WORDS(256), .BITS(32), .ABITS(8)) u_narrow (.clk (clk));

  // Reports the counts of one size.
  task automatic summary(input string name, input int unsigned compared, input int unsigned reads,
                         input int unsigned writes, input int unsigned write_throughs,
                         input int unsigned bist_accesses, input int unsigned port_changes,
                         input int unsigned unknown_cycles, input int unsigned mismatches);
    $display("%s: %0d cycles, %0d reads, %0d writes, %0d write-throughs, %0d on the BIST port,",
             name, compared, reads, writes, write_throughs, bist_accesses,
             " %0d A_BIST_EN changes, %0d cycles with unknown bits, %0d mismatches",
             port_changes, unknown_cycles, mismatches);
  endtask

  initial begin
    int unsigned compared;
    int unsigned mismatches;
    int unsigned failures;

    process::self().srandom(20260101);
    u_wide.random_phases();
    u_narrow.random_phases();
    u_wide.fault_checks("u_wide.u_model", "u_narrow.u_model");
    u_narrow.fault_checks("u_narrow.u_model", "u_wide.u_model");
    @(negedge clk);

    summary("512x64", u_wide.compared, u_wide.reads, u_wide.writes, u_wide.write_throughs,
            u_wide.bist_accesses, u_wide.port_changes, u_wide.unknown_cycles, u_wide.mismatches);
    summary("256x32", u_narrow.compared, u_narrow.reads, u_narrow.writes, u_narrow.write_throughs,
            u_narrow.bist_accesses, u_narrow.port_changes, u_narrow.unknown_cycles,
            u_narrow.mismatches);
    compared   = u_wide.compared + u_narrow.compared;
    mismatches = u_wide.mismatches + u_narrow.mismatches;
    failures   = u_wide.failures + u_narrow.failures;
    if (mismatches == 0 && failures == 0) begin
      $display("SRAM MODEL PASS %0d cycles compared, %0d at 512x64 and %0d at 256x32, no mismatch",
               compared, u_wide.compared, u_narrow.compared);
    end else begin
      $error("models differ");
      $display("SRAM MODEL FAIL %0d mismatches and %0d failed fault checks in %0d cycles compared",
               mismatches, failures, compared);
    end
    $finish;
  end

endmodule
