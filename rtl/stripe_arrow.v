// One arrow lane: the pointer entry of a pixel from its class and its lowest or matching neighbour.
module stripe_arrow #(
  parameter LANE = 0                     // pixel offset within the window step
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [3:0]  stage_enable,       // loads stages 1 to 4
  input  wire [1:0]  stripe_id,
  input  wire [63:0] heights,            // neighbour n in [8n+7:8n], in neighbour order
  input  wire [7:0]  exists,

  // STAGE 2, FROM THE PLATEAU LANE
  input  wire [1:0]  class_after,
  input  wire [2:0]  match_direction,
  input  wire        match_found,

  // STAGE 3, PIXEL POSITION
  input  wire [4:0]  row,                // local row
  input  wire [6:0]  column_base,        // column of lane 0

  output reg  [15:0] entry
);

  localparam [15:0] TERMINAL_UNLABELLED = 16'h8000;

  integer pair;
  integer half;

  // STAGE 1: LOWEST OF EACH PAIR
  reg [31:0] pair_height;
  reg [3:0]  pair_exists;
  reg [3:0]  pair_index;

  always @* begin
    for (pair = 0; pair < 4; pair = pair + 1) begin
      if (exists[2*pair] && (!exists[2*pair+1] || heights[16*pair +: 8] <= heights[16*pair+8 +: 8])) begin
        pair_height[8*pair +: 8] = heights[16*pair +: 8];
        pair_index[pair] = 1'b0;
      end else begin
        pair_height[8*pair +: 8] = heights[16*pair+8 +: 8];
        pair_index[pair] = 1'b1;
      end
      pair_exists[pair] = exists[2*pair] | exists[2*pair+1];
    end
  end

  reg [31:0] stage1_height;
  reg [3:0]  stage1_exists;
  reg [3:0]  stage1_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_height <= 32'b0;
      stage1_exists <= 4'b0;
      stage1_index <= 4'b0;
    end else if (stage_enable[0]) begin
      stage1_height <= pair_height;
      stage1_exists <= pair_exists;
      stage1_index <= pair_index;
    end
  end

  // STAGE 2: LOWEST OF EACH HALF
  reg [15:0] half_height;
  reg [1:0]  half_exists;
  reg [3:0]  half_index;

  always @* begin
    for (half = 0; half < 2; half = half + 1) begin
      if (stage1_exists[2*half] && (!stage1_exists[2*half+1] || stage1_height[16*half +: 8] <= stage1_height[16*half+8 +: 8])) begin
        half_height[8*half +: 8] = stage1_height[16*half +: 8];
        half_index[2*half +: 2] = {1'b0, stage1_index[2*half]};
      end else begin
        half_height[8*half +: 8] = stage1_height[16*half+8 +: 8];
        half_index[2*half +: 2] = {1'b1, stage1_index[2*half+1]};
      end
      half_exists[half] = stage1_exists[2*half] | stage1_exists[2*half+1];
    end
  end

  reg [15:0] stage2_height;
  reg [1:0]  stage2_exists;
  reg [3:0]  stage2_index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_height <= 16'b0;
      stage2_exists <= 2'b0;
      stage2_index <= 4'b0;
    end else if (stage_enable[1]) begin
      stage2_height <= half_height;
      stage2_exists <= half_exists;
      stage2_index <= half_index;
    end
  end

  // STAGE 3: DIRECTION OF THE ARROW
  reg [2:0] lowest_direction;
  reg [2:0] direction;
  reg       is_pointer;

  always @* begin
    if (stage2_exists[0] && (!stage2_exists[1] || stage2_height[7:0] <= stage2_height[15:8])) begin
      lowest_direction = {1'b0, stage2_index[1:0]};
    end else begin
      lowest_direction = {1'b1, stage2_index[3:2]};
    end
  end

  always @* begin
    direction = lowest_direction;
    is_pointer = 1'b0;
    if (class_after == 2'd1) begin
      is_pointer = 1'b1;
    end else if (class_after == 2'd3 && match_found) begin
      direction = match_direction;
      is_pointer = 1'b1;
    end
  end

  reg [2:0] stage3_direction;
  reg       stage3_pointer;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_direction <= 3'd0;
      stage3_pointer <= 1'b0;
    end else if (stage_enable[2]) begin
      stage3_direction <= direction;
      stage3_pointer <= is_pointer;
    end
  end

  // STAGE 4: TARGET PIXEL INDEX
  wire [6:0] tile_row = {stripe_id, row};
  wire [6:0] column = column_base + LANE[6:0];

  reg [6:0] target_row;
  reg [6:0] target_column;

  always @* begin
    case (stage3_direction)
      3'd0, 3'd1, 3'd2: target_row = tile_row - 7'd1;
      3'd3, 3'd4:       target_row = tile_row;
      default:          target_row = tile_row + 7'd1;
    endcase
    case (stage3_direction)
      3'd0, 3'd3, 3'd5: target_column = column - 7'd1;
      3'd1, 3'd6:       target_column = column;
      default:          target_column = column + 7'd1;
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= 16'b0;
    end else if (stage_enable[3]) begin
      if (stage3_pointer) begin
        entry <= {2'b00, target_row, target_column};
      end else begin
        entry <= TERMINAL_UNLABELLED;
      end
    end
  end

endmodule
