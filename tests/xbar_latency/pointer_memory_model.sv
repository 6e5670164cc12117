// Behaviour of the pointer memory wrapper's functional port: masked writes, read data registered two cycles after a read.
module pointer_memory_model (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  output logic [63:0] rdata
);

  logic [63:0] words [0:511];
  logic [63:0] array_out;
  logic        read_pending;

  initial begin
    read_pending = 1'b0;
    rdata = 64'd0;
  end

  always @(posedge clk) begin
    if (en && we) begin
      words[addr] <= (words[addr] & ~wmask) | (wdata & wmask);
    end
    if (en && !we) begin
      array_out <= words[addr];
    end
    read_pending <= en && !we;
    if (read_pending) begin
      rdata <= array_out;
    end
  end

endmodule
