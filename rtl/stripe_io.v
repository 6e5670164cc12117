// Load, seed and label output ports of the stripe memories.
module stripe_io (
  input  wire          clk,            // partition clock, pin registers
  input  wire          gated_clk,      // unit clock, response path
  input  wire          rst_n,
  output wire          busy,
  output wire          request,        // a request is in the pin registers

  // PINS
  input  wire          ld_valid,
  input  wire [8:0]    ld_addr,
  input  wire [63:0]   ld_data,
  input  wire          seed_valid,
  input  wire [4:0]    seed_row,
  input  wire [6:0]    seed_col,
  input  wire [8:0]    seed_label,
  input  wire          out_req_valid,
  input  wire [8:0]    out_req_addr,
  output reg           out_rsp_valid,
  output reg  [127:0]  out_rsp_data,

  // HEIGHT PAIR
  output wire          height0_en,
  output wire          height0_we,
  output wire [8:0]    height0_addr,
  output wire [63:0]   height0_wdata,
  output wire [63:0]   height0_wmask,
  output wire          height1_en,
  output wire          height1_we,
  output wire [8:0]    height1_addr,
  output wire [63:0]   height1_wdata,
  output wire [63:0]   height1_wmask,

  // POINTER PAIR
  output wire          pointer0_en,
  output wire          pointer0_we,
  output wire [8:0]    pointer0_addr,
  output wire [63:0]   pointer0_wdata,
  output wire [63:0]   pointer0_wmask,
  input  wire [63:0]   pointer0_rdata,
  output wire          pointer1_en,
  output wire          pointer1_we,
  output wire [8:0]    pointer1_addr,
  output wire [63:0]   pointer1_wdata,
  output wire [63:0]   pointer1_wmask,
  input  wire [63:0]   pointer1_rdata
);

  // INPUT REGISTERS
  // These stay on the partition clock, so the unit clock can be enabled from
  // them in the cycle after a request arrives.
  reg        load_valid;
  reg [8:0]  load_addr;
  reg [63:0] load_data;
  reg        seed_write;
  reg [4:0]  seed_word_row;
  reg [6:0]  seed_column;
  reg [8:0]  seed_value;
  reg        read_valid;
  reg [8:0]  read_addr;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      seed_write <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      load_valid <= ld_valid;
      seed_write <= seed_valid;
      read_valid <= out_req_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_addr <= 9'd0;
      load_data <= 64'b0;
    end else if (ld_valid) begin
      load_addr <= ld_addr;
      load_data <= ld_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_word_row <= 5'd0;
      seed_column <= 7'd0;
      seed_value <= 9'd0;
    end else if (seed_valid) begin
      seed_word_row <= seed_row;
      seed_column <= seed_col;
      seed_value <= seed_label;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_addr <= 9'd0;
    end else if (out_req_valid) begin
      read_addr <= out_req_addr;
    end
  end

  // LOAD WORDS
  wire [63:0] load_word0 = {load_data[31:24], 8'h00, load_data[23:16], 8'h00, load_data[15:8], 8'h00, load_data[7:0], 8'h00};
  wire [63:0] load_word1 = {load_data[63:56], 8'h00, load_data[55:48], 8'h00, load_data[47:40], 8'h00, load_data[39:32], 8'h00};

  // SEED WORDS
  wire        seed_bank = seed_column[2];
  wire [8:0]  seed_addr = {seed_word_row, seed_column[6:3]};
  wire [63:0] seed_lane = {48'b0, 16'hFFFF} << {seed_column[1:0], 4'b0000};
  wire [63:0] seed_distance = {4{8'h00, 8'h80}};
  wire [63:0] seed_entry = {4{2'b10, 5'b00000, seed_value}};
  wire [63:0] seed_distance_mask = seed_lane & {4{8'h00, 8'hFF}};

  wire seed0 = seed_write & ~seed_bank;
  wire seed1 = seed_write & seed_bank;
  wire load_or_seed0 = load_valid | seed0;
  wire load_or_seed1 = load_valid | seed1;

  // HEIGHT PAIR
  assign height0_en = load_or_seed0;
  assign height0_we = load_or_seed0;
  assign height0_addr = load_valid ? load_addr : ({9{seed0}} & seed_addr);
  assign height0_wdata = load_valid ? load_word0 : ({64{seed0}} & seed_distance);
  assign height0_wmask = load_valid ? {64{1'b1}} : ({64{seed0}} & seed_distance_mask);

  assign height1_en = load_or_seed1;
  assign height1_we = load_or_seed1;
  assign height1_addr = load_valid ? load_addr : ({9{seed1}} & seed_addr);
  assign height1_wdata = load_valid ? load_word1 : ({64{seed1}} & seed_distance);
  assign height1_wmask = load_valid ? {64{1'b1}} : ({64{seed1}} & seed_distance_mask);

  // POINTER PAIR
  assign pointer0_en = read_valid | seed0;
  assign pointer0_we = seed0;
  assign pointer0_addr = read_valid ? read_addr : ({9{seed0}} & seed_addr);
  assign pointer0_wdata = {64{seed0}} & seed_entry;
  assign pointer0_wmask = {64{seed0}} & seed_lane;

  assign pointer1_en = read_valid | seed1;
  assign pointer1_we = seed1;
  assign pointer1_addr = read_valid ? read_addr : ({9{seed1}} & seed_addr);
  assign pointer1_wdata = {64{seed1}} & seed_entry;
  assign pointer1_wmask = {64{seed1}} & seed_lane;

  // LABEL RESPONSE
  reg read_stage1;
  reg read_stage2;

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage1 <= 1'b0;
      read_stage2 <= 1'b0;
      out_rsp_valid <= 1'b0;
    end else begin
      read_stage1 <= read_valid;
      read_stage2 <= read_stage1;
      out_rsp_valid <= read_stage2;
    end
  end

  always @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_rsp_data <= 128'b0;
    end else if (read_stage2) begin
      out_rsp_data <= {pointer1_rdata, pointer0_rdata};
    end
  end

  assign request = load_valid | seed_write | read_valid;
  assign busy = request | read_stage1 | read_stage2 | out_rsp_valid;

endmodule
