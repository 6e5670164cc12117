// Tile flow: load, seeds, plateau and jump passes, output, and the clock enables.
module wse_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        scan_en,
  input  wire        mbist_en,

  // PARTITION RESET
  output wire        partition_rst_n,
  output wire        partitions_ready,
  output wire        abort,
  output wire        abort_register,          // abort without mbist_in, for a synchronizer
  output wire        mbist_active,

  // LOADER
  output reg         load_enable,
  input  wire        tile_start,
  input  wire        tile_line_scan,
  input  wire        tile_dropped,
  input  wire        load_done,
  input  wire [3:0]  load_stripes,

  // SEED LISTS
  input  wire        list_waiting,
  input  wire        list_bank,
  input  wire [8:0]  list_count,
  output reg         list_take,
  output reg         list_free,

  // MARKER TABLE
  output reg         seed_go,
  output reg         seed_bank,
  output reg  [8:0]  seed_count,
  output reg         seed_line_scan,
  input  wire        seed_done,
  output wire        marker_write_hold,
  input  wire        marker_write_request,
  input  wire        marker_busy,

  // LABELER
  output reg         output_active,
  output reg         output_line_scan,
  input  wire        output_reads_done,
  input  wire        tile_sent,
  input  wire        labeler_busy,

  // MEMORY BIST
  input  wire        mbist_busy,

  // PASSES, STRIPE s IN BITS OF INDEX s
  output reg  [3:0]  seq_start,
  output reg         seq_op,
  output reg         seq_first,
  output reg  [1:0]  seq_residue,
  output reg  [3:0]  seq_halo_up,
  output reg  [3:0]  seq_halo_dn,
  input  wire [3:0]  seq_done,
  input  wire [3:0]  seq_more,

  // STATUS
  output wire        tile_in_flight,
  output reg         pass_count_update,
  output reg  [7:0]  plateau_passes,
  output reg  [7:0]  jump_passes,
  output reg         jump_error,

  // CLOCK ENABLES
  output reg  [3:0]  stripe_clock_enable,
  output reg         xbar_clock_enable,
  output reg         labeler_clock_enable,
  output reg         marker_clock_enable,
  output reg         mbist_clock_enable
);

  localparam [3:0] PARTITION_HOLD   = 4'd6;
  localparam [3:0] PARTITION_SETTLE = 4'd3;
  localparam [3:0] LINGER_CYCLES    = 4'd15;
  localparam [7:0] JUMP_LIMIT       = 8'd16;

  localparam [2:0] PROC_IDLE       = 3'd0;
  localparam [2:0] PROC_WAIT_OUTPUT = 3'd1;
  localparam [2:0] PROC_SEED       = 3'd2;
  localparam [2:0] PROC_PASS_START = 3'd3;
  localparam [2:0] PROC_PASS_WAIT  = 3'd4;
  localparam [2:0] PROC_FINISH     = 3'd5;

  // ---------------------------------------------------------------------------
  // BIST MODE AND PARTITION RESET
  // ---------------------------------------------------------------------------

  reg       mbist_in;
  reg       mbist_previous;
  reg [1:0] release_count;
  reg       abort_hold;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_in       <= 1'b0;
      mbist_previous <= 1'b0;
    end else begin
      mbist_in       <= mbist_en;
      mbist_previous <= mbist_in;
    end
  end

  // The BIST hold and the partition reset settle after reset and after each BIST start, and
  // then hold until the next BIST, so their clock runs only until then. release_count counts
  // only while abort_hold is high, and hold_count only while partition_reset_n is low.
  reg  [3:0] hold_count;
  reg  [3:0] settle_count;
  reg        partition_reset_n;
  wire       reset_clk;

  wse_clock_gate u_reset_gate (
    .clk         (clk),
    .enable      (mbist_in | abort_hold | ~partition_reset_n | (settle_count != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (reset_clk)
  );

  // BIST hold
  // abort stops tiles and marker writes and holds the seed lists clear from the first edge that
  // sees mbist_en high to the fourth edge after it falls. The register port marks the seed list
  // writes raised in it by its own synchronized copy of abort_hold, which reg_rst_n leaves running.
  always @(posedge reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_hold    <= 1'b0;
      release_count <= 2'd0;
    end else if (mbist_in) begin
      abort_hold    <= 1'b1;
      release_count <= 2'd2;
    end else if (release_count != 2'd0) begin
      release_count <= release_count - 2'd1;
    end else begin
      abort_hold <= 1'b0;
    end
  end

  assign abort             = abort_hold | mbist_in;
  assign abort_register    = abort_hold;
  assign mbist_active      = mbist_in;
  assign marker_write_hold = abort;

  // The partitions and the crossbar are held in reset after the core reset and again when BIST
  // starts, which drops any pass or crossbar read in flight.
  always @(posedge reset_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count        <= PARTITION_HOLD;
      settle_count      <= PARTITION_SETTLE;
      partition_reset_n <= 1'b0;
    end else if (mbist_in && !mbist_previous) begin
      hold_count        <= PARTITION_HOLD;
      settle_count      <= PARTITION_SETTLE;
      partition_reset_n <= 1'b0;
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end else if (!partition_reset_n) begin
      partition_reset_n <= 1'b1;
    end else if (settle_count != 4'd0) begin
      settle_count <= settle_count - 4'd1;
    end
  end

  // Scan takes the partitions' reset straight from the reset pin
  assign partition_rst_n  = test_mode ? rst_n : partition_reset_n;
  assign partitions_ready = partition_reset_n & (settle_count == 4'd0) & ~(mbist_in & ~mbist_previous);

  // ---------------------------------------------------------------------------
  // TILE FLOW
  // ---------------------------------------------------------------------------

  reg [2:0] proc_state;
  reg       proc_line_scan;
  reg       jumping;
  reg [3:0] done_seen;
  reg       more_seen;
  reg [3:0] done_in;
  reg [3:0] more_in;
  reg [7:0] jump_count;

  wire [3:0] active_stripes = proc_line_scan ? 4'b0001 : 4'b1111;
  wire [3:0] done_now       = done_seen | (done_in & active_stripes);
  wire       more_now       = more_seen | ((done_in & more_in & active_stripes) != 4'd0);
  wire       pass_complete  = (proc_state == PROC_PASS_WAIT) && (done_now == active_stripes);
  wire       flow_ready     = partitions_ready & ~abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_in <= 4'd0;
      more_in <= 4'd0;
    end else begin
      done_in <= seq_done;
      more_in <= seq_more;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_line_scan <= 1'b0;
    end else if (tile_start) begin
      proc_line_scan <= tile_line_scan;
    end
  end

  // While a tile loads or the block is idle, the flow waits in PROC_IDLE, and only load_done,
  // a label read end or a partition reset can move it. pass_count_update is the one pulse that
  // is still high in PROC_IDLE, the others end in states that keep the clock running.
  wire flow_clk;

  wse_clock_gate u_flow_gate (
    .clk         (clk),
    .enable      (~flow_ready | (proc_state != PROC_IDLE) | ~load_enable | load_done | output_reads_done | pass_count_update),
    .test_enable (scan_en),
    .gated_clk   (flow_clk)
  );

  always @(posedge flow_clk or negedge rst_n) begin
    if (!rst_n) begin
      proc_state        <= PROC_IDLE;
      load_enable       <= 1'b0;
      seed_go           <= 1'b0;
      seed_bank         <= 1'b0;
      seed_count        <= 9'd0;
      seed_line_scan    <= 1'b0;
      list_take         <= 1'b0;
      list_free         <= 1'b0;
      jumping           <= 1'b0;
      done_seen         <= 4'd0;
      more_seen         <= 1'b0;
      jump_count        <= 8'd0;
      plateau_passes    <= 8'd0;
      jump_passes       <= 8'd0;
      pass_count_update <= 1'b0;
      jump_error        <= 1'b0;
      seq_start         <= 4'd0;
      seq_op            <= 1'b0;
      seq_first         <= 1'b0;
      seq_residue       <= 2'd0;
      seq_halo_up       <= 4'd0;
      seq_halo_dn       <= 4'd0;
      output_active     <= 1'b0;
      output_line_scan  <= 1'b0;
    end else if (!flow_ready) begin
      proc_state        <= PROC_IDLE;
      load_enable       <= 1'b0;
      seed_go           <= 1'b0;
      list_take         <= 1'b0;
      list_free         <= 1'b0;
      jumping           <= 1'b0;
      done_seen         <= 4'd0;
      more_seen         <= 1'b0;
      pass_count_update <= 1'b0;
      jump_error        <= 1'b0;
      seq_start         <= 4'd0;
      output_active     <= 1'b0;
    end else begin
      pass_count_update <= 1'b0;
      jump_error        <= 1'b0;
      seq_start         <= 4'd0;
      list_take         <= 1'b0;
      list_free         <= 1'b0;

      // Output slot
      if (output_reads_done) begin
        output_active <= 1'b0;
      end

      case (proc_state)
        PROC_IDLE: begin
          load_enable <= ~load_done;
          if (load_done) begin
            proc_state <= PROC_WAIT_OUTPUT;
          end
        end

        // Seeds write the pointer memories, so the previous tile must have read them all, and the
        // tile waits here for a committed seed list
        PROC_WAIT_OUTPUT: begin
          if (!output_active && !output_reads_done && !seed_done && list_waiting) begin
            seed_go        <= 1'b1;
            seed_bank      <= list_bank;
            seed_count     <= list_count;
            seed_line_scan <= proc_line_scan;
            list_take      <= 1'b1;
            proc_state     <= PROC_SEED;
          end
        end

        PROC_SEED: begin
          if (seed_done) begin
            seed_go        <= 1'b0;
            list_free      <= 1'b1;
            jumping        <= 1'b0;
            seq_first      <= 1'b1;
            seq_residue    <= 2'd0;
            plateau_passes <= 8'd0;
            jump_count     <= 8'd0;
            proc_state     <= PROC_PASS_START;
          end
        end

        PROC_PASS_START: begin
          seq_start   <= active_stripes;
          seq_op      <= jumping;
          seq_halo_up <= proc_line_scan ? 4'b0000 : 4'b1110;
          seq_halo_dn <= proc_line_scan ? 4'b0000 : 4'b0111;
          done_seen   <= 4'd0;
          more_seen   <= 1'b0;
          proc_state  <= PROC_PASS_WAIT;
        end

        PROC_PASS_WAIT: begin
          done_seen <= done_now;
          more_seen <= more_now;
          if (pass_complete) begin
            proc_state <= PROC_PASS_START;
            if (!jumping) begin
              if (plateau_passes != 8'd255) begin
                plateau_passes <= plateau_passes + 8'd1;
              end
              if (seq_first) begin
                seq_first   <= 1'b0;
                seq_residue <= 2'd0;
              end else begin
                seq_residue <= (seq_residue == 2'd2) ? 2'd0 : seq_residue + 2'd1;
              end
              // Pass 2 runs even when pass 1 reaches nothing, because the seeds already stand at
              // distance 0 and can reach their plateaus
              if (!more_now && !seq_first) begin
                jumping <= 1'b1;
              end
            end else begin
              jump_count <= jump_count + 8'd1;
              if (!more_now || jump_count + 8'd1 == JUMP_LIMIT) begin
                jump_error <= more_now;
                proc_state <= PROC_FINISH;
              end
            end
          end
        end

        PROC_FINISH: begin
          jumping <= 1'b0;
          if (!output_active && !output_reads_done) begin
            jump_passes       <= jump_count;
            pass_count_update <= 1'b1;
            output_active     <= 1'b1;
            output_line_scan  <= proc_line_scan;
            proc_state        <= PROC_IDLE;
          end
        end

        default: begin
          proc_state <= PROC_IDLE;
        end
      endcase
    end
  end

  // Tiles between their first pixel beat and their last label beat, or their drop by the loader.
  // A tile of one beat starts and is dropped in the same cycle.
  reg  [1:0] tiles_in_flight;
  wire [1:0] tiles_ending = {1'b0, tile_sent} + {1'b0, tile_dropped};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tiles_in_flight <= 2'd0;
    end else if (!flow_ready) begin
      tiles_in_flight <= 2'd0;
    end else begin
      tiles_in_flight <= tiles_in_flight + {1'b0, tile_start} - tiles_ending;
    end
  end

  assign tile_in_flight = (tiles_in_flight != 2'd0);

  // ---------------------------------------------------------------------------
  // CLOCK ENABLES
  // ---------------------------------------------------------------------------

  // Every gate is on in reset, while the partitions are held, and for BIST. A stripe gate stays
  // on for a few cycles after its last use so its pin stages and memory writes can finish.
  wire       force_on        = ~partitions_ready | mbist_in;
  wire       proc_busy       = (proc_state == PROC_SEED) || (proc_state == PROC_PASS_START) || (proc_state == PROC_PASS_WAIT);
  wire [3:0] output_stripes  = output_line_scan ? 4'b0001 : 4'b1111;
  wire [3:0] stripe_need     = {4{force_on}}
                             | load_stripes
                             | (proc_busy ? active_stripes : 4'b0000)
                             | (output_active ? output_stripes : 4'b0000);
  wire       xbar_need       = force_on | (proc_busy & jumping & ~proc_line_scan);

  reg [3:0] xbar_linger;

  genvar stripe;

  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_stripe_enable
      reg [3:0] linger;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          linger                      <= LINGER_CYCLES;
          stripe_clock_enable[stripe] <= 1'b1;
        end else begin
          stripe_clock_enable[stripe] <= stripe_need[stripe] | (linger != 4'd0);
          if (stripe_need[stripe]) begin
            linger <= LINGER_CYCLES;
          end else if (linger != 4'd0) begin
            linger <= linger - 4'd1;
          end
        end
      end
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xbar_linger       <= LINGER_CYCLES;
      xbar_clock_enable <= 1'b1;
    end else begin
      xbar_clock_enable <= xbar_need | (xbar_linger != 4'd0);
      if (xbar_need) begin
        xbar_linger <= LINGER_CYCLES;
      end else if (xbar_linger != 4'd0) begin
        xbar_linger <= xbar_linger - 4'd1;
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      labeler_clock_enable <= 1'b1;
      marker_clock_enable  <= 1'b1;
      mbist_clock_enable   <= 1'b1;
    end else begin
      labeler_clock_enable <= force_on | abort | output_active | labeler_busy;
      marker_clock_enable  <= force_on | abort | seed_go | marker_write_request | marker_busy;
      mbist_clock_enable   <= force_on | abort | mbist_busy;
    end
  end

endmodule
