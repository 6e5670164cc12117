// Marker banks with register port writes and the seed broadcast of a tile.
module wse_marker_table (
  input  wire         clk,
  input  wire         rst_n,

  // REGISTER PORT WRITES
  input  wire         write_request,       // level, held until write_ack
  input  wire         write_bank,
  input  wire [7:0]   write_entry,
  input  wire [13:0]  write_data,
  output reg          write_ack,
  input  wire         write_hold,

  // SEED BROADCAST
  input  wire         seed_go,             // level, held until seed_done
  input  wire         seed_bank,
  input  wire [8:0]   seed_count,
  input  wire         seed_line_scan,
  output reg          seed_done,
  input  wire         abort,
  output wire         busy,

  // SEED BUS, STRIPE s IN BITS OF INDEX s
  output reg  [3:0]   seed_valid,
  output wire [19:0]  seed_row,
  output wire [27:0]  seed_col,
  output wire [35:0]  seed_label,

  // BIST PORT OF BOTH BANKS
  input  wire         bist_en,
  input  wire [1:0]   bist_men,
  input  wire         bist_we,
  input  wire [7:0]   bist_addr,
  input  wire [31:0]  bist_wdata,
  output wire [63:0]  bank_rdata
);

  localparam [31:0] ENTRY_MASK   = 32'h0000_3FFF;
  localparam [3:0]  DRAIN_CYCLES = 4'd8;

  // ---------------------------------------------------------------------------
  // BROADCAST CONTROL
  // ---------------------------------------------------------------------------

  reg        broadcasting;               // from seed_go until the phase ends
  reg        reading;
  reg        read_bank;
  reg        read_line_scan;
  reg [8:0]  read_index;
  reg [8:0]  read_count;
  reg [3:0]  drain;
  reg [2:0]  read_pipe;                  // read in flight, port register to rdata
  reg [7:0]  label_index;

  wire start_broadcast = seed_go & ~seed_done & ~broadcasting & ~abort;
  wire read_now        = reading & (read_index != read_count);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      broadcasting   <= 1'b0;
      reading        <= 1'b0;
      read_bank      <= 1'b0;
      read_line_scan <= 1'b0;
      read_index     <= 9'd0;
      read_count     <= 9'd0;
      drain          <= 4'd0;
      seed_done      <= 1'b0;
    end else if (abort) begin
      broadcasting <= 1'b0;
      reading      <= 1'b0;
      read_index   <= 9'd0;
      drain        <= 4'd0;
      seed_done    <= 1'b0;
    end else if (start_broadcast) begin
      broadcasting   <= 1'b1;
      reading        <= 1'b1;
      read_bank      <= seed_bank;
      read_line_scan <= seed_line_scan;
      read_index     <= 9'd0;
      read_count     <= seed_count;
    end else if (reading) begin
      if (read_now) begin
        read_index <= read_index + 9'd1;
      end else begin
        reading <= 1'b0;
        drain   <= DRAIN_CYCLES;
      end
    end else if (drain != 4'd0) begin
      drain <= drain - 4'd1;
      if (drain == 4'd1) begin
        broadcasting <= 1'b0;
        seed_done    <= 1'b1;
      end
    end else if (!seed_go) begin
      seed_done <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // BANK PORTS
  // ---------------------------------------------------------------------------

  // The register port writes only the bank that no seed phase reads, so a write waits only
  // while writes are held
  wire write_blocked = write_hold | abort | write_ack;
  wire write_now     = write_request & ~write_blocked;

  reg [1:0]  port_en;
  reg [1:0]  port_we;
  reg [7:0]  port_addr0;
  reg [7:0]  port_addr1;
  reg [31:0] port_wdata;

  wire [1:0] read_select  = {read_now & read_bank, read_now & ~read_bank};
  wire [1:0] write_select = {write_now & write_bank, write_now & ~write_bank};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 2'b00;
      port_we <= 2'b00;
    end else begin
      port_en <= read_select | write_select;
      port_we <= write_select;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_addr0 <= 8'd0;
    end else if (read_select[0] || write_select[0]) begin
      port_addr0 <= write_select[0] ? write_entry : read_index[7:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_addr1 <= 8'd0;
    end else if (read_select[1] || write_select[1]) begin
      port_addr1 <= write_select[1] ? write_entry : read_index[7:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_wdata <= 32'd0;
    end else if (write_now) begin
      port_wdata <= {18'd0, write_data};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_ack <= 1'b0;
    end else if (write_now) begin
      write_ack <= 1'b1;
    end else if (!write_request) begin
      write_ack <= 1'b0;
    end
  end

  wire [31:0] rdata0;
  wire [31:0] rdata1;

  wse_sram_256x32 u_marker_bank0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (port_en[0]),
    .we         (port_we[0]),
    .addr       (port_addr0),
    .wdata      (port_wdata),
    .wmask      (ENTRY_MASK),
    .rdata      (rdata0),
    .bist_en    (bist_en),
    .bist_men   (bist_men[0]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  wse_sram_256x32 u_marker_bank1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .en         (port_en[1]),
    .we         (port_we[1]),
    .addr       (port_addr1),
    .wdata      (port_wdata),
    .wmask      (ENTRY_MASK),
    .rdata      (rdata1),
    .bist_en    (bist_en),
    .bist_men   (bist_men[1]),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata)
  );

  assign bank_rdata = {rdata1, rdata0};

  // ---------------------------------------------------------------------------
  // SEED BUS
  // ---------------------------------------------------------------------------

  // A read decided in cycle t has its entry in the wrapper's rdata in cycle t+3
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= 3'd0;
    end else if (abort) begin
      read_pipe <= 3'd0;
    end else begin
      read_pipe <= {read_pipe[1:0], read_now};
    end
  end

  wire        entry_valid = read_pipe[2];
  wire [13:0] entry       = read_bank ? rdata1[13:0] : rdata0[13:0];
  wire [1:0]  entry_stripe = entry[13:12];
  wire        entry_kept  = entry_valid & ~(read_line_scan & (entry_stripe != 2'd0));
  wire [8:0]  entry_label = {1'b0, label_index} + 9'd1;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      label_index <= 8'd0;
    end else if (start_broadcast) begin
      label_index <= 8'd0;
    end else if (entry_valid) begin
      label_index <= label_index + 8'd1;
    end
  end

  genvar stripe;

  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_seed_stage
      wire select = entry_kept && (entry_stripe == stripe) && !abort;
      reg [4:0] stage_row;
      reg [6:0] stage_col;
      reg [8:0] stage_label;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          seed_valid[stripe] <= 1'b0;
        end else begin
          seed_valid[stripe] <= select;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_row   <= 5'd0;
          stage_col   <= 7'd0;
          stage_label <= 9'd0;
        end else if (select) begin
          stage_row   <= entry[11:7];
          stage_col   <= entry[6:0];
          stage_label <= entry_label;
        end
      end

      assign seed_row[5*stripe+4:5*stripe]     = stage_row;
      assign seed_col[7*stripe+6:7*stripe]     = stage_col;
      assign seed_label[9*stripe+8:9*stripe]   = stage_label;
    end
  endgenerate

  assign busy = broadcasting | reading | seed_done | write_ack | (port_en != 2'b00)
              | (read_pipe != 3'd0) | (seed_valid != 4'd0) | (drain != 4'd0);

endmodule
