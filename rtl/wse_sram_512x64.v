// Single-port 512x64 SRAM with its read data registered beside the macro.
module wse_sram_512x64 (
  input  wire          clk,
  input  wire          rst_n,

  // FUNCTIONAL PORT
  input  wire          en,            // access this cycle
  input  wire          we,            // write, else read
  input  wire [8:0]    addr,
  input  wire [63:0]   wdata,
  input  wire [63:0]   wmask,         // bit write mask
  output reg  [63:0]   rdata,         // two cycles after a read

  // BIST PORT
  input  wire          bist_en,       // macro takes the BIST port
  input  wire          bist_men,
  input  wire          bist_we,
  input  wire [8:0]    bist_addr,
  input  wire [63:0]   bist_wdata
);

  wire [63:0] macro_dout;
  reg         read_pending;

  wire read_now = bist_en ? (bist_men & ~bist_we) : (en & ~we);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (en),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (wmask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_we),
    .A_BIST_REN  (~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   ({64{1'b1}})
  );

  // OUTPUT REGISTER
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_now;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= {64{1'b0}};
    end else if (read_pending) begin
      rdata <= macro_dout;
    end
  end

endmodule
