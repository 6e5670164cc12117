// Crossbar port of a stripe, with request credits and the fixed-latency remote read return.
module stripe_xbar_port (
  input  wire        clk,
  input  wire        rst_n,
  output wire        xbar_req_valid,
  output wire [11:0] xbar_req_addr,
  output wire [3:0]  xbar_req_tag,
  input  wire        xbar_req_credit,
  input  wire        xbar_rsp_valid,
  input  wire [3:0]  xbar_rsp_tag,
  input  wire [63:0] xbar_rsp_data,
  input  wire        remote_req_valid,
  input  wire [9:0]  remote_req_addr,
  input  wire [1:0]  remote_req_src,
  input  wire [3:0]  remote_req_tag,
  output wire        remote_rsp_valid,
  output wire [63:0] remote_rsp_data,
  output wire [1:0]  remote_rsp_src,
  output wire [3:0]  remote_rsp_tag,
  input  wire        req_valid,
  input  wire [11:0] req_addr,
  input  wire [3:0]  req_tag,
  output wire        req_ready,
  output wire        rsp_valid,
  output wire [3:0]  rsp_tag,
  output wire [63:0] rsp_data,
  output wire        remote_valid,
  output wire [9:0]  remote_addr,
  input  wire [63:0] remote_data
);

  localparam [2:0] CREDITS = 3'd6;

  // REQUEST REGISTER
  reg        request_valid;
  reg [11:0] request_addr;
  reg [3:0]  request_tag;

  wire request_take = req_valid & req_ready;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_take;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_addr <= 12'd0;
      request_tag  <= 4'd0;
    end else if (request_take) begin
      request_addr <= req_addr;
      request_tag  <= req_tag;
    end
  end

  assign xbar_req_valid = request_valid;
  assign xbar_req_addr  = request_addr;
  assign xbar_req_tag   = request_tag;

  // CREDITS
  reg       credit_return;
  reg [2:0] credits;                      // spent at the request register, so the one in flight is counted

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= CREDITS;
    end else begin
      credit_return <= xbar_req_credit;
      credits       <= credits - {2'd0, request_take} + {2'd0, credit_return};
    end
  end

  assign req_ready = (credits != 3'd0);

  assert property (@(posedge clk) disable iff (!rst_n) !(credit_return & ~request_take & (credits == CREDITS)));

  // RESPONSE REGISTER
  reg        response_valid;
  reg [3:0]  response_tag;
  reg [63:0] response_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= xbar_rsp_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_tag  <= 4'd0;
      response_data <= 64'd0;
    end else if (xbar_rsp_valid) begin
      response_tag  <= xbar_rsp_tag;
      response_data <= xbar_rsp_data;
    end
  end

  assign rsp_valid = response_valid;
  assign rsp_tag   = response_tag;
  assign rsp_data  = response_data;

  // TARGET SIDE
  // The word is read two cycles after the pin register, so source and tag ride along three stages.
  reg        target_valid_1;
  reg        target_valid_2;
  reg        target_valid_3;
  reg [9:0]  target_addr_1;
  reg [5:0]  target_route_1;              // {src, tag}
  reg [5:0]  target_route_2;
  reg [5:0]  target_route_3;
  reg        answer_valid;
  reg [63:0] answer_data;
  reg [5:0]  answer_route;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_valid_1 <= 1'b0;
      target_valid_2 <= 1'b0;
      target_valid_3 <= 1'b0;
      answer_valid   <= 1'b0;
    end else begin
      target_valid_1 <= remote_req_valid;
      target_valid_2 <= target_valid_1;
      target_valid_3 <= target_valid_2;
      answer_valid   <= target_valid_3;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_addr_1  <= 10'd0;
      target_route_1 <= 6'd0;
    end else if (remote_req_valid) begin
      target_addr_1  <= remote_req_addr;
      target_route_1 <= {remote_req_src, remote_req_tag};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_route_2 <= 6'd0;
    end else if (target_valid_1) begin
      target_route_2 <= target_route_1;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_route_3 <= 6'd0;
    end else if (target_valid_2) begin
      target_route_3 <= target_route_2;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      answer_data  <= 64'd0;
      answer_route <= 6'd0;
    end else if (target_valid_3) begin
      answer_data  <= remote_data;
      answer_route <= target_route_3;
    end
  end

  assign remote_valid     = target_valid_1;
  assign remote_addr      = target_addr_1;
  assign remote_rsp_valid = answer_valid;
  assign remote_rsp_data  = answer_data;
  assign remote_rsp_src   = answer_route[5:4];
  assign remote_rsp_tag   = answer_route[3:0];

endmodule
