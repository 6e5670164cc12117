// Lockstep comparison of the gated loader, register port and sequencer against their release 1.0 copies.
`timescale 1ns/1ps

module group_gates_tb;

  // ---------------------------------------------------------------------------
  // SETTINGS
  // ---------------------------------------------------------------------------

  string test_name = "function";
  int    cycles    = 60000;
  int    seed      = 1;
  bit    scan_test = 1'b0;           // test_mode high, reg_clk domain on clk
  bit    unstable_fields = 1'b0;     // host changes its fields while csr_req is high
  bit    early_drop = 1'b0;          // host drops csr_req before csr_ack
  bit    enable_pulses = 1'b0;       // short pulses on the stream and request inputs

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    scan_test     = (test_name == "test_mode");
    unstable_fields = (test_name == "unstable_fields");
    early_drop    = (test_name == "early_drop");
    enable_pulses = (test_name == "pulses");
  end

  // Each process seeds its own generator, so that +seed moves every stimulus
  function automatic void seed_process(int salt);
    int run_seed = 1;
    void'($value$plusargs("seed=%d", run_seed));
    void'($urandom(run_seed * 7919 + salt));
  endfunction

  // ---------------------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------------------

  // The register clock is offset so that its edges never meet the core clock's
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #4.3475 clk = ~clk;
  initial begin
    #1.3;
    forever #20 reg_clk = ~reg_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  wire core_rst_n;
  wire register_clk;
  wire register_rst_n;
  wire core_reset_register_n;

  wse_reset_sync u_core_reset (.clk(clk), .rst_in_n(rst_n), .test_mode(test_mode), .rst_out_n(core_rst_n));
  wse_clock_mux u_register_clock_mux (.clk_func(reg_clk), .clk_test(clk), .test_mode(test_mode), .clk_out(register_clk));
  wse_reset_sync u_register_reset (.clk(register_clk), .rst_in_n(reg_rst_n), .test_mode(test_mode), .rst_out_n(register_rst_n));
  wse_reset_sync u_core_reset_register (.clk(register_clk), .rst_in_n(rst_n), .test_mode(test_mode),
                                        .rst_out_n(core_reset_register_n));

  // Core and register resets at random times, each a few cycles long
  initial begin
    #1;
    test_mode = scan_test;
    #100;
    rst_n = 1'b1;
    #70;
    reg_rst_n = 1'b1;
  end

  // Resets toggle a little after an edge of their own clock, so that no release meets an edge
  task automatic core_reset_edge(logic level);
    @(posedge clk);
    #2.1;
    rst_n = level;
  endtask

  task automatic register_reset_edge(logic level);
    @(posedge register_clk);
    #3.3;
    reg_rst_n = level;
  endtask

  initial begin
    seed_process(1);
    forever begin
      #(($urandom % 120000) + 30000);
      case ($urandom % 3)
        0: begin core_reset_edge(1'b0); repeat (($urandom % 6) + 1) @(posedge clk); core_reset_edge(1'b1); end
        1: begin register_reset_edge(1'b0); repeat (($urandom % 4) + 1) @(posedge reg_clk); register_reset_edge(1'b1); end
        default: begin
          core_reset_edge(1'b0);
          repeat (($urandom % 12) + 1) @(posedge clk);
          register_reset_edge(1'b0);
          repeat (($urandom % 12) + 1) @(posedge clk);
          core_reset_edge(1'b1);
          repeat (($urandom % 12) + 1) @(posedge clk);
          register_reset_edge(1'b1);
        end
      endcase
    end
  end

  // Inputs change at a random point of the cycle, never on a rising edge
  task automatic settle_core;
    @(posedge clk);
    #(0.3 + ($urandom % 700) / 100.0);
  endtask

  // ---------------------------------------------------------------------------
  // LOADER
  // ---------------------------------------------------------------------------

  logic         pix_tvalid = 1'b0;
  logic [63:0]  pix_tdata = 64'd0;
  logic         pix_tlast = 1'b0;
  logic         load_enable = 1'b0;
  logic         loader_abort = 1'b0;
  logic         config_line_scan = 1'b0;
  logic [3:0]   halo_up_out_valid = 4'd0;
  logic [255:0] halo_up_out_data = 256'd0;
  logic [3:0]   halo_dn_out_valid = 4'd0;
  logic [255:0] halo_dn_out_data = 256'd0;

  wire         loader_pix_tready [2];
  wire         loader_tile_start [2];
  wire         loader_tile_line_scan [2];
  wire         loader_load_done [2];
  wire         loader_length_error [2];
  wire [3:0]   loader_load_stripes [2];
  wire [3:0]   loader_ld_valid [2];
  wire [35:0]  loader_ld_addr [2];
  wire [255:0] loader_ld_data [2];
  wire [3:0]   loader_halo_up_in_valid [2];
  wire [255:0] loader_halo_up_in_data [2];
  wire [3:0]   loader_halo_dn_in_valid [2];
  wire [255:0] loader_halo_dn_in_data [2];

  wse_loader u_loader (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .pix_tvalid (pix_tvalid), .pix_tready (loader_pix_tready[0]), .pix_tdata (pix_tdata), .pix_tlast (pix_tlast),
    .load_enable (load_enable), .abort (loader_abort), .config_line_scan (config_line_scan),
    .config_count_framing (1'b0),
    .tile_start (loader_tile_start[0]), .tile_line_scan (loader_tile_line_scan[0]), .load_done (loader_load_done[0]),
    .length_error (loader_length_error[0]), .load_stripes (loader_load_stripes[0]),
    .ld_valid (loader_ld_valid[0]), .ld_addr (loader_ld_addr[0]), .ld_data (loader_ld_data[0]),
    .halo_up_out_valid (halo_up_out_valid), .halo_up_out_data (halo_up_out_data),
    .halo_dn_out_valid (halo_dn_out_valid), .halo_dn_out_data (halo_dn_out_data),
    .halo_up_in_valid (loader_halo_up_in_valid[0]), .halo_up_in_data (loader_halo_up_in_data[0]),
    .halo_dn_in_valid (loader_halo_dn_in_valid[0]), .halo_dn_in_data (loader_halo_dn_in_data[0])
  );

  wse_loader_release u_loader_release (
    .clk (clk), .rst_n (core_rst_n),
    .pix_tvalid (pix_tvalid), .pix_tready (loader_pix_tready[1]), .pix_tdata (pix_tdata), .pix_tlast (pix_tlast),
    .load_enable (load_enable), .abort (loader_abort), .config_line_scan (config_line_scan),
    .tile_start (loader_tile_start[1]), .tile_line_scan (loader_tile_line_scan[1]), .load_done (loader_load_done[1]),
    .length_error (loader_length_error[1]), .load_stripes (loader_load_stripes[1]),
    .ld_valid (loader_ld_valid[1]), .ld_addr (loader_ld_addr[1]), .ld_data (loader_ld_data[1]),
    .halo_up_out_valid (halo_up_out_valid), .halo_up_out_data (halo_up_out_data),
    .halo_dn_out_valid (halo_dn_out_valid), .halo_dn_out_data (halo_dn_out_data),
    .halo_up_in_valid (loader_halo_up_in_valid[1]), .halo_up_in_data (loader_halo_up_in_data[1]),
    .halo_dn_in_valid (loader_halo_dn_in_valid[1]), .halo_dn_in_data (loader_halo_dn_in_data[1])
  );

  // Stream sender
  // Tiles end on their own last beat, with a rare early or missing pix_tlast.
  int beats_sent = 0;
  int tile_length = 2048;

  always @(posedge clk) begin
    if (pix_tvalid && loader_pix_tready[0]) begin
      beats_sent <= (pix_tlast) ? 0 : beats_sent + 1;
    end
  end

  initial begin
    seed_process(2);
    forever begin
      settle_core();
      if (beats_sent == 0) begin
        tile_length = config_line_scan ? 512 : 2048;
      end
      if ($urandom % 800 == 0) begin
        pix_tvalid = 1'b0;
        repeat (($urandom % 1500) + 1) settle_core();
      end
      pix_tvalid = ($urandom % 10) < 8;
      pix_tdata  = {$urandom, $urandom};
      pix_tlast  = (beats_sent == tile_length - 1);
      if ($urandom % 1500 == 0) begin
        pix_tlast = ~pix_tlast;
      end
      if (enable_pulses && ($urandom % 4 == 0)) begin
        fork
          begin
            #(($urandom % 300) / 100.0 + 0.2);
            pix_tvalid = ~pix_tvalid;
            #0.5;
            pix_tvalid = ~pix_tvalid;
          end
        join_none
      end
    end
  end

  // Loader control, as the sequencer would drive it, but at random
  initial begin
    seed_process(3);
    forever begin
      settle_core();
      if ($urandom % 3000 == 0) begin
        load_enable = 1'b0;
      end else if ($urandom % 40 == 0) begin
        load_enable = 1'b1;
      end
      if (loader_load_done[0]) begin
        load_enable = ($urandom % 4 != 0);
      end
      if ($urandom % 5000 == 0) begin
        loader_abort = 1'b1;
        repeat (($urandom % 20) + 1) settle_core();
        loader_abort = 1'b0;
      end
      if ($urandom % 2000 == 0) begin
        config_line_scan = ~config_line_scan;
      end
      halo_up_out_valid = $urandom;
      halo_dn_out_valid = $urandom;
      halo_up_out_data  = {8{$urandom}};
      halo_dn_out_data  = {8{$urandom}};
    end
  end

  // ---------------------------------------------------------------------------
  // SEQUENCER
  // ---------------------------------------------------------------------------

  logic        mbist_en = 1'b0;
  logic        tile_start = 1'b0;
  logic        tile_line_scan = 1'b0;
  logic        tile_dropped = 1'b0;
  logic        load_done = 1'b0;
  logic [3:0]  load_stripes = 4'd0;
  logic        list_waiting = 1'b0;
  logic        list_bank = 1'b0;
  logic [8:0]  list_count = 9'd0;
  logic        seed_done = 1'b0;
  logic        marker_write_request_in = 1'b0;
  logic        marker_busy = 1'b0;
  logic        output_reads_done = 1'b0;
  logic        tile_sent_in = 1'b0;
  logic        labeler_busy = 1'b0;
  logic        mbist_busy = 1'b0;
  logic [3:0]  seq_done = 4'd0;
  logic [3:0]  seq_more = 4'd0;

  // Outputs of both copies, and all of them as one bus for the comparison
  wire       sequencer_partition_rst_n [2];
  wire       sequencer_partitions_ready [2];
  wire       sequencer_abort [2];
  wire       sequencer_mbist_active [2];
  wire       sequencer_load_enable [2];
  wire       sequencer_list_take [2];
  wire       sequencer_list_free [2];
  wire       sequencer_seed_go [2];
  wire       sequencer_seed_bank [2];
  wire [8:0] sequencer_seed_count [2];
  wire       sequencer_seed_line_scan [2];
  wire       sequencer_marker_write_hold [2];
  wire       sequencer_output_active [2];
  wire       sequencer_output_line_scan [2];
  wire [3:0] sequencer_seq_start [2];
  wire       sequencer_seq_op [2];
  wire       sequencer_seq_first [2];
  wire [1:0] sequencer_seq_residue [2];
  wire [3:0] sequencer_seq_halo_up [2];
  wire [3:0] sequencer_seq_halo_dn [2];
  wire       sequencer_tile_in_flight [2];
  wire       sequencer_pass_count_update [2];
  wire [7:0] sequencer_plateau_passes [2];
  wire [7:0] sequencer_jump_passes [2];
  wire       sequencer_jump_error [2];
  wire [3:0] sequencer_stripe_clock_enable [2];
  wire       sequencer_xbar_clock_enable [2];
  wire       sequencer_labeler_clock_enable [2];
  wire       sequencer_marker_clock_enable [2];
  wire       sequencer_mbist_clock_enable [2];
  wire [64:0] sequencer_out [2];

  `define SEQUENCER_PORTS(copy) \
    .tile_start (tile_start), .tile_line_scan (tile_line_scan), .tile_dropped (tile_dropped), \
    .load_done (load_done), .load_stripes (load_stripes), .list_waiting (list_waiting), .list_bank (list_bank), \
    .list_count (list_count), .seed_done (seed_done), .marker_write_request (marker_write_request_in), \
    .marker_busy (marker_busy), .output_reads_done (output_reads_done), .tile_sent (tile_sent_in), \
    .labeler_busy (labeler_busy), .mbist_busy (mbist_busy), .seq_done (seq_done), .seq_more (seq_more), \
    .partition_rst_n (sequencer_partition_rst_n[copy]), \
    .partitions_ready (sequencer_partitions_ready[copy]), \
    .abort (sequencer_abort[copy]), \
    .mbist_active (sequencer_mbist_active[copy]), \
    .load_enable (sequencer_load_enable[copy]), \
    .list_take (sequencer_list_take[copy]), \
    .list_free (sequencer_list_free[copy]), \
    .seed_go (sequencer_seed_go[copy]), \
    .seed_bank (sequencer_seed_bank[copy]), \
    .seed_count (sequencer_seed_count[copy]), \
    .seed_line_scan (sequencer_seed_line_scan[copy]), \
    .marker_write_hold (sequencer_marker_write_hold[copy]), \
    .output_active (sequencer_output_active[copy]), \
    .output_line_scan (sequencer_output_line_scan[copy]), \
    .seq_start (sequencer_seq_start[copy]), \
    .seq_op (sequencer_seq_op[copy]), \
    .seq_first (sequencer_seq_first[copy]), \
    .seq_residue (sequencer_seq_residue[copy]), \
    .seq_halo_up (sequencer_seq_halo_up[copy]), \
    .seq_halo_dn (sequencer_seq_halo_dn[copy]), \
    .tile_in_flight (sequencer_tile_in_flight[copy]), \
    .pass_count_update (sequencer_pass_count_update[copy]), \
    .plateau_passes (sequencer_plateau_passes[copy]), \
    .jump_passes (sequencer_jump_passes[copy]), \
    .jump_error (sequencer_jump_error[copy]), \
    .stripe_clock_enable (sequencer_stripe_clock_enable[copy]), \
    .xbar_clock_enable (sequencer_xbar_clock_enable[copy]), \
    .labeler_clock_enable (sequencer_labeler_clock_enable[copy]), \
    .marker_clock_enable (sequencer_marker_clock_enable[copy]), \
    .mbist_clock_enable (sequencer_mbist_clock_enable[copy])

  wse_sequencer u_sequencer (
    .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode), .scan_en (scan_en), .mbist_en (mbist_en),
    `SEQUENCER_PORTS(0)
  );

  wse_sequencer_release u_sequencer_release (
    .clk (clk), .rst_n (core_rst_n), .test_mode (test_mode), .mbist_en (mbist_en),
    `SEQUENCER_PORTS(1)
  );

  for (genvar copy = 0; copy < 2; copy++) begin : g_sequencer_out
    assign sequencer_out[copy] = {sequencer_partition_rst_n[copy], sequencer_partitions_ready[copy], sequencer_abort[copy], sequencer_mbist_active[copy], sequencer_load_enable[copy], sequencer_list_take[copy], sequencer_list_free[copy], sequencer_seed_go[copy], sequencer_seed_bank[copy], sequencer_seed_count[copy], sequencer_seed_line_scan[copy], sequencer_marker_write_hold[copy], sequencer_output_active[copy], sequencer_output_line_scan[copy], sequencer_seq_start[copy], sequencer_seq_op[copy], sequencer_seq_first[copy], sequencer_seq_residue[copy], sequencer_seq_halo_up[copy], sequencer_seq_halo_dn[copy], sequencer_tile_in_flight[copy], sequencer_pass_count_update[copy], sequencer_plateau_passes[copy], sequencer_jump_passes[copy], sequencer_jump_error[copy], sequencer_stripe_clock_enable[copy], sequencer_xbar_clock_enable[copy], sequencer_labeler_clock_enable[copy], sequencer_marker_clock_enable[copy], sequencer_mbist_clock_enable[copy]};
  end

  // Sequencer peers
  // Every input is random, with BIST runs of a few hundred cycles and pass ends often enough
  // that tiles run through seeds, plateau and jump passes and out again.
  initial begin
    seed_process(4);
    forever begin
      settle_core();
      if (!mbist_en && $urandom % 6000 == 0) begin
        mbist_en = 1'b1;
      end else if (mbist_en && $urandom % 150 == 0) begin
        mbist_en = 1'b0;
      end
      tile_start        = ($urandom % 300 == 0);
      tile_line_scan    = $urandom;
      tile_dropped      = ($urandom % 2000 == 0);
      load_done         = ($urandom % 250 == 0);
      load_stripes      = ($urandom % 4 == 0) ? $urandom : 4'd0;
      list_waiting      = ($urandom % 3 != 0);
      list_bank         = $urandom;
      list_count        = $urandom;
      seed_done         = ($urandom % 8 == 0);
      marker_write_request_in = ($urandom % 20 == 0);
      marker_busy       = ($urandom % 10 == 0);
      output_reads_done = ($urandom % 150 == 0);
      tile_sent_in      = ($urandom % 200 == 0);
      labeler_busy      = ($urandom % 6 == 0);
      mbist_busy        = mbist_en && ($urandom % 2 == 0);
      seq_done          = (($urandom % 3) == 0) ? $urandom : 4'd0;
      seq_more          = (($urandom % 4) == 0) ? 4'd0 : $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // REGISTER PORT
  // ---------------------------------------------------------------------------

  logic        csr_req = 1'b0;
  logic        csr_write = 1'b0;
  logic [7:0]  csr_addr = 8'd0;
  logic [31:0] csr_wdata = 32'd0;
  logic        seed_list_hold = 1'b0;
  logic        list_take = 1'b0;
  logic        list_free = 1'b0;
  logic        marker_write_ack = 1'b0;
  logic        tile_in_flight = 1'b0;
  logic        mbist_done = 1'b0;
  logic        mbist_fail = 1'b0;
  logic [17:0] bist_result = 18'd0;
  logic        length_error = 1'b0;
  logic        jump_error = 1'b0;
  logic        tile_sent = 1'b0;
  logic        pass_count_update = 1'b0;
  logic [7:0]  plateau_passes = 8'd0;
  logic [7:0]  jump_passes = 8'd0;

  wire        csr_ack [2];
  wire [31:0] csr_rdata [2];
  wire        csr_config_line_scan [2];
  wire        csr_list_waiting [2];
  wire        csr_list_bank [2];
  wire [8:0]  csr_list_count [2];
  wire        csr_marker_write_request [2];
  wire        csr_marker_write_bank [2];
  wire [7:0]  csr_marker_write_entry [2];
  wire [13:0] csr_marker_write_data [2];

  wse_csr u_csr (
    .clk (clk), .rst_n (core_rst_n), .scan_en (scan_en),
    .register_clk (register_clk), .register_rst_n (register_rst_n), .core_reset_register_n (core_reset_register_n),
    .csr_req (csr_req), .csr_write (csr_write), .csr_addr (csr_addr), .csr_wdata (csr_wdata),
    .csr_ack (csr_ack[0]), .csr_rdata (csr_rdata[0]), .config_line_scan (csr_config_line_scan[0]),
    .config_count_framing (),
    .seed_list_hold (seed_list_hold), .seed_list_hold_flop (seed_list_hold), .list_take (list_take), .list_free (list_free),
    .list_waiting (csr_list_waiting[0]), .list_bank (csr_list_bank[0]), .list_count (csr_list_count[0]),
    .marker_write_request (csr_marker_write_request[0]), .marker_write_bank (csr_marker_write_bank[0]),
    .marker_write_entry (csr_marker_write_entry[0]), .marker_write_data (csr_marker_write_data[0]),
    .marker_write_ack (marker_write_ack), .tile_in_flight (tile_in_flight), .mbist_done (mbist_done),
    .mbist_fail (mbist_fail), .bist_result (bist_result), .length_error (length_error), .jump_error (jump_error),
    .tile_sent (tile_sent), .pass_count_update (pass_count_update), .plateau_passes (plateau_passes),
    .jump_passes (jump_passes)
  );

  wse_csr_release u_csr_release (
    .clk (clk), .rst_n (core_rst_n),
    .register_clk (register_clk), .register_rst_n (register_rst_n), .core_reset_register_n (core_reset_register_n),
    .csr_req (csr_req), .csr_write (csr_write), .csr_addr (csr_addr), .csr_wdata (csr_wdata),
    .csr_ack (csr_ack[1]), .csr_rdata (csr_rdata[1]), .config_line_scan (csr_config_line_scan[1]),
    .seed_list_hold (seed_list_hold), .seed_list_hold_flop (seed_list_hold), .list_take (list_take), .list_free (list_free),
    .list_waiting (csr_list_waiting[1]), .list_bank (csr_list_bank[1]), .list_count (csr_list_count[1]),
    .marker_write_request (csr_marker_write_request[1]), .marker_write_bank (csr_marker_write_bank[1]),
    .marker_write_entry (csr_marker_write_entry[1]), .marker_write_data (csr_marker_write_data[1]),
    .marker_write_ack (marker_write_ack), .tile_in_flight (tile_in_flight), .mbist_done (mbist_done),
    .mbist_fail (mbist_fail), .bist_result (bist_result), .length_error (length_error), .jump_error (jump_error),
    .tile_sent (tile_sent), .pass_count_update (pass_count_update), .plateau_passes (plateau_passes),
    .jump_passes (jump_passes)
  );

  // Host
  // A legal host holds its fields while csr_req is high and waits for csr_ack. Two hosts break
  // the interface: one changes its fields while csr_req is high, the other drops csr_req
  // before csr_ack.
  localparam logic [7:0] ADDRESSES [13] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h18, 8'h1C, 8'h20, 8'h24, 8'h28,
                                            8'h2C, 8'h30, 8'h14};
  int transfers = 0;
  int dropped_requests = 0;

  task automatic settle_register;
    @(posedge register_clk);
    #(0.5 + ($urandom % 300) / 100.0);
  endtask

  task automatic random_fields;
    csr_write = $urandom;
    csr_addr  = ($urandom % 16 == 0) ? $urandom : ADDRESSES[$urandom % 13];
    csr_wdata = ($urandom % 2) ? $urandom : ($urandom % 300);
    // Release 1.0 has no CONFIG bit 1, so it is never written here
    if (csr_addr == 8'h04) csr_wdata[1] = 1'b0;
  endtask

  initial begin
    seed_process(5);
    forever begin
      settle_register();
      random_fields();
      if ($urandom % 3 == 0) begin
        csr_req = 1'b1;
        if (enable_pulses) begin
          #((test_mode ? 1.0 : 5.0));
          csr_req = 1'b0;
          #0.5;
          csr_req = 1'b1;
        end
        while (!(csr_ack[0] === 1'b1)) begin
          settle_register();
          if (unstable_fields && $urandom % 3 == 0) begin
            random_fields();
          end
          if (early_drop && $urandom % 8 == 0) begin
            dropped_requests++;
            break;
          end
        end
        csr_req = 1'b0;
        transfers++;
        random_fields();
        while (csr_ack[0] === 1'b1) begin
          settle_register();
          random_fields();
        end
      end
    end
  end

  // Register port peers on clk
  initial begin
    seed_process(6);
    forever begin
      settle_core();
      if (!seed_list_hold && $urandom % 3000 == 0) begin
        seed_list_hold = 1'b1;
      end else if (seed_list_hold && $urandom % 40 == 0) begin
        seed_list_hold = 1'b0;
      end
      list_take         = ($urandom % 60 == 0);
      list_free         = ($urandom % 60 == 0);
      marker_write_ack  = csr_marker_write_request[0] && ($urandom % 3 == 0);
      tile_in_flight    = $urandom;
      mbist_done        = $urandom;
      mbist_fail        = $urandom;
      bist_result       = $urandom;
      length_error      = ($urandom % 400 == 0);
      jump_error        = ($urandom % 400 == 0);
      tile_sent         = ($urandom % 50 == 0);
      pass_count_update = ($urandom % 50 == 0);
      plateau_passes    = $urandom;
      jump_passes       = $urandom;
    end
  end

  // ---------------------------------------------------------------------------
  // COMPARISON
  // ---------------------------------------------------------------------------

  int loader_mismatches = 0;
  int sequencer_mismatches = 0;
  int csr_mismatches = 0;
  int csr_host_mismatches = 0;
  int reports = 0;

  function automatic void report(string unit, string name, logic [511:0] value, logic [511:0] release_value);
    if (reports < 12) begin
      $display("GROUP GATES MISMATCH %s %s at cycle %0d (%0t): 1.1 %0h, 1.0 %0h", unit, name, cycle, $time, value,
               release_value);
    end
    reports++;
  endfunction

  `define COMPARE(unit, counter, signal) \
    if (signal[0] !== signal[1]) begin counter++; report(unit, `"signal`", signal[0], signal[1]); end

  // Sampled half a period after each edge, away from every edge of either clock
  always @(negedge clk) begin
    #0.1;
    `COMPARE("loader", loader_mismatches, loader_pix_tready)
    `COMPARE("loader", loader_mismatches, loader_tile_start)
    `COMPARE("loader", loader_mismatches, loader_tile_line_scan)
    `COMPARE("loader", loader_mismatches, loader_load_done)
    `COMPARE("loader", loader_mismatches, loader_length_error)
    `COMPARE("loader", loader_mismatches, loader_load_stripes)
    `COMPARE("loader", loader_mismatches, loader_ld_valid)
    `COMPARE("loader", loader_mismatches, loader_ld_addr)
    `COMPARE("loader", loader_mismatches, loader_ld_data)
    `COMPARE("loader", loader_mismatches, loader_halo_up_in_valid)
    `COMPARE("loader", loader_mismatches, loader_halo_up_in_data)
    `COMPARE("loader", loader_mismatches, loader_halo_dn_in_valid)
    `COMPARE("loader", loader_mismatches, loader_halo_dn_in_data)
    `COMPARE("sequencer", sequencer_mismatches, sequencer_out)
    `COMPARE("csr", csr_mismatches, csr_config_line_scan)
    `COMPARE("csr", csr_mismatches, csr_list_waiting)
    `COMPARE("csr", csr_mismatches, csr_list_bank)
    `COMPARE("csr", csr_mismatches, csr_list_count)
    `COMPARE("csr", csr_mismatches, csr_marker_write_request)
    `COMPARE("csr", csr_mismatches, csr_marker_write_bank)
    `COMPARE("csr", csr_mismatches, csr_marker_write_entry)
    `COMPARE("csr", csr_mismatches, csr_marker_write_data)
  end

  always @(negedge register_clk) begin
    #0.2;
    `COMPARE("csr", csr_host_mismatches, csr_ack)
    `COMPARE("csr", csr_host_mismatches, csr_rdata)
  end

  // ---------------------------------------------------------------------------
  // REACH
  // ---------------------------------------------------------------------------

  // Events that each gate must follow, and the cycles with each gate closed, so that a pass
  // shows the stimulus reached them
  int tiles_done = 0;
  int length_errors = 0;
  int bist_starts = 0;
  int pass_updates = 0;
  int register_writes = 0;
  int marker_writes = 0;
  int commits = 0;
  int core_resets = 0;
  int register_resets = 0;
  int closed_tile = 0;
  int closed_input = 0;
  int closed_flow = 0;
  int closed_reset = 0;
  int closed_control = 0;
  int closed_transfer = 0;
  int closed_port = 0;
  int closed_port_input = 0;

  always @(posedge clk) begin
    if (core_rst_n) begin
      tiles_done    += loader_load_done[0];
      length_errors += loader_length_error[0];
      bist_starts   += u_sequencer.mbist_in & ~u_sequencer.mbist_previous;
      pass_updates  += sequencer_pass_count_update[0];
      register_writes += u_csr.register_write;
      marker_writes += u_csr.data_written;
      commits       += u_csr.commit;
      closed_tile    += !u_loader.u_tile_gate.enable;
      closed_input   += !u_loader.u_input_gate.enable;
      closed_flow    += !u_sequencer.u_flow_gate.enable;
      closed_reset   += !u_sequencer.u_reset_gate.enable;
      closed_control += !u_csr.u_control_gate.enable;
      closed_transfer += !u_csr.u_transfer_gate.enable;
    end
  end

  always @(posedge register_clk) begin
    if (register_rst_n) begin
      closed_port       += !u_csr.u_port_gate.enable;
      closed_port_input += !u_csr.u_port_input_gate.enable;
    end
  end

  always @(negedge core_rst_n) core_resets++;
  always @(negedge register_rst_n) register_resets++;

  // ---------------------------------------------------------------------------
  // END
  // ---------------------------------------------------------------------------

  initial begin
    @(posedge rst_n);
    repeat (cycles) @(posedge clk);
    $display("run %s, seed %0d, %0d cycles, test_mode %0d", test_name, seed, cycles, test_mode);
    $display("reach: %0d tiles loaded, %0d length errors, %0d BIST starts, %0d pass count updates", tiles_done,
             length_errors, bist_starts, pass_updates);
    $display("reach: %0d transfers (%0d dropped early), %0d register writes, %0d marker writes, %0d commits",
             transfers, dropped_requests, register_writes, marker_writes, commits);
    $display("reach: %0d core resets, %0d register port resets", core_resets, register_resets);
    $display("closed cycles: tile %0d, input %0d, flow %0d, reset %0d, control %0d, transfer %0d, port %0d, port input %0d",
             closed_tile, closed_input, closed_flow, closed_reset, closed_control, closed_transfer, closed_port,
             closed_port_input);
    $display("mismatches: loader %0d, sequencer %0d, register port core side %0d, register port host side %0d",
             loader_mismatches, sequencer_mismatches, csr_mismatches, csr_host_mismatches);
    if (loader_mismatches + sequencer_mismatches + csr_mismatches + csr_host_mismatches == 0) begin
      $display("GROUP GATES PASS %s", test_name);
    end else begin
      $display("GROUP GATES FAIL %s %0d mismatches", test_name, reports);
    end
    $finish;
  end

endmodule
