// Halo rows: pin registers for the neighbour rows coming in and the stripe rows going out.
module stripe_halo (
  input  wire        clk,
  input  wire        rst_n,

  // PASS CONTROL
  input  wire        start,
  input  wire        pass_active,
  input  wire        halo_up,
  input  wire        halo_dn,
  output wire        busy,

  // PINS
  input  wire        halo_up_in_valid,
  input  wire [63:0] halo_up_in_data,
  input  wire        halo_dn_in_valid,
  input  wire [63:0] halo_dn_in_data,
  output reg         halo_up_out_valid,
  output reg  [63:0] halo_up_out_data,
  output reg         halo_dn_out_valid,
  output reg  [63:0] halo_dn_out_data,

  // WINDOW
  output wire        up_word_valid,
  output wire [4:0]  up_word_index,
  output wire [63:0] up_word_data,
  output wire        up_complete,
  output wire        dn_word_valid,
  output wire [63:0] dn_word_data,
  input  wire        send_up_valid,
  input  wire [63:0] send_up_data,
  input  wire        send_dn_valid,
  input  wire [63:0] send_dn_data
);

  // INPUT REGISTERS
  reg        up_in_valid;
  reg [63:0] up_in_data;
  reg        dn_in_valid;
  reg [63:0] dn_in_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_in_valid <= 1'b0;
      dn_in_valid <= 1'b0;
    end else begin
      up_in_valid <= halo_up_in_valid;
      dn_in_valid <= halo_dn_in_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_in_data <= 64'b0;
    end else if (halo_up_in_valid) begin
      up_in_data <= halo_up_in_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dn_in_data <= 64'b0;
    end else if (halo_dn_in_valid) begin
      dn_in_data <= halo_dn_in_data;
    end
  end

  // ROW -1 COUNT
  reg [5:0] up_count;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_count <= 6'd0;
    end else if (start) begin
      up_count <= 6'd0;
    end else if (up_word_valid) begin
      up_count <= up_count + 6'd1;
    end
  end

  assign up_word_valid = up_in_valid & pass_active & halo_up & ~up_count[5];
  assign up_word_index = up_count[4:0];
  assign up_word_data = up_in_data;
  assign up_complete = up_count[5];

  assign dn_word_valid = dn_in_valid & pass_active & halo_dn;
  assign dn_word_data = dn_in_data;

  // OUTPUT REGISTERS
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_up_out_valid <= 1'b0;
      halo_dn_out_valid <= 1'b0;
    end else begin
      halo_up_out_valid <= send_up_valid;
      halo_dn_out_valid <= send_dn_valid;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_up_out_data <= 64'b0;
    end else if (send_up_valid) begin
      halo_up_out_data <= send_up_data;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      halo_dn_out_data <= 64'b0;
    end else if (send_dn_valid) begin
      halo_dn_out_data <= send_dn_data;
    end
  end

  assign busy = halo_up_out_valid | halo_dn_out_valid;

endmodule
