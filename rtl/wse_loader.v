// Pixel stream intake, load bus to the stripes and the halo exchange registers.
module wse_loader (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  // PIXEL STREAM
  input  wire         pix_tvalid,
  output reg          pix_tready,
  input  wire [63:0]  pix_tdata,
  input  wire         pix_tlast,

  // CONTROL
  input  wire         load_enable,         // level from the sequencer, cleared after load_done
  input  wire         abort,
  input  wire         config_line_scan,
  input  wire         config_count_framing,
  output reg          tile_start,          // pulse with the tile's own settings
  output reg          tile_line_scan,
  output reg          load_done,           // pulse once the last beat has left for its stripe
  output reg          length_error,        // pulse, the tile is dropped
  output wire [3:0]   load_stripes,        // stripes that need their clock for this load

  // LOAD BUS, STRIPE s IN BITS OF INDEX s
  output reg  [3:0]   ld_valid,
  output wire [35:0]  ld_addr,
  output wire [255:0] ld_data,

  // HALO EXCHANGE
  input  wire [3:0]   halo_up_out_valid,
  input  wire [255:0] halo_up_out_data,
  input  wire [3:0]   halo_dn_out_valid,
  input  wire [255:0] halo_dn_out_data,
  output wire [3:0]   halo_up_in_valid,
  output wire [255:0] halo_up_in_data,
  output wire [3:0]   halo_dn_in_valid,
  output wire [255:0] halo_dn_in_data
);

  localparam [3:0] DONE_DELAY = 4'd6;

  // ---------------------------------------------------------------------------
  // PORT REGISTERS
  // ---------------------------------------------------------------------------

  reg        valid_in;
  reg        ready_in;                   // pix_tready in the cycle valid_in was taken
  reg [63:0] data_in;
  reg        last_in;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_in <= 1'b0;
      ready_in <= 1'b0;
    end else begin
      valid_in <= pix_tvalid;
      ready_in <= pix_tready;
    end
  end

  // The beat registers are read only after a beat was offered and taken, so they load on
  // pix_tvalid with pix_tready and keep their clock stopped while the stream is idle.
  wire input_clk;

  wse_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (pix_tvalid & pix_tready),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      data_in <= 64'd0;
      last_in <= 1'b0;
    end else begin
      data_in <= pix_tdata;
      last_in <= pix_tlast;
    end
  end

  wire beat = valid_in & ready_in & ~abort;

  // ---------------------------------------------------------------------------
  // TILE COUNT AND READY
  // ---------------------------------------------------------------------------

  reg [11:0] beat_count;                 // beats already passed on
  reg        count_line_scan;            // height of the tile being counted
  reg        count_framing;              // the tile being counted ends on its count
  reg        discard;                    // after a missing pix_tlast, until the next one
  reg  [3:0] done_delay;

  wire        take             = beat & ~discard;
  wire        first_beat       = (beat_count == 12'd0);
  wire        line_scan_now    = first_beat ? config_line_scan : count_line_scan;
  wire [11:0] tile_beats       = line_scan_now ? 12'd512 : 12'd2048;
  wire        last_beat        = (beat_count == tile_beats - 12'd1);
  wire [11:0] beats_through    = beat_count + {11'd0, take};

  // With count framing the count marks the last beat and pix_tlast is not read
  wire        framing_now      = first_beat ? config_count_framing : count_framing;
  wire        last_mark        = framing_now ? last_beat : last_in;

  // A pix_tlast off the tile's last beat drops the tile, so that the stream realigns on it
  wire        early_last       = take & last_mark & ~last_beat;
  wire        missing_last     = take & ~last_mark & last_beat;
  wire        drop             = early_last | missing_last;

  // The ready for the next cycle counts this cycle's beat only if it is taken, so it falls once
  // the tile's last beat has been taken and stays high while the sender pauses before it. A drop
  // restarts the count, and ready rises again in the next cycle.
  wire        taken_now        = pix_tvalid & pix_tready;
  wire        room_for_next    = drop | ((beats_through + {11'd0, taken_now}) < tile_beats);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_tready <= 1'b0;
    end else begin
      pix_tready <= load_enable & ~abort & room_for_next;
    end
  end

  // Tile state clock
  // The count, the tile flags and the load valids change only on a taken beat, while they are
  // not yet back at rest, or when the count is cleared between tiles.
  wire tile_clk;
  wire tile_busy = discard | tile_start | length_error | load_done | (done_delay != 4'd0) | (ld_valid != 4'd0);
  wire tile_clear = (~load_enable | abort) & (~first_beat | count_line_scan);

  wse_clock_gate u_tile_gate (
    .clk         (clk),
    .enable      (take | tile_busy | tile_clear),
    .test_enable (scan_en),
    .gated_clk   (tile_clk)
  );

  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count      <= 12'd0;
      count_line_scan <= 1'b0;
    end else if (!load_enable || abort || drop) begin
      beat_count      <= 12'd0;
      count_line_scan <= 1'b0;
    end else if (take) begin
      beat_count <= beats_through;
      if (first_beat) begin
        count_line_scan <= config_line_scan;
      end
    end
  end

  // Read only after the tile's first beat, so it needs no clear between tiles
  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_framing <= 1'b0;
    end else if (take && first_beat) begin
      count_framing <= config_count_framing;
    end
  end

  // Count framing ends a discard at once, since no pix_tlast will end it
  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      discard <= 1'b0;
    end else if (!load_enable || abort || framing_now) begin
      discard <= 1'b0;
    end else if (discard) begin
      discard <= ~(beat & last_mark);
    end else begin
      discard <= missing_last;
    end
  end

  // Tile settings
  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_start <= 1'b0;
    end else begin
      tile_start <= take & first_beat;
    end
  end

  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_line_scan <= 1'b0;
    end else if (take && first_beat) begin
      tile_line_scan <= config_line_scan;
    end
  end

  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      length_error <= 1'b0;
    end else begin
      length_error <= drop;
    end
  end

  // Done, a few cycles after the last beat so its write lands before any seed

  always @(posedge tile_clk or negedge rst_n) begin
    if (!rst_n) begin
      done_delay <= 4'd0;
      load_done  <= 1'b0;
    end else if (abort) begin
      done_delay <= 4'd0;
      load_done  <= 1'b0;
    end else begin
      load_done <= (done_delay == 4'd1);
      if (take && last_beat && last_mark) begin
        done_delay <= DONE_DELAY;
      end else if (done_delay != 4'd0) begin
        done_delay <= done_delay - 4'd1;
      end
    end
  end

  assign load_stripes = ((valid_in && !discard) || beat_count != 12'd0) ? (line_scan_now ? 4'b0001 : 4'b1111) : 4'b0000;

  // ---------------------------------------------------------------------------
  // LOAD BUS
  // ---------------------------------------------------------------------------

  // One register stage per stripe, placed beside it, clocked only on the beats it takes
  wire [1:0] beat_stripe = line_scan_now ? 2'd0 : beat_count[10:9];

  genvar stripe;

  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_load_stage
      wire select = take && (beat_stripe == stripe);
      wire stage_clk;
      reg [8:0]  stage_addr;
      reg [63:0] stage_data;

      wse_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (select),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
      );

      always @(posedge tile_clk or negedge rst_n) begin
        if (!rst_n) begin
          ld_valid[stripe] <= 1'b0;
        end else begin
          ld_valid[stripe] <= select;
        end
      end

      always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_addr <= 9'd0;
          stage_data <= 64'd0;
        end else begin
          stage_addr <= beat_count[8:0];
          stage_data <= data_in;
        end
      end

      assign ld_addr[9*stripe+8:9*stripe]      = stage_addr;
      assign ld_data[64*stripe+63:64*stripe]   = stage_data;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // HALO EXCHANGE
  // ---------------------------------------------------------------------------

  // Stripe s row 31 goes down to stripe s+1, stripe s+1 row 0 goes up to stripe s, each
  // through one register that is clocked only when its row is valid. The outer edges of
  // stripes 0 and 3 have no neighbour.
  generate
    for (stripe = 0; stripe < 3; stripe = stripe + 1) begin : g_halo
      reg        down_valid;
      reg [63:0] down_data;
      reg        up_valid;
      reg [63:0] up_data;
      wire       down_clk;
      wire       up_clk;

      wse_clock_gate u_down_gate (
        .clk         (clk),
        .enable      (halo_dn_out_valid[stripe]),
        .test_enable (scan_en),
        .gated_clk   (down_clk)
      );

      wse_clock_gate u_up_gate (
        .clk         (clk),
        .enable      (halo_up_out_valid[stripe+1]),
        .test_enable (scan_en),
        .gated_clk   (up_clk)
      );

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          down_valid <= 1'b0;
          up_valid   <= 1'b0;
        end else begin
          down_valid <= halo_dn_out_valid[stripe];
          up_valid   <= halo_up_out_valid[stripe+1];
        end
      end

      always @(posedge down_clk or negedge rst_n) begin
        if (!rst_n) begin
          down_data <= 64'd0;
        end else begin
          down_data <= halo_dn_out_data[64*stripe+63:64*stripe];
        end
      end

      always @(posedge up_clk or negedge rst_n) begin
        if (!rst_n) begin
          up_data <= 64'd0;
        end else begin
          up_data <= halo_up_out_data[64*stripe+127:64*stripe+64];
        end
      end

      assign halo_up_in_valid[stripe+1]                 = down_valid;
      assign halo_up_in_data[64*stripe+127:64*stripe+64] = down_data;
      assign halo_dn_in_valid[stripe]                   = up_valid;
      assign halo_dn_in_data[64*stripe+63:64*stripe]    = up_data;
    end
  endgenerate

  assign halo_up_in_valid[0]       = 1'b0;
  assign halo_up_in_data[63:0]     = 64'd0;
  assign halo_dn_in_valid[3]       = 1'b0;
  assign halo_dn_in_data[255:192]  = 64'd0;

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(discard && beat_count != 12'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(discard && (tile_start || load_done)));

endmodule
