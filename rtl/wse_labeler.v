// Label output: reads pointer beats from the stripes and sends them as labels.
module wse_labeler (
  input  wire         clk,
  input  wire         rst_n,

  // CONTROL
  input  wire         output_active,       // level, held until reads_done
  input  wire         output_line_scan,
  input  wire         abort,
  output reg          reads_done,          // every read of the tile has returned
  output reg          tile_sent,           // pulse on the last beat
  output wire         busy,

  // READ BUS, STRIPE s IN BITS OF INDEX s
  output reg  [3:0]   out_req_valid,
  output wire [35:0]  out_req_addr,
  input  wire [3:0]   out_rsp_valid,
  input  wire [511:0] out_rsp_data,

  // LABEL STREAM
  output reg          lab_tvalid,
  output wire [127:0] lab_tdata,
  output reg          lab_tlast,
  input  wire         lab_tready
);

  // A beat holds a slot from its read until it leaves the port: one slot per cycle of the
  // round trip, which is nine cycles from issue to the output register, plus the output
  // register itself.
  localparam       BUFFER_DEPTH = 9;
  localparam [3:0] SLOTS        = 4'd10;

  genvar stripe;
  genvar lane;
  genvar slot;

  // ---------------------------------------------------------------------------
  // READ ISSUE
  // ---------------------------------------------------------------------------

  reg        running;
  reg        line_scan;
  reg [11:0] issue_index;
  reg [3:0]  reserved;

  reg        issue_valid;
  reg [1:0]  issue_stripe;
  reg [8:0]  issue_addr;
  reg        issue_last;

  wire        label_taken = lab_tvalid & lab_tready;
  wire [11:0] tile_beats  = line_scan ? 12'd512 : 12'd2048;
  wire        issue_now   = running & (issue_index != tile_beats) & (reserved < SLOTS) & ~abort;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running     <= 1'b0;
      line_scan   <= 1'b0;
      issue_index <= 12'd0;
    end else if (abort) begin
      running     <= 1'b0;
      issue_index <= 12'd0;
    end else if (output_active && !running && !reads_done) begin
      running     <= 1'b1;
      line_scan   <= output_line_scan;
      issue_index <= 12'd0;
    end else if (issue_now) begin
      issue_index <= issue_index + 12'd1;
    end else if (reads_done) begin
      running <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved <= 4'd0;
    end else if (abort) begin
      reserved <= 4'd0;
    end else if (issue_now != label_taken) begin
      reserved <= issue_now ? reserved + 4'd1 : reserved - 4'd1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= issue_now;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_stripe <= 2'd0;
      issue_addr   <= 9'd0;
      issue_last   <= 1'b0;
    end else if (issue_now) begin
      issue_stripe <= line_scan ? 2'd0 : issue_index[10:9];
      issue_addr   <= issue_index[8:0];
      issue_last   <= (issue_index == tile_beats - 12'd1);
    end
  end

  // Stripe stage
  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_request_stage
      wire select = issue_valid && (issue_stripe == stripe) && !abort;
      reg [8:0] stage_addr;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          out_req_valid[stripe] <= 1'b0;
        end else begin
          out_req_valid[stripe] <= select;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_addr <= 9'd0;
        end else if (select) begin
          stage_addr <= issue_addr;
        end
      end

      assign out_req_addr[9*stripe+8:9*stripe] = stage_addr;
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // RETURN
  // ---------------------------------------------------------------------------

  // Entries become labels at the stripe stage: a terminal entry gives its label, a pointer left
  // by the jump limit gives 0.
  wire [287:0] return_labels;
  reg  [3:0]   return_valid;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 4'd0;
    end else if (abort) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= out_rsp_valid;
    end
  end

  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_return_stage
      wire [71:0] converted;
      reg  [71:0] stage_labels;

      for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane
        wire [15:0] entry    = out_rsp_data[128*stripe+16*lane+15:128*stripe+16*lane];
        wire        terminal = (entry[15:14] == 2'b10);
        assign converted[9*lane+8:9*lane] = terminal ? entry[8:0] : 9'd0;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_labels <= 72'd0;
        end else if (out_rsp_valid[stripe]) begin
          stage_labels <= converted;
        end
      end

      assign return_labels[72*stripe+71:72*stripe] = stage_labels;
    end
  endgenerate

  // The stripes answer exactly four cycles after the request, so the last flag travels beside
  // the reads in a fixed delay line: stripe stage, four stripe cycles, return stage.
  reg [5:0] last_pipe;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pipe <= 6'd0;
    end else if (abort) begin
      last_pipe <= 6'd0;
    end else begin
      last_pipe <= {last_pipe[4:0], issue_valid & issue_last};
    end
  end

  wire        merged_valid = (return_valid != 4'd0);
  wire        merged_last  = last_pipe[5];
  wire [71:0] merged_labels = ({72{return_valid[0]}} & return_labels[71:0])
                            | ({72{return_valid[1]}} & return_labels[143:72])
                            | ({72{return_valid[2]}} & return_labels[215:144])
                            | ({72{return_valid[3]}} & return_labels[287:216]);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_done <= 1'b0;
    end else if (abort) begin
      reads_done <= 1'b0;
    end else if (merged_valid && merged_last) begin
      reads_done <= 1'b1;
    end else if (!output_active) begin
      reads_done <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // OUTPUT BUFFER
  // ---------------------------------------------------------------------------

  reg [3:0]  write_pointer;
  reg [3:0]  read_pointer;
  reg [3:0]  fill;

  wire buffer_empty = (fill == 4'd0);
  wire output_free  = ~lab_tvalid | lab_tready;
  wire buffer_pop   = output_free & ~buffer_empty & ~abort;
  wire buffer_push  = merged_valid & ~abort;

  wire [3:0] write_next = (write_pointer == BUFFER_DEPTH - 1) ? 4'd0 : write_pointer + 4'd1;
  wire [3:0] read_next  = (read_pointer == BUFFER_DEPTH - 1) ? 4'd0 : read_pointer + 4'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 4'd0;
    end else if (abort) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 4'd0;
    end else begin
      if (buffer_push) begin
        write_pointer <= write_next;
      end
      if (buffer_pop) begin
        read_pointer <= read_next;
      end
      if (buffer_push != buffer_pop) begin
        fill <= buffer_push ? fill + 4'd1 : fill - 4'd1;
      end
    end
  end

  wire [73*BUFFER_DEPTH-1:0] buffer_entries;

  generate
    for (slot = 0; slot < BUFFER_DEPTH; slot = slot + 1) begin : g_buffer_entry
      reg [72:0] entry;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry <= 73'd0;
        end else if (buffer_push && write_pointer == slot) begin
          entry <= {merged_last, merged_labels};
        end
      end

      assign buffer_entries[73*slot+72:73*slot] = entry;
    end
  endgenerate

  // Output register
  reg [71:0] output_labels;

  wire [72:0] buffer_head = buffer_entries[73*read_pointer+:73];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lab_tvalid <= 1'b0;
      lab_tlast  <= 1'b0;
    end else if (abort) begin
      lab_tvalid <= 1'b0;
      lab_tlast  <= 1'b0;
    end else if (output_free) begin
      lab_tvalid <= ~buffer_empty;
      lab_tlast  <= ~buffer_empty & buffer_head[72];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_labels <= 72'd0;
    end else if (buffer_pop) begin
      output_labels <= buffer_head[71:0];
    end
  end

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_output_lane
      assign lab_tdata[16*lane+15:16*lane] = {7'd0, output_labels[9*lane+8:9*lane]};
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= label_taken & lab_tlast;
    end
  end

  assign busy = running | reads_done | lab_tvalid | ~buffer_empty | issue_valid
              | (out_req_valid != 4'd0) | (return_valid != 4'd0) | (last_pipe != 6'd0) | tile_sent;

endmodule
