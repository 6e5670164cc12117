// Plateau pass engine: height reads, row buffers, the pixel window and the write-back of each word.
module stripe_window #(
  parameter LANES = 4                    // pixels per step, which the read schedule takes as one memory word
) (
  input  wire                      clk,
  input  wire                      rst_n,

  // PASS CONTROL
  input  wire                      start,
  input  wire                      abort,
  input  wire                      halo_up,
  input  wire                      halo_dn,
  output reg                       done,
  output reg                       more,
  output wire                      busy,
  output wire                      pass_active,

  // HEIGHT PAIR
  output wire                      height0_en,
  output wire                      height0_we,
  output wire [8:0]                height0_addr,
  output wire [63:0]               height0_wdata,
  output wire [63:0]               height0_wmask,
  input  wire [63:0]               height0_rdata,
  output wire                      height1_en,
  output wire                      height1_we,
  output wire [8:0]                height1_addr,
  output wire [63:0]               height1_wdata,
  output wire [63:0]               height1_wmask,
  input  wire [63:0]               height1_rdata,

  // POINTER PAIR
  output wire                      pointer0_en,
  output wire                      pointer0_we,
  output wire [8:0]                pointer0_addr,
  output wire [63:0]               pointer0_wdata,
  output wire [63:0]               pointer0_wmask,
  output wire                      pointer1_en,
  output wire                      pointer1_we,
  output wire [8:0]                pointer1_addr,
  output wire [63:0]               pointer1_wdata,
  output wire [63:0]               pointer1_wmask,

  // HALO ROWS
  input  wire                      halo_up_word_valid,   // row -1, into the odd buffer
  input  wire [4:0]                halo_up_word_index,
  input  wire [63:0]               halo_up_word_data,
  input  wire                      halo_up_complete,
  input  wire                      halo_dn_word_valid,   // row 32, in column order
  input  wire [63:0]               halo_dn_word_data,
  output wire                      send_up_valid,
  output wire [63:0]               send_up_data,
  output wire                      send_dn_valid,
  output wire [63:0]               send_dn_data,

  // LANES
  output wire [3:0]                stage_enable,
  output wire [3*(LANES+2)*16-1:0] window_pixels,        // north, middle, south rows of LANES + 2 pixels
  output wire [3:0]                window_border,        // {east, west, south, north} neighbours exist
  output wire [4:0]                lane_row,             // at stage 3
  output wire [6:0]                lane_column_base,
  input  wire [8*LANES-1:0]        lane_distance,        // at stage 4
  input  wire [LANES-1:0]          lane_changed,
  input  wire [LANES-1:0]          lane_seed,
  input  wire [16*LANES-1:0]       lane_entry
);

  localparam WORD = 16 * LANES;

  // LANE COUNT
  // The read schedule takes one memory word of four pixels a step, so any other count would drop
  // part of every word.
  generate
    if (LANES != 4) begin : g_lane_count
      $error("stripe_window: LANES is %0d, but the read schedule takes one 64-bit word of four pixels a step, so LANES must be 4", LANES);
    end
  endgenerate

  localparam [2:0] IDLE   = 3'd0;
  localparam [2:0] FILL   = 3'd1;
  localparam [2:0] MAIN   = 3'd2;
  localparam [2:0] REREAD = 3'd3;
  localparam [2:0] DRAIN  = 3'd4;

  localparam [1:0] FROM_MEMORY = 2'd0;
  localparam [1:0] FROM_HALO   = 2'd1;
  localparam [1:0] FLUSH       = 2'd2;
  localparam [1:0] FINISHED    = 2'd3;

  integer position_index;
  integer lane_index;

  reg [2:0] state;
  reg [5:0] fill_count;
  reg [4:0] read_row;
  reg [4:0] read_word;

  // READ ISSUE
  // Channel A reads the stripe for the window and row 0 again for the upper
  // neighbour, channel B reads row 31 for the lower neighbour during the fill.
  reg       a_valid;
  reg       a_send;
  reg [4:0] a_row;
  reg [4:0] a_word;
  reg       a1_valid;
  reg       a1_send;
  reg [4:0] a1_row;
  reg [4:0] a1_word;
  reg       a2_valid;
  reg       a2_send;
  reg [4:0] a2_row;
  reg [4:0] a2_word;
  reg       b_valid;
  reg [4:0] b_word;
  reg       b1_valid;
  reg       b1_bank;
  reg       b2_valid;
  reg       b2_bank;

  reg       stage4_valid;
  reg [4:0] stage4_word;

  // A read gives way to the write of its memory in the same cycle. That only
  // happens around row 32, whose words come at the lower neighbour's pace.
  wire       write_next_bank = stage4_word[0];
  wire       main_blocked = stage4_valid & (write_next_bank == read_word[0]);

  // Row 1 waits for the whole of row -1, as both go into the odd buffer
  // through one data port.
  wire       halo_wait = (read_row == 5'd1) & halo_up & ~halo_up_complete;

  wire       fill_a = (state == FILL) & (fill_count != 6'd0);
  wire       fill_b = (state == FILL) & (fill_count != 6'd32) & halo_dn;
  wire       main_issue = (state == MAIN) & ~main_blocked & ~halo_wait;
  wire       reread_issue = (state == REREAD) & ~main_blocked;
  wire       last_word = read_word == 5'd31;
  wire       window_finished;
  wire       pipeline_empty;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      fill_count <= 6'd0;
      read_row <= 5'd0;
      read_word <= 5'd0;
    end else if (abort) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= FILL;
            fill_count <= 6'd0;
          end
        end
        FILL: begin
          fill_count <= fill_count + 6'd1;
          if (fill_count == 6'd32) begin
            state <= MAIN;
            read_row <= 5'd1;
            read_word <= 5'd0;
          end
        end
        MAIN: begin
          if (main_issue) begin
            read_word <= read_word + 5'd1;
            if (last_word) begin
              read_row <= read_row + 5'd1;
              if (read_row == 5'd31) begin
                state <= halo_up ? REREAD : DRAIN;
              end
            end
          end
        end
        REREAD: begin
          if (reread_issue) begin
            read_word <= read_word + 5'd1;
            if (last_word) begin
              state <= DRAIN;
            end
          end
        end
        DRAIN: begin
          if (window_finished && pipeline_empty) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_send <= 1'b0;
      a_row <= 5'd0;
      a_word <= 5'd0;
      b_valid <= 1'b0;
      b_word <= 5'd0;
    end else begin
      a_valid <= ~abort & (fill_a | main_issue | reread_issue);
      b_valid <= ~abort & fill_b;
      if (fill_a) begin
        a_send <= 1'b0;
        a_row <= 5'd0;
        a_word <= fill_count[4:0] - 5'd1;
      end else if (main_issue || reread_issue) begin
        a_send <= state == REREAD;
        a_row <= state == REREAD ? 5'd0 : read_row;
        a_word <= read_word;
      end
      if (fill_b) begin
        b_word <= fill_count[4:0];
      end
    end
  end

  // READ DATA TAGS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a1_valid <= 1'b0;
      a1_send <= 1'b0;
      a1_row <= 5'd0;
      a1_word <= 5'd0;
      a2_valid <= 1'b0;
      a2_send <= 1'b0;
      a2_row <= 5'd0;
      a2_word <= 5'd0;
      b1_valid <= 1'b0;
      b1_bank <= 1'b0;
      b2_valid <= 1'b0;
      b2_bank <= 1'b0;
    end else begin
      a1_valid <= a_valid & ~abort;
      a2_valid <= a1_valid & ~abort;
      b1_valid <= b_valid & ~abort;
      b2_valid <= b1_valid & ~abort;
      if (a_valid) begin
        a1_send <= a_send;
        a1_row <= a_row;
        a1_word <= a_word;
      end
      if (a1_valid) begin
        a2_send <= a1_send;
        a2_row <= a1_row;
        a2_word <= a1_word;
      end
      if (b_valid) begin
        b1_bank <= b_word[0];
      end
      if (b1_valid) begin
        b2_bank <= b1_bank;
      end
    end
  end

  wire [63:0] a2_data = a2_word[0] ? height1_rdata : height0_rdata;

  assign send_up_valid = a2_valid & a2_send;
  assign send_up_data = a2_data;
  assign send_dn_valid = b2_valid;
  assign send_dn_data = b2_bank ? height1_rdata : height0_rdata;

  // ARRIVALS
  // A word of row R reaches the window as column R-2, R-1, R of its position.
  // Row 32 comes from the lower neighbour or is absent, and one flush step
  // after it completes the last word of row 31.
  reg  [1:0] arrival_phase;
  reg  [4:0] row32_count;

  reg        arrival_valid;
  reg  [5:0] arrival_row;
  reg  [4:0] arrival_word;
  reg  [WORD-1:0] arrival_data;

  always @* begin
    arrival_valid = 1'b0;
    arrival_row = {1'b0, a2_row};
    arrival_word = a2_word;
    arrival_data = a2_data;
    case (arrival_phase)
      FROM_MEMORY: begin
        arrival_valid = a2_valid & ~a2_send;
      end
      FROM_HALO: begin
        arrival_valid = halo_dn ? halo_dn_word_valid : 1'b1;
        arrival_row = 6'd32;
        arrival_word = row32_count;
        arrival_data = halo_dn_word_data;
      end
      FLUSH: begin
        arrival_valid = 1'b1;
        arrival_row = 6'd33;
        arrival_word = 5'd0;
      end
      default: begin
        arrival_valid = 1'b0;
      end
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_phase <= FINISHED;
      row32_count <= 5'd0;
    end else if (abort) begin
      arrival_phase <= FINISHED;
    end else if (state == IDLE && start) begin
      arrival_phase <= FROM_MEMORY;
      row32_count <= 5'd0;
    end else if (arrival_valid) begin
      case (arrival_phase)
        FROM_MEMORY: begin
          if (arrival_row == 6'd31 && arrival_word == 5'd31) begin
            arrival_phase <= FROM_HALO;
          end
        end
        FROM_HALO: begin
          row32_count <= row32_count + 5'd1;
          if (row32_count == 5'd31) begin
            arrival_phase <= FLUSH;
          end
        end
        default: begin
          arrival_phase <= FINISHED;
        end
      endcase
    end
  end

  assign window_finished = arrival_phase == FINISHED;

  // ROW BUFFERS
  // Rows of even and odd number, one word per position. A memory word of row R
  // replaces row R-2 at its position in the same edge that the column is taken.
  wire [31:0] word_select = 32'd1 << arrival_word;
  wire [31:0] halo_select = 32'd1 << halo_up_word_index;
  wire        buffer_write = arrival_valid & ~arrival_row[5];
  wire [31:0] even_write = word_select & {32{buffer_write & ~arrival_row[0]}};
  wire [31:0] odd_write_memory = word_select & {32{buffer_write & arrival_row[0]}};
  wire [31:0] odd_write = odd_write_memory | (halo_select & {32{halo_up_word_valid}});
  wire [WORD-1:0] odd_data = halo_up_word_valid ? halo_up_word_data : arrival_data;

  wire [32*WORD-1:0] even_words;
  wire [32*WORD-1:0] odd_words;

  genvar position;
  generate
    for (position = 0; position < 32; position = position + 1) begin : g_buffer
      reg [WORD-1:0] even_word;
      reg [WORD-1:0] odd_word;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          even_word <= {WORD{1'b0}};
        end else if (even_write[position]) begin
          even_word <= arrival_data;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          odd_word <= {WORD{1'b0}};
        end else if (odd_write[position]) begin
          odd_word <= odd_data;
        end
      end

      assign even_words[WORD*position +: WORD] = even_word;
      assign odd_words[WORD*position +: WORD] = odd_word;
    end
  endgenerate

  reg [WORD-1:0] even_read;
  reg [WORD-1:0] odd_read;

  always @* begin
    even_read = {WORD{1'b0}};
    odd_read = {WORD{1'b0}};
    for (position_index = 0; position_index < 32; position_index = position_index + 1) begin
      even_read = even_read | (even_words[WORD*position_index +: WORD] & {WORD{word_select[position_index]}});
      odd_read = odd_read | (odd_words[WORD*position_index +: WORD] & {WORD{word_select[position_index]}});
    end
  end

  wire [WORD-1:0] column_north = arrival_row[0] ? odd_read : even_read;
  wire [WORD-1:0] column_middle = arrival_row[0] ? even_read : odd_read;

  // WINDOW
  // Three columns: the last pixel of the previous word, the centre word and
  // the next word, each as north, middle and south rows.
  reg [47:0]     left_column;
  reg [3*WORD-1:0] center_column;
  reg [3*WORD-1:0] right_column;

  reg            window_valid;
  reg [4:0]      window_row;
  reg [4:0]      window_word;
  reg [3:0]      border;

  wire [4:0] center_row = arrival_word == 5'd0 ? arrival_row[4:0] - 5'd2 : arrival_row[4:0] - 5'd1;
  wire [4:0] center_word = arrival_word - 5'd1;
  wire       center_in_stripe = (arrival_word == 5'd0) ? (arrival_row >= 6'd2) : (arrival_row >= 6'd1);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left_column <= 48'b0;
      center_column <= {3*WORD{1'b0}};
      right_column <= {3*WORD{1'b0}};
      window_row <= 5'd0;
      window_word <= 5'd0;
      border <= 4'b0;
    end else if (arrival_valid) begin
      left_column <= {center_column[3*WORD-1 -: 16], center_column[2*WORD-1 -: 16], center_column[WORD-1 -: 16]};
      center_column <= right_column;
      right_column <= {arrival_data, column_middle, column_north};
      window_row <= center_row;
      window_word <= center_word;
      border[0] <= (center_row != 5'd0) | halo_up;
      border[1] <= (center_row != 5'd31) | halo_dn;
      border[2] <= center_word != 5'd0;
      border[3] <= center_word != 5'd31;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= arrival_valid & center_in_stripe & ~abort;
    end
  end

  genvar grid_row;
  generate
    for (grid_row = 0; grid_row < 3; grid_row = grid_row + 1) begin : g_grid
      assign window_pixels[(LANES+2)*16*grid_row +: (LANES+2)*16] = {right_column[WORD*grid_row +: 16], center_column[WORD*grid_row +: WORD], left_column[16*grid_row +: 16]};
    end
  endgenerate

  assign window_border = border;

  // STAGE TAGS
  reg       stage1_valid;
  reg [4:0] stage1_row;
  reg [4:0] stage1_word;
  reg       stage2_valid;
  reg [4:0] stage2_row;
  reg [4:0] stage2_word;
  reg       stage3_valid;
  reg [4:0] stage3_row;
  reg [4:0] stage3_word;
  reg [4:0] stage4_row;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
    end else begin
      stage1_valid <= window_valid & ~abort;
      stage2_valid <= stage1_valid & ~abort;
      stage3_valid <= stage2_valid & ~abort;
      stage4_valid <= stage3_valid & ~abort;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_row <= 5'd0;
      stage1_word <= 5'd0;
      stage2_row <= 5'd0;
      stage2_word <= 5'd0;
      stage3_row <= 5'd0;
      stage3_word <= 5'd0;
      stage4_row <= 5'd0;
      stage4_word <= 5'd0;
    end else begin
      if (window_valid) begin
        stage1_row <= window_row;
        stage1_word <= window_word;
      end
      if (stage1_valid) begin
        stage2_row <= stage1_row;
        stage2_word <= stage1_word;
      end
      if (stage2_valid) begin
        stage3_row <= stage2_row;
        stage3_word <= stage2_word;
      end
      if (stage3_valid) begin
        stage4_row <= stage3_row;
        stage4_word <= stage3_word;
      end
    end
  end

  assign stage_enable = {stage3_valid, stage2_valid, stage1_valid, window_valid};
  assign lane_row = stage3_row;
  assign lane_column_base = {stage3_word, 2'b00};

  // WRITE-BACK
  // A word is written while the reads are nine words further on, an odd
  // distance, so the steady raster never puts a read and a write into one
  // memory.
  reg              write_height;
  reg              write_pointer;
  reg              write_bank;
  reg [8:0]        write_addr;
  reg [8*LANES-1:0] write_distance;
  reg [LANES-1:0]  write_changed;
  reg [LANES-1:0]  write_entry_mask;
  reg [WORD-1:0]   write_entry;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_height <= 1'b0;
      write_pointer <= 1'b0;
    end else begin
      write_height <= stage4_valid & ~abort & (lane_changed != {LANES{1'b0}});
      write_pointer <= stage4_valid & ~abort & (lane_seed != {LANES{1'b1}});
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank <= 1'b0;
      write_addr <= 9'd0;
      write_distance <= {8*LANES{1'b0}};
      write_changed <= {LANES{1'b0}};
      write_entry_mask <= {LANES{1'b0}};
      write_entry <= {WORD{1'b0}};
    end else if (stage4_valid) begin
      write_bank <= stage4_word[0];
      write_addr <= {stage4_row, stage4_word[4:1]};
      write_distance <= lane_distance;
      write_changed <= lane_changed;
      write_entry_mask <= ~lane_seed;
      write_entry <= lane_entry;
    end
  end

  reg [WORD-1:0] height_wdata;
  reg [WORD-1:0] height_wmask;
  reg [WORD-1:0] pointer_wmask;

  always @* begin
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
      height_wdata[16*lane_index +: 16] = {8'h00, write_distance[8*lane_index +: 8]};
      height_wmask[16*lane_index +: 16] = {8'h00, {8{write_changed[lane_index]}}};
      pointer_wmask[16*lane_index +: 16] = {16{write_entry_mask[lane_index]}};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      more <= 1'b0;
    end else if (state == IDLE && start) begin
      more <= 1'b0;
    end else if (write_height) begin
      more <= 1'b1;
    end
  end

  // MEMORY REQUESTS
  wire a_bank = a_word[0];
  wire b_bank = b_word[0];
  wire [8:0] a_addr = {a_row, a_word[4:1]};
  wire [8:0] b_addr = {5'd31, b_word[4:1]};

  wire read0_a = a_valid & ~a_bank;
  wire read0_b = b_valid & ~b_bank;
  wire read1_a = a_valid & a_bank;
  wire read1_b = b_valid & b_bank;
  wire write0 = write_height & ~write_bank;
  wire write1 = write_height & write_bank;

  assign height0_en = read0_a | read0_b | write0;
  assign height0_we = write0;
  assign height0_addr = ({9{read0_a}} & a_addr) | ({9{read0_b}} & b_addr) | ({9{write0}} & write_addr);
  assign height0_wdata = {64{write0}} & height_wdata;
  assign height0_wmask = {64{write0}} & height_wmask;

  assign height1_en = read1_a | read1_b | write1;
  assign height1_we = write1;
  assign height1_addr = ({9{read1_a}} & a_addr) | ({9{read1_b}} & b_addr) | ({9{write1}} & write_addr);
  assign height1_wdata = {64{write1}} & height_wdata;
  assign height1_wmask = {64{write1}} & height_wmask;

  wire pointer_write0 = write_pointer & ~write_bank;
  wire pointer_write1 = write_pointer & write_bank;

  assign pointer0_en = pointer_write0;
  assign pointer0_we = pointer_write0;
  assign pointer0_addr = {9{pointer_write0}} & write_addr;
  assign pointer0_wdata = {64{pointer_write0}} & write_entry;
  assign pointer0_wmask = {64{pointer_write0}} & pointer_wmask;

  assign pointer1_en = pointer_write1;
  assign pointer1_we = pointer_write1;
  assign pointer1_addr = {9{pointer_write1}} & write_addr;
  assign pointer1_wdata = {64{pointer_write1}} & write_entry;
  assign pointer1_wmask = {64{pointer_write1}} & pointer_wmask;

  // PASS END
  assign pipeline_empty = ~(a_valid | a1_valid | a2_valid | b_valid | b1_valid | b2_valid | window_valid | stage1_valid | stage2_valid | stage3_valid | stage4_valid | write_height | write_pointer);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= ~abort & (state == DRAIN) & window_finished & pipeline_empty;
    end
  end

  assign pass_active = state != IDLE;
  assign busy = (state != IDLE) | done | ~pipeline_empty;

  // Only the height pair is shared inside the pass, and only by reads and
  // the trailing write.
  assert property (@(posedge clk) disable iff (!rst_n) !(read0_a && read0_b) && !(read1_a && read1_b) && !((read0_a || read0_b) && write0) && !((read1_a || read1_b) && write1));

  // A row 32 word is taken only once rows 30 and 31 are in the buffers.
  assert property (@(posedge clk) disable iff (!rst_n) !halo_dn_word_valid || arrival_phase == FROM_HALO);

endmodule
