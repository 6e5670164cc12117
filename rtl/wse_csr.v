// Register port: four-phase handshake on reg_clk, register file on clk.
module wse_csr (
  // CORE DOMAIN
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // REGISTER PORT DOMAIN
  input  wire        register_clk,
  input  wire        register_rst_n,
  input  wire        core_reset_register_n,   // rst_n synchronized to register_clk
  input  wire        csr_req,
  input  wire        csr_write,
  input  wire [7:0]  csr_addr,
  input  wire [31:0] csr_wdata,
  output reg         csr_ack,
  output reg  [31:0] csr_rdata,

  // CONFIGURATION
  output reg         config_line_scan,
  output reg         config_count_framing,

  // SEED LISTS
  input  wire        seed_list_hold,          // BIST, drop list writes and clear the lists
  input  wire        seed_list_hold_flop,     // the same hold from one register, for register_clk
  input  wire        list_take,               // a seed phase starts on the oldest list
  input  wire        list_free,               // that seed phase has ended
  output wire        list_waiting,
  output wire        list_bank,
  output wire [8:0]  list_count,

  // MARKER WRITES
  output reg         marker_write_request,
  output wire        marker_write_bank,
  output wire [7:0]  marker_write_entry,
  output wire [13:0] marker_write_data,
  input  wire        marker_write_ack,

  // STATUS AND EVENTS
  input  wire        tile_in_flight,
  input  wire        mbist_done,
  input  wire        mbist_fail,
  input  wire [17:0] bist_result,
  input  wire        length_error,
  input  wire        jump_error,
  input  wire        tile_sent,
  input  wire        pass_count_update,
  input  wire [7:0]  plateau_passes,
  input  wire [7:0]  jump_passes
);

  localparam [7:0] ADDRESS_ID          = 8'h00;
  localparam [7:0] ADDRESS_CONFIG      = 8'h04;
  localparam [7:0] ADDRESS_MARKER_ADDR = 8'h08;
  localparam [7:0] ADDRESS_MARKER_DATA = 8'h0C;
  localparam [7:0] ADDRESS_SEED_COUNT  = 8'h10;
  localparam [7:0] ADDRESS_STATUS      = 8'h18;
  localparam [7:0] ADDRESS_ERROR       = 8'h1C;
  localparam [7:0] ADDRESS_BIST_RESULT = 8'h20;
  localparam [7:0] ADDRESS_TILE_COUNT  = 8'h24;
  localparam [7:0] ADDRESS_PASS_COUNT  = 8'h28;
  localparam [7:0] ADDRESS_SCRATCH     = 8'h2C;
  localparam [7:0] ADDRESS_COMMIT      = 8'h30;

  // [31:16] "WS", [15:8] major, [7:0] minor
  localparam [31:0] IDENTIFICATION = 32'h5753_0103;

  // ---------------------------------------------------------------------------
  // REGISTER PORT SIDE
  // ---------------------------------------------------------------------------

  localparam [2:0] PORT_IDLE    = 3'd0;
  localparam [2:0] PORT_REQUEST = 3'd1;
  localparam [2:0] PORT_CHECK1  = 3'd2;
  localparam [2:0] PORT_CHECK2  = 3'd3;
  localparam [2:0] PORT_ACK     = 3'd4;
  localparam [2:0] PORT_CHECK3  = 3'd5;

  reg        request_in;
  reg        write_in;
  reg [7:0]  address_in;
  reg [31:0] wdata_in;

  reg [2:0]  port_state;
  reg        cross_request;              // to the core side, data held in the port registers
  reg [31:0] port_capture;
  reg        error_cut;                  // ERROR bit 2
  reg        request_sampled;            // csr_req, sampled also in the port's reset
  reg        request_in_core_reset;      // the pending request was raised before rst_n ended
  reg        request_in_hold;            // the pending request was raised in the seed list hold
  reg        hold_in;                    // to the core side with the transfer

  wire       cross_ack_seen;
  wire       core_ready;
  wire       hold_seen;

  reg        cross_ack;                  // core side
  reg [31:0] cross_rdata;                // core side, stable while cross_ack is high

  wire error_access = (address_in == ADDRESS_ERROR);
  wire port_list_write = write_in & ((address_in == ADDRESS_MARKER_ADDR) | (address_in == ADDRESS_MARKER_DATA)
                       | (address_in == ADDRESS_SEED_COUNT) | (address_in == ADDRESS_COMMIT));

  // Port registers
  // The host holds the transfer stable while csr_req is high, so the transfer registers load
  // only then and keep the last transfer while the port is idle.
  wire port_input_clk;
  wire port_clk;

  wse_clock_gate u_port_input_gate (
    .clk         (register_clk),
    .enable      (csr_req),
    .test_enable (scan_en),
    .gated_clk   (port_input_clk)
  );

  always @(posedge register_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      request_in <= 1'b0;
    end else begin
      request_in <= csr_req;
    end
  end

  always @(posedge port_input_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      write_in   <= 1'b0;
      address_in <= 8'h00;
      wdata_in   <= 32'h0000_0000;
    end else begin
      write_in   <= csr_write;
      address_in <= csr_addr;
      wdata_in   <= csr_wdata;
    end
  end

  // After reset the acknowledge is assumed high until its true level has crossed, so a
  // transfer left over from before the reset can never be taken for a new one.
  wse_sync #(.RESET_VALUE(1'b1)) u_ack_sync (
    .clk      (register_clk),
    .rst_n    (register_rst_n),
    .data_in  (cross_ack),
    .data_out (cross_ack_seen)
  );

  wse_sync #(.RESET_VALUE(1'b0)) u_core_ready_sync (
    .clk      (register_clk),
    .rst_n    (register_rst_n),
    .data_in  (core_reset_register_n),
    .data_out (core_ready)
  );

  // Seed list writes raised in a core reset
  // A request seen while the core reset is still on its way out of the synchronizer was raised
  // before rst_n rose. A seed list write among those would act on lists that the reset cleared
  // after it was issued, so it is dropped as a cut transfer once both sides are ready.
  // The mark and its own sample of csr_req have no reset, so they also run while reg_rst_n is
  // low and a request raised in both resets is marked whichever reset ends first. Both are
  // known two reg_clk edges after csr_req is.
  always @(posedge register_clk) begin
    request_sampled       <= csr_req;
    request_in_core_reset <= request_sampled & (request_in_core_reset | ~core_reset_register_n);
  end

  // Seed list writes raised in BIST
  // A request raised late in the hold reaches the core side only after the hold has ended, so
  // the core side cannot tell it from one raised after BIST. The port marks a request seen
  // while its copy of the hold is high, and the core side drops a marked seed list write.
  // The copy is cleared by the core reset, as the hold is, and not by the port's own reset, so
  // it already shows the hold when the port leaves reset.
  wse_sync #(.RESET_VALUE(1'b0)) u_hold_sync (
    .clk      (register_clk),
    .rst_n    (core_reset_register_n),
    .data_in  (seed_list_hold_flop),
    .data_out (hold_seen)
  );

  always @(posedge register_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      request_in_hold <= 1'b0;
    end else begin
      request_in_hold <= request_in & (request_in_hold | hold_seen);
    end
  end

  // Handshake
  // The read data is captured when the acknowledge is first seen and kept only if the core is
  // still out of reset at a sample of core_ready taken one cycle after that capture. A core
  // reset clears cross_rdata together with cross_ack, so a capture that could hold cleared data,
  // even with skew between the two resets, is always turned into a cut transfer.
  // Idle with no request, the handshake holds every register, so its clock stops.
  wse_clock_gate u_port_gate (
    .clk         (register_clk),
    .enable      (request_in | (port_state != PORT_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always @(posedge port_clk or negedge register_rst_n) begin
    if (!register_rst_n) begin
      port_state    <= PORT_IDLE;
      cross_request <= 1'b0;
      hold_in       <= 1'b0;
      port_capture  <= 32'h0000_0000;
      csr_ack       <= 1'b0;
      csr_rdata     <= 32'h0000_0000;
      error_cut     <= 1'b0;
    end else begin
      case (port_state)
        // The core side holds its acknowledge high from its reset until it has seen the request
        // low, so waiting for a low acknowledge here keeps a new request from reaching a core
        // side that is still in reset, whichever domain leaves reset first.
        PORT_IDLE: begin
          if (request_in && !cross_ack_seen && core_ready) begin
            if (request_in_core_reset && port_list_write) begin
              csr_ack    <= 1'b1;
              csr_rdata  <= 32'h0000_0000;
              error_cut  <= 1'b1;
              port_state <= PORT_ACK;
            end else begin
              cross_request <= 1'b1;
              hold_in       <= request_in_hold | hold_seen;
              port_state    <= PORT_REQUEST;
            end
          end
        end

        PORT_REQUEST: begin
          if (!core_ready) begin
            cross_request <= 1'b0;
            csr_ack       <= 1'b1;
            csr_rdata     <= 32'h0000_0000;
            error_cut     <= 1'b1;
            port_state    <= PORT_ACK;
          end else if (cross_ack_seen) begin
            port_capture <= cross_rdata;
            port_state   <= PORT_CHECK1;
          end
        end

        PORT_CHECK1, PORT_CHECK2: begin
          if (!core_ready) begin
            cross_request <= 1'b0;
            csr_ack       <= 1'b1;
            csr_rdata     <= 32'h0000_0000;
            error_cut     <= 1'b1;
            port_state    <= PORT_ACK;
          end else begin
            port_state <= (port_state == PORT_CHECK1) ? PORT_CHECK2 : PORT_CHECK3;
          end
        end

        PORT_CHECK3: begin
          cross_request <= 1'b0;
          csr_ack       <= 1'b1;
          port_state    <= PORT_ACK;
          if (!core_ready) begin
            csr_rdata <= 32'h0000_0000;
            error_cut <= 1'b1;
          end else if (write_in) begin
            csr_rdata <= 32'h0000_0000;
            if (error_access && wdata_in[2]) begin
              error_cut <= 1'b0;
            end
          end else begin
            csr_rdata <= {port_capture[31:3], port_capture[2] | (error_access & error_cut), port_capture[1:0]};
          end
        end

        default: begin
          if (!request_in) begin
            csr_ack    <= 1'b0;
            csr_rdata  <= 32'h0000_0000;
            port_state <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // CORE SIDE
  // ---------------------------------------------------------------------------

  localparam [2:0] CORE_WAIT_LOW = 3'd0;
  localparam [2:0] CORE_IDLE     = 3'd1;
  localparam [2:0] CORE_CONFIRM1 = 3'd2;
  localparam [2:0] CORE_CONFIRM2 = 3'd3;
  localparam [2:0] CORE_EXECUTE  = 3'd4;
  localparam [2:0] CORE_MARKER   = 3'd5;
  localparam [2:0] CORE_ACK      = 3'd6;
  localparam [2:0] CORE_CONFIRM3 = 3'd7;

  wire       request_seen;

  reg [2:0]  core_state;
  reg        transfer_write;
  reg [7:0]  transfer_address;
  reg [31:0] transfer_wdata;
  reg        transfer_in_hold;           // raised in the seed list hold

  reg        write_bank;
  reg        write_open;                 // a bank is writable
  reg [7:0]  marker_entry;
  reg [8:0]  seed_count;
  reg [1:0]  committed;                  // bank holds a list not yet taken
  reg [8:0]  committed_count0;
  reg [8:0]  committed_count1;
  reg        take_bank;                  // bank of the oldest committed list
  reg        reading;                    // a seed phase reads bank ~take_bank
  reg [1:0]  error_bits;
  reg        error_list;                 // ERROR bit 3
  reg [31:0] tile_count;
  reg [15:0] pass_count;
  reg [31:0] scratch;

  // Held high in reset, so a request still raised from before the reset is not served until
  // it has been seen low.
  wse_sync #(.RESET_VALUE(1'b1)) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (cross_request),
    .data_out (request_seen)
  );

  wire [1:0] lists_waiting = {committed[1] & committed[0], committed[1] ^ committed[0]};

  // Read data
  reg [31:0] read_value;

  always @(*) begin
    case (transfer_address)
      ADDRESS_ID:          read_value = IDENTIFICATION;
      ADDRESS_CONFIG:      read_value = {30'd0, config_count_framing, config_line_scan};
      ADDRESS_MARKER_ADDR: read_value = {23'd0, write_bank, marker_entry};
      ADDRESS_SEED_COUNT:  read_value = {23'd0, seed_count};
      ADDRESS_STATUS:      read_value = {26'd0, lists_waiting, write_open, mbist_fail, mbist_done, tile_in_flight};
      ADDRESS_ERROR:       read_value = {28'd0, error_list, 1'b0, error_bits};
      ADDRESS_BIST_RESULT: read_value = {14'd0, bist_result};
      ADDRESS_TILE_COUNT:  read_value = tile_count;
      ADDRESS_PASS_COUNT:  read_value = {16'd0, pass_count};
      ADDRESS_SCRATCH:     read_value = scratch;
      default:             read_value = 32'h0000_0000;
    endcase
  end

  // Transfer
  // A request is captured when first seen and executed only if it is still seen three cycles
  // later, in a sample of cross_request taken one cycle after the capture. A register port
  // reset lowers the request and clears the port registers, and with any skew between them
  // below one clk cycle the confirmation keeps a capture taken across that reset from being used.
  wire transfer_executes = (core_state == CORE_EXECUTE);
  wire register_write    = transfer_executes & transfer_write;
  wire data_written      = (core_state == CORE_MARKER) & marker_write_ack;

  // Seed list writes have no effect while BIST clears the lists or while no bank is writable
  wire list_access   = (transfer_address == ADDRESS_MARKER_ADDR) | (transfer_address == ADDRESS_MARKER_DATA)
                     | (transfer_address == ADDRESS_SEED_COUNT) | (transfer_address == ADDRESS_COMMIT);
  wire list_held     = seed_list_hold | transfer_in_hold;
  wire list_write    = register_write & list_access & ~list_held;
  wire list_dropped  = (register_write & list_access & list_held)
                     | ((core_state == CORE_MARKER) & ~marker_write_ack & seed_list_hold);
  wire list_refused  = (list_write & ~write_open) | list_dropped;
  wire list_accepted = list_write & write_open;

  // The acknowledge is high in reset and until the request has been seen low, which tells the
  // register port that this side is ready. Idle with no request, every register holds.
  wire transfer_clk;

  wse_clock_gate u_transfer_gate (
    .clk         (clk),
    .enable      (request_seen | (core_state != CORE_IDLE)),
    .test_enable (scan_en),
    .gated_clk   (transfer_clk)
  );

  always @(posedge transfer_clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state           <= CORE_WAIT_LOW;
      transfer_write       <= 1'b0;
      transfer_address     <= 8'h00;
      transfer_wdata       <= 32'h0000_0000;
      transfer_in_hold     <= 1'b0;
      cross_ack            <= 1'b1;
      cross_rdata          <= 32'h0000_0000;
      marker_write_request <= 1'b0;
    end else begin
      case (core_state)
        CORE_WAIT_LOW: begin
          if (!request_seen) begin
            cross_ack  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end

        CORE_IDLE: begin
          if (request_seen) begin
            transfer_write   <= write_in;
            transfer_address <= address_in;
            transfer_wdata   <= wdata_in;
            transfer_in_hold <= hold_in;
            core_state       <= CORE_CONFIRM1;
          end
        end

        CORE_CONFIRM1: begin
          core_state <= request_seen ? CORE_CONFIRM2 : CORE_IDLE;
        end

        CORE_CONFIRM2: begin
          core_state <= request_seen ? CORE_CONFIRM3 : CORE_IDLE;
        end

        CORE_CONFIRM3: begin
          core_state <= request_seen ? CORE_EXECUTE : CORE_IDLE;
        end

        CORE_EXECUTE: begin
          if (!transfer_write) begin
            cross_rdata <= read_value;
            cross_ack   <= 1'b1;
            core_state  <= CORE_ACK;
          end else if (transfer_address == ADDRESS_MARKER_DATA && write_open && !list_held) begin
            if (!marker_write_ack) begin
              marker_write_request <= 1'b1;
              core_state           <= CORE_MARKER;
            end
          end else begin
            cross_rdata <= 32'h0000_0000;
            cross_ack   <= 1'b1;
            core_state  <= CORE_ACK;
          end
        end

        // BIST blocks the marker table's write port, and a write that it overtakes is dropped
        CORE_MARKER: begin
          if (marker_write_ack || seed_list_hold) begin
            marker_write_request <= 1'b0;
            cross_rdata          <= 32'h0000_0000;
            cross_ack            <= 1'b1;
            core_state           <= CORE_ACK;
          end
        end

        default: begin
          if (!request_seen) begin
            cross_ack  <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Control registers
  // Configuration, seed lists and error bits change only on a register write, a marker write,
  // a seed phase, BIST or an error event, and share one clock that runs only then.
  wire control_clk;
  wire scratch_clk;

  wse_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (register_write | data_written | seed_list_hold | list_take | list_free | length_error | jump_error),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      config_line_scan     <= 1'b0;
      config_count_framing <= 1'b0;
    end else if (register_write && transfer_address == ADDRESS_CONFIG) begin
      config_line_scan     <= transfer_wdata[0];
      config_count_framing <= transfer_wdata[1];
    end
  end

  wse_clock_gate u_scratch_gate (
    .clk         (clk),
    .enable      (register_write & (transfer_address == ADDRESS_SCRATCH)),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  always @(posedge scratch_clk or negedge rst_n) begin
    if (!rst_n) begin
      scratch <= 32'h0000_0000;
    end else begin
      scratch <= transfer_wdata;
    end
  end

  // ---------------------------------------------------------------------------
  // SEED LISTS
  // ---------------------------------------------------------------------------

  wire commit        = list_accepted & (transfer_address == ADDRESS_COMMIT);
  wire reading_bank  = ~take_bank;
  wire other_bank    = ~write_bank;
  wire [8:0] count_taken = seed_count[8] ? 9'd256 : seed_count;

  // A bank that a seed phase takes in this cycle counts as committed, and one freed in this
  // cycle counts as free
  wire other_busy    = committed[other_bank] | (reading & ~list_free & (reading_bank == other_bank));

  // Commits alternate between the banks, so the write bank after a commit is always the other
  // one, even while it is still busy, and a seed phase that ends with no bank writable frees it.
  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_bank   <= 1'b0;
      write_open   <= 1'b1;
      marker_entry <= 8'd0;
      seed_count   <= 9'd0;
    end else if (seed_list_hold) begin
      write_bank   <= 1'b0;
      write_open   <= 1'b1;
      marker_entry <= 8'd0;
      seed_count   <= 9'd0;
    end else if (commit) begin
      write_bank   <= other_bank;
      write_open   <= ~other_busy;
      marker_entry <= 8'd0;
      seed_count   <= 9'd0;
    end else begin
      if (list_free && !write_open) begin
        write_bank <= reading_bank;
        write_open <= 1'b1;
      end
      if (list_accepted && transfer_address == ADDRESS_MARKER_ADDR) begin
        marker_entry <= transfer_wdata[7:0];
      end else if (data_written) begin
        marker_entry <= marker_entry + 8'd1;
      end
      if (list_accepted && transfer_address == ADDRESS_SEED_COUNT) begin
        seed_count <= transfer_wdata[8:0];
      end
    end
  end

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed <= 2'b00;
      take_bank <= 1'b0;
      reading   <= 1'b0;
    end else if (seed_list_hold) begin
      committed <= 2'b00;
      take_bank <= 1'b0;
      reading   <= 1'b0;
    end else begin
      if (list_take) begin
        take_bank <= ~take_bank;
        reading   <= 1'b1;
      end else if (list_free) begin
        reading   <= 1'b0;
      end
      if (commit) begin
        committed[write_bank] <= 1'b1;
      end
      if (list_take) begin
        committed[take_bank] <= 1'b0;
      end
    end
  end

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_count0 <= 9'd0;
    end else if (commit && !write_bank) begin
      committed_count0 <= count_taken;
    end
  end

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_count1 <= 9'd0;
    end else if (commit && write_bank) begin
      committed_count1 <= count_taken;
    end
  end

  assign list_waiting = committed[take_bank];
  assign list_bank    = take_bank;
  assign list_count   = take_bank ? committed_count1 : committed_count0;

  assign marker_write_bank  = write_bank;
  assign marker_write_entry = marker_entry;
  assign marker_write_data  = transfer_wdata[13:0];

  // ---------------------------------------------------------------------------
  // ERRORS AND COUNTERS
  // ---------------------------------------------------------------------------

  // Error bits, a new event wins over a clear in the same cycle
  wire [1:0] error_clear = (register_write && transfer_address == ADDRESS_ERROR) ? transfer_wdata[1:0] : 2'b00;
  wire [1:0] error_set   = {jump_error, length_error};

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_bits <= 2'b00;
    end else if (error_set != 2'b00 || error_clear != 2'b00) begin
      error_bits <= (error_bits & ~error_clear) | error_set;
    end
  end

  always @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_list <= 1'b0;
    end else if (list_refused) begin
      error_list <= 1'b1;
    end else if (register_write && transfer_address == ADDRESS_ERROR && transfer_wdata[3]) begin
      error_list <= 1'b0;
    end
  end

  // Counters
  wire tile_count_clk;
  wire pass_count_clk;

  wse_clock_gate u_tile_count_gate (
    .clk         (clk),
    .enable      (tile_sent),
    .test_enable (scan_en),
    .gated_clk   (tile_count_clk)
  );

  always @(posedge tile_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      tile_count <= 32'd0;
    end else begin
      tile_count <= tile_count + 32'd1;
    end
  end

  wse_clock_gate u_pass_count_gate (
    .clk         (clk),
    .enable      (pass_count_update),
    .test_enable (scan_en),
    .gated_clk   (pass_count_clk)
  );

  always @(posedge pass_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= 16'd0;
    end else begin
      pass_count <= {jump_passes, plateau_passes};
    end
  end

endmodule
