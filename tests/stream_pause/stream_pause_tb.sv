// Loader intake with a sender that pauses before and at a tile's last beat.
module stream_pause_tb;

  localparam int REST_CYCLES  = 12;        // load_enable low after load_done
  localparam int DRAIN_CYCLES = 60;
  localparam int WATCHDOG     = 100000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   failures = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // LOADER PINS
  logic         pix_tvalid = 1'b0;
  wire          pix_tready;
  logic [63:0]  pix_tdata = 64'd0;
  logic         pix_tlast = 1'b0;
  logic         load_enable = 1'b0;
  logic         config_line_scan = 1'b0;
  wire          tile_start;
  wire          tile_line_scan;
  wire          load_done;
  wire          length_error;
  wire [3:0]    load_stripes;
  wire [3:0]    ld_valid;
  wire [35:0]   ld_addr;
  wire [255:0]  ld_data;
  wire [3:0]    halo_up_in_valid;
  wire [255:0]  halo_up_in_data;
  wire [3:0]    halo_dn_in_valid;
  wire [255:0]  halo_dn_in_data;

  wse_loader u_loader (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tdata         (pix_tdata),
    .pix_tlast         (pix_tlast),
    .load_enable       (load_enable),
    .abort             (1'b0),
    .config_line_scan  (config_line_scan),
    .config_count_framing (1'b0),
    .tile_start        (tile_start),
    .tile_line_scan    (tile_line_scan),
    .load_done         (load_done),
    .length_error      (length_error),
    .load_stripes      (load_stripes),
    .ld_valid          (ld_valid),
    .ld_addr           (ld_addr),
    .ld_data           (ld_data),
    .halo_up_out_valid (4'd0),
    .halo_up_out_data  (256'd0),
    .halo_dn_out_valid (4'd0),
    .halo_dn_out_data  (256'd0),
    .halo_up_in_valid  (halo_up_in_valid),
    .halo_up_in_data   (halo_up_in_data),
    .halo_dn_in_valid  (halo_dn_in_valid),
    .halo_dn_in_data   (halo_dn_in_data)
  );

  // FAILURES
  string case_name = "reset";
  string first_case = "";

  // The run ends after a few failures, since one lost beat puts every later check out of step
  localparam int MAX_FAILURES = 10;

  task automatic fail(input string text);
    failures++;
    if (failures == 1) first_case = case_name;
    $error("cycle %0d, case %s: %s", cycle, case_name, text);
    if (failures >= MAX_FAILURES) begin
      $display("STREAM PAUSE FAIL %0d failed checks by cycle %0d, the first in case %s", failures, cycle, first_case);
      $finish;
    end
  endtask

  // LOAD ENABLE
  // Low from the cycle after load_done for a fixed rest, as the sequencer holds it through a
  // tile's phases.
  int rest = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (load_done) begin
        load_enable <= 1'b0;
        rest        <= REST_CYCLES;
      end else if (rest > 1) begin
        rest <= rest - 1;
      end else if (rest == 1) begin
        rest        <= 0;
        load_enable <= 1'b1;
      end
    end
  end

  // SENDER
  typedef struct {
    logic [63:0] data;
    bit          last;
    bit          line_scan;                // CONFIG while this beat is offered
    int          pause;                    // cycles with pix_tvalid low before the beat
    string       name;
  } beat_t;

  beat_t beats[$];
  bit    sender_idle = 1'b1;

  initial begin
    beat_t next;
    forever begin
      if (beats.size() == 0) begin
        sender_idle = 1'b1;
        @(posedge clk);
        continue;
      end
      sender_idle = 1'b0;
      next = beats.pop_front();
      repeat (next.pause) @(posedge clk);
      pix_tvalid       <= 1'b1;
      pix_tdata        <= next.data;
      pix_tlast        <= next.last;
      config_line_scan <= next.line_scan;
      case_name        <= next.name;
      do @(posedge clk); while (!pix_tready);
      pix_tvalid <= 1'b0;
      pix_tdata  <= 64'hx;
      pix_tlast  <= 1'bx;
    end
  end

  // Pauses are keyed by beat index within the tile
  int pauses[int];

  task automatic queue_tile(input string name, input int count, input bit line_scan, input int last_at);
    beat_t item;
    logic [15:0] serial = 16'($urandom);
    for (int index = 0; index < count; index++) begin
      item.data      = {serial, 16'(index), 32'($urandom)};
      item.last      = (index == last_at);
      item.line_scan = line_scan;
      item.pause     = pauses.exists(index) ? pauses[index] : 0;
      item.name      = name;
      beats.push_back(item);
    end
    pauses.delete();
  endtask

  // EXPECTED EVENTS
  // Built from the handshakes by the interface's tile rules, in the order they appear within
  // one cycle: tile start, load write, length error, load done.
  typedef enum {START, WRITE, ERROR, DONE} kind_t;

  typedef struct {
    kind_t       kind;
    bit          line_scan;
    int          stripe;
    logic [8:0]  addr;
    logic [63:0] data;
    int          beat;
    string       name;
  } event_t;

  event_t expected[$];

  int tile_beats = 0;                      // height in beats of the latest tile
  int taken = 0;                           // beats of the open tile accepted so far
  bit discarding = 1'b0;
  bit closed = 1'b0;                       // loaded tile's last beat taken, until load_enable rises
  bit missing_before = 1'b0;               // previous cycle's handshake was a missing pix_tlast
  int loaded_tiles = 0;
  int dropped_tiles = 0;
  int discarded_beats = 0;

  function automatic string describe(input event_t item);
    case (item.kind)
      START: return $sformatf("tile start (line scan %0b)", item.line_scan);
      WRITE: return $sformatf("write of beat %0d to stripe %0d at %0d", item.beat, item.stripe, item.addr);
      ERROR: return "length error";
      DONE:  return "load done";
    endcase
    return "?";
  endfunction

  task automatic expect_event(input kind_t kind, input int beat, input logic [63:0] data);
    event_t item;
    item.kind      = kind;
    item.line_scan = (tile_beats == 512);
    item.stripe    = item.line_scan ? 0 : beat / 512;
    item.addr      = 9'(beat % 512);
    item.data      = data;
    item.beat      = beat;
    item.name      = case_name;
    expected.push_back(item);
  endtask

  task automatic handshake(input logic [63:0] data, input bit last);
    if (discarding) begin
      discarded_beats++;
      if (last) discarding = 1'b0;
      return;
    end
    if (taken == 0) begin
      tile_beats = config_line_scan ? 512 : 2048;
      expect_event(START, 0, 64'd0);
    end
    expect_event(WRITE, taken, data);
    taken++;
    if (last && taken == tile_beats) begin
      expect_event(DONE, taken - 1, 64'd0);
      closed = 1'b1;
      loaded_tiles++;
      taken = 0;
    end else if (last) begin
      expect_event(ERROR, taken - 1, 64'd0);
      dropped_tiles++;
      taken = 0;
    end else if (taken == tile_beats) begin
      expect_event(ERROR, taken - 1, 64'd0);
      discarding     = 1'b1;
      missing_before = 1'b1;
      dropped_tiles++;
      taken = 0;
    end
  endtask

  // OBSERVED EVENTS
  task automatic observe(input kind_t kind, input int stripe);
    event_t want;
    string  got;
    case (kind)
      START: got = $sformatf("tile start (line scan %0b)", tile_line_scan);
      WRITE: got = $sformatf("write to stripe %0d at %0d", stripe, ld_addr[9*stripe +: 9]);
      ERROR: got = "length error";
      DONE:  got = "load done";
    endcase
    if (expected.size() == 0) begin
      fail($sformatf("got %s, expected nothing", got));
      return;
    end
    want = expected.pop_front();
    if (want.kind != kind) begin
      fail($sformatf("got %s, expected %s of case %s", got, describe(want), want.name));
    end else if (kind == START && tile_line_scan != want.line_scan) begin
      fail($sformatf("got %s, expected %s", got, describe(want)));
    end else if (kind == WRITE && (stripe != want.stripe || ld_addr[9*stripe +: 9] != want.addr
                                   || ld_data[64*stripe +: 64] !== want.data)) begin
      fail($sformatf("got %s with data %h, expected %s with data %h", got, ld_data[64*stripe +: 64],
                     describe(want), want.data));
    end
  endtask

  // READY
  // pix_tready must be low in the cycle after load_enable was low, from the cycle after a loaded
  // tile's last beat until load_enable rises again, and in the cycle after a missing pix_tlast.
  // It must be high in every other cycle, also while the sender pauses before the last beat.
  bit enable_before = 1'b0;

  task automatic check_ready();
    bit must_low = !enable_before || closed || missing_before;
    if (must_low && pix_tready)
      fail("pix_tready high where it must be low");
    else if (!must_low && !pix_tready)
      fail($sformatf("pix_tready low where the tile can take a beat, %0d of %0d beats taken", taken, tile_beats));
  endtask

  // MONITOR
  always @(posedge clk) begin
    if (rst_n) begin
      check_ready();
      missing_before = 1'b0;
      if (load_enable && !enable_before) closed = 1'b0;
      enable_before = load_enable;

      if (tile_start) observe(START, 0);
      for (int stripe = 0; stripe < 4; stripe++) begin
        if (ld_valid[stripe]) observe(WRITE, stripe);
      end
      if (length_error) observe(ERROR, 0);
      if (load_done) observe(DONE, 0);
      if ($countones(ld_valid) > 1) fail($sformatf("ld_valid %b has more than one stripe", ld_valid));

      if (pix_tvalid && pix_tready) handshake(pix_tdata, pix_tlast);
    end
  end

  // CASES
  task automatic wait_sender();
    do @(posedge clk); while (!sender_idle || beats.size() != 0);
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (expected.size() != 0) begin
      fail($sformatf("%0d events never seen, the first %s of case %s", expected.size(),
                     describe(expected[0]), expected[0].name));
      expected.delete();
    end
  endtask

  int case_count = 0;
  int lengths[3] = '{1, 2, 9};

  task automatic run_case(input string name);
    case_count++;
    wait_sender();
    $display("case %s done at cycle %0d, loaded %0d, dropped %0d, discarded %0d beats",
             name, cycle, loaded_tiles, dropped_tiles, discarded_beats);
  endtask

  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    load_enable <= 1'b1;

    // Whole tiles with no pause
    queue_tile("steady_line", 512, 1'b1, 511);
    run_case("steady_line");

    // Pause before the last beat, of 1, 2 and 9 cycles
    foreach (lengths[i]) begin
      pauses[511] = lengths[i];
      queue_tile($sformatf("pause_last_%0d", lengths[i]), 512, 1'b1, 511);
      run_case($sformatf("pause_last_%0d", lengths[i]));
    end

    // Pauses before each of the last four beats
    pauses[508] = 3;
    pauses[509] = 1;
    pauses[510] = 2;
    pauses[511] = 4;
    queue_tile("pause_tail", 512, 1'b1, 511);
    run_case("pause_tail");

    // 128-row tile, pause before its last beat
    pauses[1000] = 2;
    pauses[2047] = 5;
    queue_tile("pause_last_128", 2048, 1'b0, 2047);
    run_case("pause_last_128");

    // Missing pix_tlast after a pause, discard through the next one, then a whole tile
    pauses[511] = 3;
    queue_tile("missing_after_pause", 512, 1'b1, -1);
    pauses[1] = 2;
    pauses[3] = 1;
    queue_tile("missing_discard", 4, 1'b1, 3);
    pauses[511] = 2;
    queue_tile("after_missing", 512, 1'b1, 511);
    run_case("missing_after_pause");

    // Early pix_tlast after a pause, the next beat starts a tile that pauses at its last beat
    pauses[300] = 4;
    queue_tile("early_after_pause", 301, 1'b1, 300);
    pauses[0] = 1;
    pauses[511] = 6;
    queue_tile("after_early", 512, 1'b1, 511);
    run_case("early_after_pause");

    // Heights that disagree with CONFIG, each paused before beat 511
    pauses[511]  = 3;
    pauses[2047] = 2;
    queue_tile("full_as_line", 2048, 1'b1, 2047);
    pauses[511] = 4;
    queue_tile("line_as_full", 512, 1'b0, 511);
    pauses[511] = 1;
    queue_tile("after_mismatch", 512, 1'b1, 511);
    run_case("height_mismatch");

    // Random pauses on every beat
    for (int tile = 0; tile < 4; tile++) begin
      for (int index = 0; index < 512; index++) begin
        if ($urandom_range(3) == 0) pauses[index] = $urandom_range(4, 1);
      end
      queue_tile($sformatf("random_%0d", tile), 512, 1'b1, 511);
    end
    run_case("random");

    if (loaded_tiles != 13 || dropped_tiles != 4)
      fail($sformatf("%0d tiles loaded and %0d dropped, expected 13 and 4", loaded_tiles, dropped_tiles));
    if (failures == 0) begin
      $display("STREAM PAUSE PASS %0d cases, %0d tiles loaded, %0d dropped, %0d cycles",
               case_count, loaded_tiles, dropped_tiles, cycle);
    end else begin
      $display("STREAM PAUSE FAIL %0d failed checks in %0d cases, the first in case %s", failures, case_count,
               first_case);
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 10);
    $error("watchdog");
    $display("STREAM PAUSE FAIL watchdog after %0d cycles", cycle);
    $finish;
  end

endmodule
