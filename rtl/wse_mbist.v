// March C- controller for the stripe memories and the marker banks.
module wse_mbist (
  input  wire         clk,
  input  wire         rst_n,

  // CONTROL
  input  wire         mbist_active,        // mbist_en after its port register
  input  wire         partitions_ready,
  output reg          mbist_done,
  output reg          mbist_fail,
  output reg  [17:0]  bist_result,
  output wire         busy,

  // STRIPE BIST BUS, STRIPE s IN BITS OF INDEX s
  output reg  [3:0]   stripe_mbist_en,
  output reg  [3:0]   bist_valid,
  output wire [7:0]   bist_sel,
  output wire [3:0]   bist_write,
  output wire [35:0]  bist_addr,
  output wire [3:0]   bist_data,
  input  wire [15:0]  stripe_bist_fail,

  // MARKER BANKS
  output reg          bank_bist_en,
  output reg  [1:0]   bank_bist_men,
  output reg          bank_bist_we,
  output reg  [7:0]   bank_bist_addr,
  output wire [31:0]  bank_bist_wdata,
  input  wire [63:0]  bank_rdata
);

  localparam [3:0] STATE_IDLE    = 4'd0;
  localparam [3:0] STATE_SETUP   = 4'd1;
  localparam [3:0] STATE_MARCH   = 4'd2;
  localparam [3:0] STATE_GAP     = 4'd3;
  localparam [3:0] STATE_DRAIN   = 4'd4;
  localparam [3:0] STATE_RELEASE = 4'd5;
  localparam [3:0] STATE_DONE    = 4'd6;

  // Groups 0 to 3 are one memory of every stripe, group 4 is both marker banks
  localparam [2:0] GROUP_BANKS = 3'd4;

  // The collars need their mode switch and an idle cycle before the first operation, and the
  // stripe fail bits trail the last read by the pin stages, the collar and the wrapper.
  localparam [4:0] SETUP_CYCLES = 5'd8;
  localparam [4:0] DRAIN_CYCLES = 5'd16;

  reg  [3:0] state;
  reg  [4:0] wait_count;
  reg  [2:0] group;
  reg  [2:0] element;
  reg        second_op;
  reg  [8:0] address;

  // ---------------------------------------------------------------------------
  // MARCH SEQUENCE
  // ---------------------------------------------------------------------------

  // March C-: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  wire       bank_group   = (group == GROUP_BANKS);
  wire [8:0] last_address = bank_group ? 9'd255 : 9'd511;
  wire       descending   = (element == 3'd3) || (element == 3'd4);
  wire       single_op    = (element == 3'd0) || (element == 3'd5);
  wire       op_write     = (element == 3'd0) || second_op;
  wire       op_data      = second_op ? ((element == 3'd1) || (element == 3'd3))
                                      : ((element == 3'd2) || (element == 3'd4));
  wire       address_end  = descending ? (address == 9'd0) : (address == last_address);
  wire       element_end  = (single_op || second_op) && address_end;
  wire       group_end    = element_end && (element == 3'd5);
  wire       marching     = (state == STATE_MARCH);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= STATE_IDLE;
      wait_count      <= 5'd0;
      group           <= 3'd0;
      element         <= 3'd0;
      second_op       <= 1'b0;
      address         <= 9'd0;
      stripe_mbist_en <= 4'b0000;
      bank_bist_en    <= 1'b0;
      mbist_done      <= 1'b0;
    end else if (!mbist_active) begin
      state           <= STATE_IDLE;
      group           <= 3'd0;
      element         <= 3'd0;
      second_op       <= 1'b0;
      address         <= 9'd0;
      stripe_mbist_en <= 4'b0000;
      bank_bist_en    <= 1'b0;
      mbist_done      <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (partitions_ready) begin
            stripe_mbist_en <= 4'b1111;
            wait_count      <= SETUP_CYCLES;
            state           <= STATE_SETUP;
          end
        end

        STATE_SETUP: begin
          if (wait_count == 5'd0) begin
            state <= STATE_MARCH;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        STATE_MARCH: begin
          if (group_end) begin
            element   <= 3'd0;
            second_op <= 1'b0;
            address   <= 9'd0;
            if (bank_group) begin
              wait_count <= DRAIN_CYCLES;
              state      <= STATE_DRAIN;
            end else if (group == GROUP_BANKS - 3'd1) begin
              group        <= GROUP_BANKS;
              bank_bist_en <= 1'b1;
              wait_count   <= 5'd1;
              state        <= STATE_GAP;
            end else begin
              group <= group + 3'd1;
            end
          end else if (element_end) begin
            element   <= element + 3'd1;
            second_op <= 1'b0;
            address   <= (element == 3'd2 || element == 3'd3) ? last_address : 9'd0;
          end else if (single_op || second_op) begin
            second_op <= 1'b0;
            address   <= descending ? address - 9'd1 : address + 9'd1;
          end else begin
            second_op <= 1'b1;
          end
        end

        // Idle cycle between the banks' mode switch and their first operation
        STATE_GAP: begin
          if (wait_count == 5'd0) begin
            state <= STATE_MARCH;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        STATE_DRAIN: begin
          if (wait_count == 5'd0) begin
            bank_bist_en    <= 1'b0;
            stripe_mbist_en <= 4'b0000;
            state           <= STATE_RELEASE;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        // The result is taken with the stripes still in BIST mode, then the collars release
        // their memories well before mbist_en can fall.
        STATE_RELEASE: begin
          mbist_done <= 1'b1;
          state      <= STATE_DONE;
        end

        default: begin
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // STRIPE BUS
  // ---------------------------------------------------------------------------

  reg        command_valid;
  reg [1:0]  command_sel;
  reg        command_write;
  reg [8:0]  command_addr;
  reg        command_data;

  wire stripe_op = marching & ~bank_group;
  wire bank_op   = marching & bank_group;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= stripe_op;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      command_sel   <= 2'd0;
      command_write <= 1'b0;
      command_addr  <= 9'd0;
      command_data  <= 1'b0;
    end else if (stripe_op) begin
      command_sel   <= group[1:0];
      command_write <= op_write;
      command_addr  <= address;
      command_data  <= op_data;
    end
  end

  genvar stripe;

  generate
    for (stripe = 0; stripe < 4; stripe = stripe + 1) begin : g_bist_stage
      reg [1:0] stage_sel;
      reg       stage_write;
      reg [8:0] stage_addr;
      reg       stage_data;

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          bist_valid[stripe] <= 1'b0;
        end else begin
          bist_valid[stripe] <= command_valid;
        end
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          stage_sel   <= 2'd0;
          stage_write <= 1'b0;
          stage_addr  <= 9'd0;
          stage_data  <= 1'b0;
        end else if (command_valid) begin
          stage_sel   <= command_sel;
          stage_write <= command_write;
          stage_addr  <= command_addr;
          stage_data  <= command_data;
        end
      end

      assign bist_sel[2*stripe+1:2*stripe]   = stage_sel;
      assign bist_write[stripe]              = stage_write;
      assign bist_addr[9*stripe+8:9*stripe]  = stage_addr;
      assign bist_data[stripe]               = stage_data;
    end
  endgenerate

  reg [15:0] stripe_fail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stripe_fail <= 16'd0;
    end else begin
      stripe_fail <= stripe_bist_fail;
    end
  end

  // ---------------------------------------------------------------------------
  // MARKER BANKS
  // ---------------------------------------------------------------------------

  reg        bank_data;
  reg [1:0]  compare_valid;
  reg [1:0]  compare_data;
  reg [1:0]  bank_fail;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_bist_men  <= 2'b00;
      bank_bist_we   <= 1'b0;
      bank_bist_addr <= 8'd0;
      bank_data      <= 1'b0;
    end else begin
      bank_bist_men <= {bank_op, bank_op};
      if (bank_op) begin
        bank_bist_we   <= op_write;
        bank_bist_addr <= address[7:0];
        bank_data      <= op_data;
      end
    end
  end

  assign bank_bist_wdata = {32{bank_data}};

  // Read data is in the wrappers' register two cycles after the read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_valid <= 2'b00;
      compare_data  <= 2'b00;
    end else begin
      compare_valid <= {compare_valid[0], bank_bist_men[0] & ~bank_bist_we};
      compare_data  <= {compare_data[0], bank_data};
    end
  end

  wire [31:0] expected = {32{compare_data[1]}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_fail <= 2'b00;
    end else if (state == STATE_SETUP) begin
      bank_fail <= 2'b00;
    end else if (compare_valid[1]) begin
      bank_fail[0] <= bank_fail[0] | (bank_rdata[31:0] != expected);
      bank_fail[1] <= bank_fail[1] | (bank_rdata[63:32] != expected);
    end
  end

  // ---------------------------------------------------------------------------
  // RESULT
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_result <= 18'd0;
    end else if (state == STATE_SETUP) begin
      bist_result <= 18'd0;
    end else if (state == STATE_DRAIN && wait_count == 5'd0) begin
      bist_result <= {bank_fail, stripe_fail};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_fail <= 1'b0;
    end else if (!mbist_active) begin
      mbist_fail <= 1'b0;
    end else if (state == STATE_RELEASE) begin
      mbist_fail <= (bist_result != 18'd0);
    end
  end

  assign busy = (state != STATE_IDLE) | mbist_done | mbist_fail | (stripe_mbist_en != 4'b0000) | bank_bist_en
              | command_valid | (bist_valid != 4'd0) | (bank_bist_men != 2'b00) | (compare_valid != 2'b00);

endmodule
