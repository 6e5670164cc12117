// One plateau lane: the new distance byte of a pixel and the neighbour its plateau arrow takes.
module stripe_plateau (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [3:0]   stage_enable,      // loads stages 1 to 4
  input  wire         first_pass,
  input  wire [1:0]   residue,           // (k - 2) mod 3 of pass k
  input  wire [11:0]  center,            // {h, class, residue}
  input  wire [127:0] neighbours,        // neighbour n in [16n+15:16n], in neighbour order
  input  wire [7:0]   exists,

  // STAGE 2, TO THE ARROW LANE
  output reg  [1:0]   class_after,
  output reg  [2:0]   match_direction,
  output reg          match_found,

  // STAGE 4, TO THE WRITE-BACK
  output wire [7:0]   distance,
  output reg          changed,
  output reg          seed
);

  integer n;
  integer order;

  // STAGE 1: NEIGHBOUR MATCHES
  wire [7:0] center_height = center[11:4];
  wire [1:0] center_class = center[3:2];
  wire [1:0] center_residue = center[1:0];

  reg  [1:0] target_residue;
  reg  [7:0] lower;
  reg  [7:0] match;

  always @* begin
    if (center_class == 2'd0) begin
      target_residue = residue;
    end else begin
      case (center_residue)
        2'd0:    target_residue = 2'd2;
        2'd1:    target_residue = 2'd0;
        default: target_residue = 2'd1;
      endcase
    end
  end

  always @* begin
    for (n = 0; n < 8; n = n + 1) begin
      lower[n] = exists[n] & (neighbours[16*n+8 +: 8] < center_height);
      match[n] = exists[n] & (neighbours[16*n+8 +: 8] == center_height) & (neighbours[16*n+6 +: 2] != 2'd0) & (neighbours[16*n +: 2] == target_residue);
    end
  end

  reg       stage1_has_lower;
  reg [7:0] stage1_match;
  reg [1:0] stage1_class;
  reg [1:0] stage1_residue;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_has_lower <= 1'b0;
      stage1_match <= 8'b0;
      stage1_class <= 2'd0;
      stage1_residue <= 2'd0;
    end else if (stage_enable[0]) begin
      stage1_has_lower <= |lower;
      stage1_match <= match;
      stage1_class <= center_class;
      stage1_residue <= center_residue;
    end
  end

  // STAGE 2: CLASS DECISION
  reg [2:0] leading_match;
  reg [1:0] next_class;
  reg [1:0] next_residue;
  reg [1:0] reach_residue;

  always @* begin
    leading_match = 3'd7;
    for (order = 7; order >= 0; order = order - 1) begin
      if (stage1_match[order]) begin
        leading_match = order[2:0];
      end
    end
  end

  always @* begin
    case (residue)
      2'd0:    reach_residue = 2'd1;
      2'd1:    reach_residue = 2'd2;
      default: reach_residue = 2'd0;
    endcase
  end

  always @* begin
    next_class = stage1_class;
    next_residue = stage1_residue;
    if (stage1_class != 2'd2) begin
      if (first_pass) begin
        if (stage1_has_lower) begin
          next_class = 2'd1;
          next_residue = 2'd0;
        end
      end else if (stage1_class == 2'd0 && stage1_match != 8'b0) begin
        next_class = 2'd3;
        next_residue = reach_residue;
      end
    end
  end

  reg [1:0] stage2_residue;
  reg       stage2_changed;
  reg       stage2_seed;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      class_after <= 2'd0;
      match_direction <= 3'd0;
      match_found <= 1'b0;
      stage2_residue <= 2'd0;
      stage2_changed <= 1'b0;
      stage2_seed <= 1'b0;
    end else if (stage_enable[1]) begin
      class_after <= next_class;
      match_direction <= leading_match;
      match_found <= stage1_match != 8'b0;
      stage2_residue <= next_residue;
      stage2_changed <= next_class != stage1_class;
      stage2_seed <= stage1_class == 2'd2;
    end
  end

  // STAGES 3 AND 4: ALIGN WITH THE ARROW
  reg [3:0] stage3_distance;
  reg       stage3_changed;
  reg       stage3_seed;
  reg [3:0] stage4_distance;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage3_distance <= 4'd0;
      stage3_changed <= 1'b0;
      stage3_seed <= 1'b0;
    end else if (stage_enable[2]) begin
      stage3_distance <= {class_after, stage2_residue};
      stage3_changed <= stage2_changed;
      stage3_seed <= stage2_seed;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage4_distance <= 4'd0;
      changed <= 1'b0;
      seed <= 1'b0;
    end else if (stage_enable[3]) begin
      stage4_distance <= stage3_distance;
      changed <= stage3_changed;
      seed <= stage3_seed;
    end
  end

  assign distance = {stage4_distance[3:2], 4'b0000, stage4_distance[1:0]};

endmodule
