// One 32-row stripe of the tile: memories, plateau and jump passes, ports and BIST collar.
module wse_stripe #(
  parameter LANES = 4                    // pixels per window step
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire [1:0]   stripe_id,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,
  input  wire         mbist_en,
  input  wire         ld_valid,
  input  wire [8:0]   ld_addr,
  input  wire [63:0]  ld_data,
  input  wire         out_req_valid,
  input  wire [8:0]   out_req_addr,
  output wire         out_rsp_valid,
  output wire [127:0] out_rsp_data,
  input  wire         seed_valid,
  input  wire [4:0]   seed_row,
  input  wire [6:0]   seed_col,
  input  wire [8:0]   seed_label,
  input  wire         seq_start,
  input  wire         seq_op,
  input  wire         seq_first,
  input  wire [1:0]   seq_residue,
  input  wire         seq_halo_up,
  input  wire         seq_halo_dn,
  output wire         seq_done,
  output wire         seq_more,
  output wire         halo_up_out_valid,
  output wire [63:0]  halo_up_out_data,
  output wire         halo_dn_out_valid,
  output wire [63:0]  halo_dn_out_data,
  input  wire         halo_up_in_valid,
  input  wire [63:0]  halo_up_in_data,
  input  wire         halo_dn_in_valid,
  input  wire [63:0]  halo_dn_in_data,
  output wire         xbar_req_valid,
  output wire [11:0]  xbar_req_addr,
  output wire [3:0]   xbar_req_tag,
  input  wire         xbar_req_credit,
  input  wire         xbar_rsp_valid,
  input  wire [3:0]   xbar_rsp_tag,
  input  wire [63:0]  xbar_rsp_data,
  input  wire         remote_req_valid,
  input  wire [9:0]   remote_req_addr,
  input  wire [1:0]   remote_req_src,
  input  wire [3:0]   remote_req_tag,
  output wire         remote_rsp_valid,
  output wire [63:0]  remote_rsp_data,
  output wire [1:0]   remote_rsp_src,
  output wire [3:0]   remote_rsp_tag,
  input  wire         bist_valid,
  input  wire [1:0]   bist_sel,
  input  wire         bist_write,
  input  wire [8:0]   bist_addr,
  input  wire         bist_data,
  output wire [3:0]   bist_fail
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 8'b0;

  // RESET
  wire reset_n;

  wse_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (reset_n)
  );

  reg [1:0] stripe_number;

  always @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stripe_number <= 2'd0;
    end else begin
      stripe_number <= stripe_id;
    end
  end

  // UNIT CLOCKS
  wire plateau_clock_enable;
  wire jump_clock_enable;
  wire io_clock_enable;
  wire bist_clock_enable;
  wire reset_hold;
  wire plateau_clk;
  wire jump_clk;
  wire io_clk;
  wire bist_clk;

  wse_clock_gate u_gate_plateau (
    .clk         (clk),
    .enable      (plateau_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (plateau_clk)
  );

  wse_clock_gate u_gate_jump (
    .clk         (clk),
    .enable      (jump_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (jump_clk)
  );

  wse_clock_gate u_gate_io (
    .clk         (clk),
    .enable      (io_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (io_clk)
  );

  wse_clock_gate u_gate_bist (
    .clk         (clk),
    .enable      (bist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  // CONTROL
  wire       plateau_start;
  wire       plateau_abort;
  wire       plateau_first;
  wire [1:0] plateau_residue;
  wire       plateau_halo_up;
  wire       plateau_halo_dn;
  wire       plateau_done;
  wire       plateau_more;
  wire       window_busy;
  wire       halo_busy;
  wire       pass_active;
  wire       jump_start;
  wire       jump_active;
  wire       jump_done;
  wire       jump_more;
  wire       io_busy;
  wire       io_request;
  wire [3:0] mem_bist_en;

  stripe_control u_control (
    .clk                  (clk),
    .rst_n                (reset_n),
    .seq_start            (seq_start),
    .seq_op               (seq_op),
    .seq_first            (seq_first),
    .seq_residue          (seq_residue),
    .seq_halo_up          (seq_halo_up),
    .seq_halo_dn          (seq_halo_dn),
    .mbist_en             (mbist_en),
    .seq_done             (seq_done),
    .seq_more             (seq_more),
    .plateau_start        (plateau_start),
    .plateau_abort        (plateau_abort),
    .plateau_first        (plateau_first),
    .plateau_residue      (plateau_residue),
    .plateau_halo_up      (plateau_halo_up),
    .plateau_halo_dn      (plateau_halo_dn),
    .plateau_done         (plateau_done),
    .plateau_more         (plateau_more),
    .plateau_busy         (window_busy | halo_busy),
    .jump_start           (jump_start),
    .jump_active          (jump_active),
    .jump_done            (jump_done),
    .jump_more            (jump_more),
    .io_busy              (io_busy),
    .io_request           (io_request),
    .bist_busy            (|mem_bist_en),
    .plateau_clock_enable (plateau_clock_enable),
    .jump_clock_enable    (jump_clock_enable),
    .io_clock_enable      (io_clock_enable),
    .bist_clock_enable    (bist_clock_enable),
    .reset_hold           (reset_hold)
  );

  // MEMORY READ DATA
  wire [63:0] height0_rdata;
  wire [63:0] height1_rdata;
  wire [63:0] pointer0_rdata;
  wire [63:0] pointer1_rdata;

  // IO
  wire        io_height0_en;
  wire        io_height0_we;
  wire [8:0]  io_height0_addr;
  wire [63:0] io_height0_wdata;
  wire [63:0] io_height0_wmask;
  wire        io_height1_en;
  wire        io_height1_we;
  wire [8:0]  io_height1_addr;
  wire [63:0] io_height1_wdata;
  wire [63:0] io_height1_wmask;
  wire        io_pointer0_en;
  wire        io_pointer0_we;
  wire [8:0]  io_pointer0_addr;
  wire [63:0] io_pointer0_wdata;
  wire [63:0] io_pointer0_wmask;
  wire        io_pointer1_en;
  wire        io_pointer1_we;
  wire [8:0]  io_pointer1_addr;
  wire [63:0] io_pointer1_wdata;
  wire [63:0] io_pointer1_wmask;

  stripe_io u_io (
    .clk            (clk),
    .gated_clk      (io_clk),
    .rst_n          (reset_n),
    .busy           (io_busy),
    .request        (io_request),
    .ld_valid       (ld_valid),
    .ld_addr        (ld_addr),
    .ld_data        (ld_data),
    .seed_valid     (seed_valid),
    .seed_row       (seed_row),
    .seed_col       (seed_col),
    .seed_label     (seed_label),
    .out_req_valid  (out_req_valid),
    .out_req_addr   (out_req_addr),
    .out_rsp_valid  (out_rsp_valid),
    .out_rsp_data   (out_rsp_data),
    .height0_en     (io_height0_en),
    .height0_we     (io_height0_we),
    .height0_addr   (io_height0_addr),
    .height0_wdata  (io_height0_wdata),
    .height0_wmask  (io_height0_wmask),
    .height1_en     (io_height1_en),
    .height1_we     (io_height1_we),
    .height1_addr   (io_height1_addr),
    .height1_wdata  (io_height1_wdata),
    .height1_wmask  (io_height1_wmask),
    .pointer0_en    (io_pointer0_en),
    .pointer0_we    (io_pointer0_we),
    .pointer0_addr  (io_pointer0_addr),
    .pointer0_wdata (io_pointer0_wdata),
    .pointer0_wmask (io_pointer0_wmask),
    .pointer0_rdata (pointer0_rdata),
    .pointer1_en    (io_pointer1_en),
    .pointer1_we    (io_pointer1_we),
    .pointer1_addr  (io_pointer1_addr),
    .pointer1_wdata (io_pointer1_wdata),
    .pointer1_wmask (io_pointer1_wmask),
    .pointer1_rdata (pointer1_rdata)
  );

  // PLATEAU CLUSTER
  wire        plateau_height0_en;
  wire        plateau_height0_we;
  wire [8:0]  plateau_height0_addr;
  wire [63:0] plateau_height0_wdata;
  wire [63:0] plateau_height0_wmask;
  wire        plateau_height1_en;
  wire        plateau_height1_we;
  wire [8:0]  plateau_height1_addr;
  wire [63:0] plateau_height1_wdata;
  wire [63:0] plateau_height1_wmask;
  wire        plateau_pointer0_en;
  wire        plateau_pointer0_we;
  wire [8:0]  plateau_pointer0_addr;
  wire [63:0] plateau_pointer0_wdata;
  wire [63:0] plateau_pointer0_wmask;
  wire        plateau_pointer1_en;
  wire        plateau_pointer1_we;
  wire [8:0]  plateau_pointer1_addr;
  wire [63:0] plateau_pointer1_wdata;
  wire [63:0] plateau_pointer1_wmask;

  wire        up_word_valid;
  wire [4:0]  up_word_index;
  wire [63:0] up_word_data;
  wire        up_complete;
  wire        dn_word_valid;
  wire [63:0] dn_word_data;
  wire        send_up_valid;
  wire [63:0] send_up_data;
  wire        send_dn_valid;
  wire [63:0] send_dn_data;

  wire [3:0]                stage_enable;
  wire [3*(LANES+2)*16-1:0] window_pixels;
  wire [3:0]                window_border;
  wire [4:0]                lane_row;
  wire [6:0]                lane_column_base;
  wire [8*LANES-1:0]        lane_distance;
  wire [LANES-1:0]          lane_changed;
  wire [LANES-1:0]          lane_seed;
  wire [16*LANES-1:0]       lane_entry;

  stripe_window #(
    .LANES (LANES)
  ) u_window (
    .clk                (plateau_clk),
    .rst_n              (reset_n),
    .start              (plateau_start),
    .abort              (plateau_abort),
    .halo_up            (plateau_halo_up),
    .halo_dn            (plateau_halo_dn),
    .done               (plateau_done),
    .more               (plateau_more),
    .busy               (window_busy),
    .pass_active        (pass_active),
    .height0_en         (plateau_height0_en),
    .height0_we         (plateau_height0_we),
    .height0_addr       (plateau_height0_addr),
    .height0_wdata      (plateau_height0_wdata),
    .height0_wmask      (plateau_height0_wmask),
    .height0_rdata      (height0_rdata),
    .height1_en         (plateau_height1_en),
    .height1_we         (plateau_height1_we),
    .height1_addr       (plateau_height1_addr),
    .height1_wdata      (plateau_height1_wdata),
    .height1_wmask      (plateau_height1_wmask),
    .height1_rdata      (height1_rdata),
    .pointer0_en        (plateau_pointer0_en),
    .pointer0_we        (plateau_pointer0_we),
    .pointer0_addr      (plateau_pointer0_addr),
    .pointer0_wdata     (plateau_pointer0_wdata),
    .pointer0_wmask     (plateau_pointer0_wmask),
    .pointer1_en        (plateau_pointer1_en),
    .pointer1_we        (plateau_pointer1_we),
    .pointer1_addr      (plateau_pointer1_addr),
    .pointer1_wdata     (plateau_pointer1_wdata),
    .pointer1_wmask     (plateau_pointer1_wmask),
    .halo_up_word_valid (up_word_valid),
    .halo_up_word_index (up_word_index),
    .halo_up_word_data  (up_word_data),
    .halo_up_complete   (up_complete),
    .halo_dn_word_valid (dn_word_valid),
    .halo_dn_word_data  (dn_word_data),
    .send_up_valid      (send_up_valid),
    .send_up_data       (send_up_data),
    .send_dn_valid      (send_dn_valid),
    .send_dn_data       (send_dn_data),
    .stage_enable       (stage_enable),
    .window_pixels      (window_pixels),
    .window_border      (window_border),
    .lane_row           (lane_row),
    .lane_column_base   (lane_column_base),
    .lane_distance      (lane_distance),
    .lane_changed       (lane_changed),
    .lane_seed          (lane_seed),
    .lane_entry         (lane_entry)
  );

  stripe_halo u_halo (
    .clk               (plateau_clk),
    .rst_n             (reset_n),
    .start             (plateau_start),
    .pass_active       (pass_active),
    .halo_up           (plateau_halo_up),
    .halo_dn           (plateau_halo_dn),
    .busy              (halo_busy),
    .halo_up_in_valid  (halo_up_in_valid),
    .halo_up_in_data   (halo_up_in_data),
    .halo_dn_in_valid  (halo_dn_in_valid),
    .halo_dn_in_data   (halo_dn_in_data),
    .halo_up_out_valid (halo_up_out_valid),
    .halo_up_out_data  (halo_up_out_data),
    .halo_dn_out_valid (halo_dn_out_valid),
    .halo_dn_out_data  (halo_dn_out_data),
    .up_word_valid     (up_word_valid),
    .up_word_index     (up_word_index),
    .up_word_data      (up_word_data),
    .up_complete       (up_complete),
    .dn_word_valid     (dn_word_valid),
    .dn_word_data      (dn_word_data),
    .send_up_valid     (send_up_valid),
    .send_up_data      (send_up_data),
    .send_dn_valid     (send_dn_valid),
    .send_dn_data      (send_dn_data)
  );

  // LANES
  localparam ROW_BITS = (LANES + 2) * 16;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [47:0] north = window_pixels[16*lane +: 48];
      wire [47:0] south = window_pixels[2*ROW_BITS+16*lane +: 48];
      wire                west_exists = (lane != 0) | window_border[2];
      wire                east_exists = (lane != LANES - 1) | window_border[3];

      // Neighbour order NW, N, NE, W, E, SW, S, SE
      wire [127:0] neighbours = {south, window_pixels[ROW_BITS+16*lane+32 +: 16], window_pixels[ROW_BITS+16*lane +: 16], north};
      wire [7:0]   exists = {window_border[1] & east_exists, window_border[1], window_border[1] & west_exists,
                             east_exists, west_exists,
                             window_border[0] & east_exists, window_border[0], window_border[0] & west_exists};
      wire [63:0]  heights;
      wire [1:0]   class_after;
      wire [2:0]   match_direction;
      wire         match_found;

      genvar n;
      for (n = 0; n < 8; n = n + 1) begin : g_height
        assign heights[8*n +: 8] = neighbours[16*n+8 +: 8];
      end

      stripe_plateau u_plateau (
        .clk             (plateau_clk),
        .rst_n           (reset_n),
        .stage_enable    (stage_enable),
        .first_pass      (plateau_first),
        .residue         (plateau_residue),
        .center          ({window_pixels[ROW_BITS+16*lane+22 +: 10], window_pixels[ROW_BITS+16*lane+16 +: 2]}),
        .neighbours      (neighbours),
        .exists          (exists),
        .class_after     (class_after),
        .match_direction (match_direction),
        .match_found     (match_found),
        .distance        (lane_distance[8*lane +: 8]),
        .changed         (lane_changed[lane]),
        .seed            (lane_seed[lane])
      );

      stripe_arrow #(
        .LANE (lane)
      ) u_arrow (
        .clk             (plateau_clk),
        .rst_n           (reset_n),
        .stage_enable    (stage_enable),
        .stripe_id       (stripe_number),
        .heights         (heights),
        .exists          (exists),
        .class_after     (class_after),
        .match_direction (match_direction),
        .match_found     (match_found),
        .row             (lane_row),
        .column_base     (lane_column_base),
        .entry           (lane_entry[16*lane +: 16])
      );
    end
  endgenerate

  // JUMP CLUSTER
  wire        jump_pointer0_en;
  wire        jump_pointer0_we;
  wire [8:0]  jump_pointer0_addr;
  wire [63:0] jump_pointer0_wdata;
  wire [63:0] jump_pointer0_wmask;
  wire        jump_pointer1_en;
  wire        jump_pointer1_we;
  wire [8:0]  jump_pointer1_addr;
  wire [63:0] jump_pointer1_wdata;
  wire [63:0] jump_pointer1_wmask;
  wire        jump_req_valid;
  wire [11:0] jump_req_addr;
  wire [3:0]  jump_req_tag;
  wire        jump_req_ready;
  wire        jump_rsp_valid;
  wire [3:0]  jump_rsp_tag;
  wire [63:0] jump_rsp_data;
  wire        remote_valid;
  wire [9:0]  remote_addr;
  wire [63:0] remote_data;

  stripe_jump u_jump (
    .clk          (jump_clk),
    .rst_n        (reset_n),
    .stripe_id    (stripe_number),
    .start        (jump_start),
    .done         (jump_done),
    .more         (jump_more),
    .active       (jump_active),
    .ptr0_en      (jump_pointer0_en),
    .ptr0_we      (jump_pointer0_we),
    .ptr0_addr    (jump_pointer0_addr),
    .ptr0_wdata   (jump_pointer0_wdata),
    .ptr0_wmask   (jump_pointer0_wmask),
    .ptr0_rdata   (pointer0_rdata),
    .ptr1_en      (jump_pointer1_en),
    .ptr1_we      (jump_pointer1_we),
    .ptr1_addr    (jump_pointer1_addr),
    .ptr1_wdata   (jump_pointer1_wdata),
    .ptr1_wmask   (jump_pointer1_wmask),
    .ptr1_rdata   (pointer1_rdata),
    .req_valid    (jump_req_valid),
    .req_addr     (jump_req_addr),
    .req_tag      (jump_req_tag),
    .req_ready    (jump_req_ready),
    .rsp_valid    (jump_rsp_valid),
    .rsp_tag      (jump_rsp_tag),
    .rsp_data     (jump_rsp_data),
    .remote_valid (remote_valid),
    .remote_addr  (remote_addr),
    .remote_data  (remote_data)
  );

  stripe_xbar_port u_xbar_port (
    .clk              (jump_clk),
    .rst_n            (reset_n),
    .xbar_req_valid   (xbar_req_valid),
    .xbar_req_addr    (xbar_req_addr),
    .xbar_req_tag     (xbar_req_tag),
    .xbar_req_credit  (xbar_req_credit),
    .xbar_rsp_valid   (xbar_rsp_valid),
    .xbar_rsp_tag     (xbar_rsp_tag),
    .xbar_rsp_data    (xbar_rsp_data),
    .remote_req_valid (remote_req_valid),
    .remote_req_addr  (remote_req_addr),
    .remote_req_src   (remote_req_src),
    .remote_req_tag   (remote_req_tag),
    .remote_rsp_valid (remote_rsp_valid),
    .remote_rsp_data  (remote_rsp_data),
    .remote_rsp_src   (remote_rsp_src),
    .remote_rsp_tag   (remote_rsp_tag),
    .req_valid        (jump_req_valid),
    .req_addr         (jump_req_addr),
    .req_tag          (jump_req_tag),
    .req_ready        (jump_req_ready),
    .rsp_valid        (jump_rsp_valid),
    .rsp_tag          (jump_rsp_tag),
    .rsp_data         (jump_rsp_data),
    .remote_valid     (remote_valid),
    .remote_addr      (remote_addr),
    .remote_data      (remote_data)
  );

  // BIST COLLAR
  wire [3:0]  mem_bist_men;
  wire        mem_bist_we;
  wire [8:0]  mem_bist_addr;
  wire [63:0] mem_bist_wdata;

  stripe_bist u_bist (
    .clk            (bist_clk),
    .rst_n          (reset_n),
    .mbist_en       (mbist_en),
    .bist_valid     (bist_valid),
    .bist_sel       (bist_sel),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_fail      (bist_fail),
    .mem_bist_en    (mem_bist_en),
    .mem_bist_men   (mem_bist_men),
    .mem_bist_we    (mem_bist_we),
    .mem_bist_addr  (mem_bist_addr),
    .mem_bist_wdata (mem_bist_wdata),
    .mem_rdata      ({pointer1_rdata, pointer0_rdata, height1_rdata, height0_rdata})
  );

  // MEMORY REQUEST MUX
  wire        height0_en = io_height0_en | plateau_height0_en;
  wire        height0_we = (io_height0_en & io_height0_we) | (plateau_height0_en & plateau_height0_we);
  wire [8:0]  height0_addr = ({9{io_height0_en}} & io_height0_addr) | ({9{plateau_height0_en}} & plateau_height0_addr);
  wire [63:0] height0_wdata = ({64{io_height0_en}} & io_height0_wdata) | ({64{plateau_height0_en}} & plateau_height0_wdata);
  wire [63:0] height0_wmask = ({64{io_height0_en}} & io_height0_wmask) | ({64{plateau_height0_en}} & plateau_height0_wmask);

  wire        height1_en = io_height1_en | plateau_height1_en;
  wire        height1_we = (io_height1_en & io_height1_we) | (plateau_height1_en & plateau_height1_we);
  wire [8:0]  height1_addr = ({9{io_height1_en}} & io_height1_addr) | ({9{plateau_height1_en}} & plateau_height1_addr);
  wire [63:0] height1_wdata = ({64{io_height1_en}} & io_height1_wdata) | ({64{plateau_height1_en}} & plateau_height1_wdata);
  wire [63:0] height1_wmask = ({64{io_height1_en}} & io_height1_wmask) | ({64{plateau_height1_en}} & plateau_height1_wmask);

  wire        pointer0_en = io_pointer0_en | plateau_pointer0_en | jump_pointer0_en;
  wire        pointer0_we = (io_pointer0_en & io_pointer0_we) | (plateau_pointer0_en & plateau_pointer0_we) | (jump_pointer0_en & jump_pointer0_we);
  wire [8:0]  pointer0_addr = ({9{io_pointer0_en}} & io_pointer0_addr) | ({9{plateau_pointer0_en}} & plateau_pointer0_addr) | ({9{jump_pointer0_en}} & jump_pointer0_addr);
  wire [63:0] pointer0_wdata = ({64{io_pointer0_en}} & io_pointer0_wdata) | ({64{plateau_pointer0_en}} & plateau_pointer0_wdata) | ({64{jump_pointer0_en}} & jump_pointer0_wdata);
  wire [63:0] pointer0_wmask = ({64{io_pointer0_en}} & io_pointer0_wmask) | ({64{plateau_pointer0_en}} & plateau_pointer0_wmask) | ({64{jump_pointer0_en}} & jump_pointer0_wmask);

  wire        pointer1_en = io_pointer1_en | plateau_pointer1_en | jump_pointer1_en;
  wire        pointer1_we = (io_pointer1_en & io_pointer1_we) | (plateau_pointer1_en & plateau_pointer1_we) | (jump_pointer1_en & jump_pointer1_we);
  wire [8:0]  pointer1_addr = ({9{io_pointer1_en}} & io_pointer1_addr) | ({9{plateau_pointer1_en}} & plateau_pointer1_addr) | ({9{jump_pointer1_en}} & jump_pointer1_addr);
  wire [63:0] pointer1_wdata = ({64{io_pointer1_en}} & io_pointer1_wdata) | ({64{plateau_pointer1_en}} & plateau_pointer1_wdata) | ({64{jump_pointer1_en}} & jump_pointer1_wdata);
  wire [63:0] pointer1_wmask = ({64{io_pointer1_en}} & io_pointer1_wmask) | ({64{plateau_pointer1_en}} & plateau_pointer1_wmask) | ({64{jump_pointer1_en}} & jump_pointer1_wmask);

  // MEMORY CLOCKS
  // A read keeps the clock on for one more edge, which loads the wrapper's
  // read data register.
  wire [3:0] memory_en = {pointer1_en, pointer0_en, height1_en, height0_en};
  wire [3:0] memory_we = {pointer1_we, pointer0_we, height1_we, height0_we};
  wire [3:0] memory_clk;
  reg  [3:0] read_hold;

  genvar memory;
  generate
    for (memory = 0; memory < 4; memory = memory + 1) begin : g_memory_clock
      wire read_now = mem_bist_en[memory] ? (mem_bist_men[memory] & ~mem_bist_we) : (memory_en[memory] & ~memory_we[memory]);

      wse_clock_gate u_gate (
        .clk         (clk),
        .enable      (reset_hold | memory_en[memory] | mem_bist_en[memory] | read_hold[memory]),
        .test_enable (scan_en),
        .gated_clk   (memory_clk[memory])
      );

      always @(posedge memory_clk[memory] or negedge reset_n) begin
        if (!reset_n) begin
          read_hold[memory] <= 1'b0;
        end else begin
          read_hold[memory] <= read_now;
        end
      end
    end
  endgenerate

  // MEMORIES
  wse_sram_512x64 u_mem_height0 (
    .clk        (memory_clk[0]),
    .rst_n      (reset_n),
    .en         (height0_en),
    .we         (height0_we),
    .addr       (height0_addr),
    .wdata      (height0_wdata),
    .wmask      (height0_wmask),
    .rdata      (height0_rdata),
    .bist_en    (mem_bist_en[0]),
    .bist_men   (mem_bist_men[0]),
    .bist_we    (mem_bist_we),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata)
  );

  wse_sram_512x64 u_mem_height1 (
    .clk        (memory_clk[1]),
    .rst_n      (reset_n),
    .en         (height1_en),
    .we         (height1_we),
    .addr       (height1_addr),
    .wdata      (height1_wdata),
    .wmask      (height1_wmask),
    .rdata      (height1_rdata),
    .bist_en    (mem_bist_en[1]),
    .bist_men   (mem_bist_men[1]),
    .bist_we    (mem_bist_we),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata)
  );

  wse_sram_512x64 u_mem_pointer0 (
    .clk        (memory_clk[2]),
    .rst_n      (reset_n),
    .en         (pointer0_en),
    .we         (pointer0_we),
    .addr       (pointer0_addr),
    .wdata      (pointer0_wdata),
    .wmask      (pointer0_wmask),
    .rdata      (pointer0_rdata),
    .bist_en    (mem_bist_en[2]),
    .bist_men   (mem_bist_men[2]),
    .bist_we    (mem_bist_we),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata)
  );

  wse_sram_512x64 u_mem_pointer1 (
    .clk        (memory_clk[3]),
    .rst_n      (reset_n),
    .en         (pointer1_en),
    .we         (pointer1_we),
    .addr       (pointer1_addr),
    .wdata      (pointer1_wdata),
    .wmask      (pointer1_wmask),
    .rdata      (pointer1_rdata),
    .bist_en    (mem_bist_en[3]),
    .bist_men   (mem_bist_men[3]),
    .bist_we    (mem_bist_we),
    .bist_addr  (mem_bist_addr),
    .bist_wdata (mem_bist_wdata)
  );

  // REQUEST EXCLUSION
  wire [3:0] bist_request = mem_bist_en & mem_bist_men;
  wire [3:0] request_clash;

  assign request_clash[0] = (io_height0_en & plateau_height0_en) | (bist_request[0] & height0_en);
  assign request_clash[1] = (io_height1_en & plateau_height1_en) | (bist_request[1] & height1_en);
  assign request_clash[2] = (io_pointer0_en & plateau_pointer0_en) | (io_pointer0_en & jump_pointer0_en) | (plateau_pointer0_en & jump_pointer0_en) | (bist_request[2] & pointer0_en);
  assign request_clash[3] = (io_pointer1_en & plateau_pointer1_en) | (io_pointer1_en & jump_pointer1_en) | (plateau_pointer1_en & jump_pointer1_en) | (bist_request[3] & pointer1_en);

  assert property (@(posedge clk) disable iff (!reset_n) request_clash == 4'b0);

endmodule
