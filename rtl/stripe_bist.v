// BIST collar of the stripe's four memories.
module stripe_bist (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         mbist_en,
  input  wire         bist_valid,
  input  wire [1:0]   bist_sel,
  input  wire         bist_write,
  input  wire [8:0]   bist_addr,
  input  wire         bist_data,
  output wire [3:0]   bist_fail,
  output wire [3:0]   mem_bist_en,
  output wire [3:0]   mem_bist_men,
  output wire         mem_bist_we,
  output wire [8:0]   mem_bist_addr,
  output wire [63:0]  mem_bist_wdata,
  input  wire [255:0] mem_rdata
);

  genvar memory;

  // PIN REGISTERS
  reg       mode_pin;
  reg       mode_seen;
  reg       op_valid;
  reg [1:0] op_sel;
  reg       op_write;
  reg [8:0] op_addr;
  reg       op_data;

  // An operation is taken only while the mode pin is high and has been seen for a cycle, so the
  // wrappers are switched with an idle cycle on each side of the operations.
  wire op_take = bist_valid & mbist_en & mode_pin;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode_pin  <= 1'b0;
      mode_seen <= 1'b0;
      op_valid  <= 1'b0;
    end else begin
      mode_pin  <= mbist_en;
      mode_seen <= mode_pin;
      op_valid  <= op_take;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_sel   <= 2'd0;
      op_write <= 1'b0;
      op_addr  <= 9'd0;
      op_data  <= 1'b0;
    end else if (op_take) begin
      op_sel   <= bist_sel;
      op_write <= bist_write;
      op_addr  <= bist_addr;
      op_data  <= bist_data;
    end
  end

  // WRAPPER SWITCH
  // Held one cycle past the mode so the last operation is followed by an idle cycle.
  reg switched;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switched <= 1'b0;
    end else begin
      switched <= mode_pin | mode_seen;
    end
  end

  assign mem_bist_en = {4{switched}};

  // OPERATION REGISTERS
  reg [3:0] drive_select;
  reg       drive_write;
  reg [8:0] drive_addr;
  reg       drive_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_select <= 4'd0;
    end else begin
      drive_select <= {4{op_valid}} & {op_sel == 2'd3, op_sel == 2'd2, op_sel == 2'd1, op_sel == 2'd0};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_write <= 1'b0;
      drive_addr  <= 9'd0;
      drive_data  <= 1'b0;
    end else if (op_valid) begin
      drive_write <= op_write;
      drive_addr  <= op_addr;
      drive_data  <= op_data;
    end
  end

  assign mem_bist_men   = drive_select;
  assign mem_bist_we    = drive_write;
  assign mem_bist_addr  = drive_addr;
  assign mem_bist_wdata = {64{drive_data}};

  // READ COMPARE
  reg [3:0] check_1;
  reg [3:0] check_2;
  reg       expect_1;
  reg       expect_2;
  reg [3:0] fail;

  wire [3:0] reading = drive_select & {4{~drive_write}};
  wire [3:0] mismatch;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1  <= 4'd0;
      check_2  <= 4'd0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1  <= reading;
      check_2  <= check_1;
      expect_1 <= drive_data;
      expect_2 <= expect_1;
    end
  end

  generate
    for (memory = 0; memory < 4; memory = memory + 1) begin : g_compare
      assign mismatch[memory] = check_2[memory] & (|(mem_rdata[64 * memory +: 64] ^ {64{expect_2}}));

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          fail[memory] <= 1'b0;
        end else if (mode_pin & ~mode_seen) begin
          fail[memory] <= 1'b0;
        end else if (mismatch[memory]) begin
          fail[memory] <= 1'b1;
        end
      end
    end
  endgenerate

  assign bist_fail = fail;

endmodule
