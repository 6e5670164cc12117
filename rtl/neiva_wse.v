// Top level of the watershed segmentation engine.
module neiva_wse (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         reg_clk,
  input  wire         reg_rst_n,

  // PIXEL STREAM
  input  wire         pix_tvalid,
  output wire         pix_tready,
  input  wire [63:0]  pix_tdata,
  input  wire         pix_tlast,

  // LABEL STREAM
  output wire         lab_tvalid,
  input  wire         lab_tready,
  output wire [127:0] lab_tdata,
  output wire         lab_tlast,

  // REGISTER PORT
  input  wire         csr_req,
  input  wire         csr_write,
  input  wire [7:0]   csr_addr,
  input  wire [31:0]  csr_wdata,
  output wire         csr_ack,
  output wire [31:0]  csr_rdata,

  // MEMORY BIST
  input  wire         mbist_en,
  output wire         mbist_done,
  output wire         mbist_fail,

  // SCAN
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out
);

  // ---------------------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------------------

  wire core_rst_n;
  wire register_clk;
  wire register_rst_n;
  wire core_reset_register_n;

  wse_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  wse_clock_mux u_register_clock_mux (
    .clk_func  (reg_clk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (register_clk)
  );

  wse_reset_sync u_register_reset (
    .clk       (register_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (register_rst_n)
  );

  // The core reset seen from the register port, to end a transfer that it cuts
  wse_reset_sync u_core_reset_register (
    .clk       (register_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_register_n)
  );

  // Clock gates
  wire [3:0] stripe_clock_enable;
  wire       xbar_clock_enable;
  wire       labeler_clock_enable;
  wire       marker_clock_enable;
  wire       mbist_clock_enable;
  wire [3:0] stripe_clk;
  wire       xbar_clk;
  wire       labeler_clk;
  wire       marker_clk;
  wire       mbist_clk;

  wse_clock_gate u_stripe_gate0 (
    .clk         (clk),
    .enable      (stripe_clock_enable[0]),
    .test_enable (scan_en),
    .gated_clk   (stripe_clk[0])
  );

  wse_clock_gate u_stripe_gate1 (
    .clk         (clk),
    .enable      (stripe_clock_enable[1]),
    .test_enable (scan_en),
    .gated_clk   (stripe_clk[1])
  );

  wse_clock_gate u_stripe_gate2 (
    .clk         (clk),
    .enable      (stripe_clock_enable[2]),
    .test_enable (scan_en),
    .gated_clk   (stripe_clk[2])
  );

  wse_clock_gate u_stripe_gate3 (
    .clk         (clk),
    .enable      (stripe_clock_enable[3]),
    .test_enable (scan_en),
    .gated_clk   (stripe_clk[3])
  );

  wse_clock_gate u_xbar_gate (
    .clk         (clk),
    .enable      (xbar_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (xbar_clk)
  );

  wse_clock_gate u_labeler_gate (
    .clk         (clk),
    .enable      (labeler_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (labeler_clk)
  );

  wse_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  wse_clock_gate u_mbist_gate (
    .clk         (clk),
    .enable      (mbist_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (mbist_clk)
  );

  // ---------------------------------------------------------------------------
  // INTERCONNECT
  // ---------------------------------------------------------------------------

  wire         partition_rst_n;
  wire         partitions_ready;
  wire         abort;
  wire         abort_register;
  wire         mbist_active;

  wire         config_line_scan;
  wire         config_count_framing;

  wire         load_enable;
  wire         tile_start;
  wire         tile_line_scan;
  wire         load_done;
  wire         length_error;
  wire [3:0]   load_stripes;

  wire         list_waiting;
  wire         list_bank;
  wire [8:0]   list_count;
  wire         list_take;
  wire         list_free;

  wire         seed_go;
  wire         seed_bank;
  wire [8:0]   seed_count;
  wire         seed_line_scan;
  wire         seed_done;
  wire         marker_write_hold;
  wire         marker_write_request;
  wire         marker_write_bank;
  wire [7:0]   marker_write_entry;
  wire [13:0]  marker_write_data;
  wire         marker_write_ack;
  wire         marker_busy;

  wire         output_active;
  wire         output_line_scan;
  wire         output_reads_done;
  wire         tile_sent;
  wire         labeler_busy;

  wire         mbist_busy;
  wire [17:0]  bist_result;
  wire         bank_bist_en;
  wire [1:0]   bank_bist_men;
  wire         bank_bist_we;
  wire [7:0]   bank_bist_addr;
  wire [31:0]  bank_bist_wdata;
  wire [63:0]  bank_rdata;

  wire         tile_in_flight;
  wire         pass_count_update;
  wire [7:0]   plateau_passes;
  wire [7:0]   jump_passes;
  wire         jump_error;

  // Stripe pins, stripe s in bits of index s
  wire [31:0]  stripe_scan_out;
  wire [3:0]   stripe_mbist_en;
  wire [3:0]   ld_valid;
  wire [35:0]  ld_addr;
  wire [255:0] ld_data;
  wire [3:0]   out_req_valid;
  wire [35:0]  out_req_addr;
  wire [3:0]   out_rsp_valid;
  wire [511:0] out_rsp_data;
  wire [3:0]   seed_valid;
  wire [19:0]  seed_row;
  wire [27:0]  seed_col;
  wire [35:0]  seed_label;
  wire [3:0]   seq_start;
  wire         seq_op;
  wire         seq_first;
  wire [1:0]   seq_residue;
  wire [3:0]   seq_halo_up;
  wire [3:0]   seq_halo_dn;
  wire [3:0]   seq_done;
  wire [3:0]   seq_more;
  wire [3:0]   halo_up_out_valid;
  wire [255:0] halo_up_out_data;
  wire [3:0]   halo_dn_out_valid;
  wire [255:0] halo_dn_out_data;
  wire [3:0]   halo_up_in_valid;
  wire [255:0] halo_up_in_data;
  wire [3:0]   halo_dn_in_valid;
  wire [255:0] halo_dn_in_data;
  wire [3:0]   xbar_req_valid;
  wire [47:0]  xbar_req_addr;
  wire [15:0]  xbar_req_tag;
  wire [3:0]   xbar_req_credit;
  wire [3:0]   xbar_rsp_valid;
  wire [15:0]  xbar_rsp_tag;
  wire [255:0] xbar_rsp_data;
  wire [3:0]   remote_req_valid;
  wire [39:0]  remote_req_addr;
  wire [7:0]   remote_req_src;
  wire [15:0]  remote_req_tag;
  wire [3:0]   remote_rsp_valid;
  wire [255:0] remote_rsp_data;
  wire [7:0]   remote_rsp_src;
  wire [15:0]  remote_rsp_tag;
  wire [3:0]   bist_valid;
  wire [7:0]   bist_sel;
  wire [3:0]   bist_write;
  wire [35:0]  bist_addr;
  wire [3:0]   bist_data;
  wire [15:0]  stripe_bist_fail;

  // ---------------------------------------------------------------------------
  // TOP UNITS
  // ---------------------------------------------------------------------------

  wse_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .mbist_en             (mbist_en),
    .partition_rst_n      (partition_rst_n),
    .partitions_ready     (partitions_ready),
    .abort                (abort),
    .abort_register       (abort_register),
    .mbist_active         (mbist_active),
    .load_enable          (load_enable),
    .tile_start           (tile_start),
    .tile_line_scan       (tile_line_scan),
    .tile_dropped         (length_error),
    .load_done            (load_done),
    .load_stripes         (load_stripes),
    .list_waiting         (list_waiting),
    .list_bank            (list_bank),
    .list_count           (list_count),
    .list_take            (list_take),
    .list_free            (list_free),
    .seed_go              (seed_go),
    .seed_bank            (seed_bank),
    .seed_count           (seed_count),
    .seed_line_scan       (seed_line_scan),
    .seed_done            (seed_done),
    .marker_write_hold    (marker_write_hold),
    .marker_write_request (marker_write_request),
    .marker_busy          (marker_busy),
    .output_active        (output_active),
    .output_line_scan     (output_line_scan),
    .output_reads_done    (output_reads_done),
    .tile_sent            (tile_sent),
    .labeler_busy         (labeler_busy),
    .mbist_busy           (mbist_busy),
    .seq_start            (seq_start),
    .seq_op               (seq_op),
    .seq_first            (seq_first),
    .seq_residue          (seq_residue),
    .seq_halo_up          (seq_halo_up),
    .seq_halo_dn          (seq_halo_dn),
    .seq_done             (seq_done),
    .seq_more             (seq_more),
    .tile_in_flight       (tile_in_flight),
    .pass_count_update    (pass_count_update),
    .plateau_passes       (plateau_passes),
    .jump_passes          (jump_passes),
    .jump_error           (jump_error),
    .stripe_clock_enable  (stripe_clock_enable),
    .xbar_clock_enable    (xbar_clock_enable),
    .labeler_clock_enable (labeler_clock_enable),
    .marker_clock_enable  (marker_clock_enable),
    .mbist_clock_enable   (mbist_clock_enable)
  );

  wse_csr u_csr (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .register_clk          (register_clk),
    .register_rst_n        (register_rst_n),
    .core_reset_register_n (core_reset_register_n),
    .csr_req               (csr_req),
    .csr_write             (csr_write),
    .csr_addr              (csr_addr),
    .csr_wdata             (csr_wdata),
    .csr_ack               (csr_ack),
    .csr_rdata             (csr_rdata),
    .config_line_scan      (config_line_scan),
    .config_count_framing  (config_count_framing),
    .seed_list_hold        (marker_write_hold),
    .seed_list_hold_flop   (abort_register),
    .list_take             (list_take),
    .list_free             (list_free),
    .list_waiting          (list_waiting),
    .list_bank             (list_bank),
    .list_count            (list_count),
    .marker_write_request  (marker_write_request),
    .marker_write_bank     (marker_write_bank),
    .marker_write_entry    (marker_write_entry),
    .marker_write_data     (marker_write_data),
    .marker_write_ack      (marker_write_ack),
    .tile_in_flight        (tile_in_flight),
    .mbist_done            (mbist_done),
    .mbist_fail            (mbist_fail),
    .bist_result           (bist_result),
    .length_error          (length_error),
    .jump_error            (jump_error),
    .tile_sent             (tile_sent),
    .pass_count_update     (pass_count_update),
    .plateau_passes        (plateau_passes),
    .jump_passes           (jump_passes)
  );

  wse_loader u_loader (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .pix_tvalid        (pix_tvalid),
    .pix_tready        (pix_tready),
    .pix_tdata         (pix_tdata),
    .pix_tlast         (pix_tlast),
    .load_enable       (load_enable),
    .abort             (abort),
    .config_line_scan  (config_line_scan),
    .config_count_framing (config_count_framing),
    .tile_start        (tile_start),
    .tile_line_scan    (tile_line_scan),
    .load_done         (load_done),
    .length_error      (length_error),
    .load_stripes      (load_stripes),
    .ld_valid          (ld_valid),
    .ld_addr           (ld_addr),
    .ld_data           (ld_data),
    .halo_up_out_valid (halo_up_out_valid),
    .halo_up_out_data  (halo_up_out_data),
    .halo_dn_out_valid (halo_dn_out_valid),
    .halo_dn_out_data  (halo_dn_out_data),
    .halo_up_in_valid  (halo_up_in_valid),
    .halo_up_in_data   (halo_up_in_data),
    .halo_dn_in_valid  (halo_dn_in_valid),
    .halo_dn_in_data   (halo_dn_in_data)
  );

  wse_marker_table u_marker_table (
    .clk            (marker_clk),
    .rst_n          (core_rst_n),
    .write_request  (marker_write_request),
    .write_bank     (marker_write_bank),
    .write_entry    (marker_write_entry),
    .write_data     (marker_write_data),
    .write_ack      (marker_write_ack),
    .write_hold     (marker_write_hold),
    .seed_go        (seed_go),
    .seed_bank      (seed_bank),
    .seed_count     (seed_count),
    .seed_line_scan (seed_line_scan),
    .seed_done      (seed_done),
    .abort          (abort),
    .busy           (marker_busy),
    .seed_valid     (seed_valid),
    .seed_row       (seed_row),
    .seed_col       (seed_col),
    .seed_label     (seed_label),
    .bist_en        (bank_bist_en),
    .bist_men       (bank_bist_men),
    .bist_we        (bank_bist_we),
    .bist_addr      (bank_bist_addr),
    .bist_wdata     (bank_bist_wdata),
    .bank_rdata     (bank_rdata)
  );

  wse_labeler u_labeler (
    .clk              (labeler_clk),
    .rst_n            (core_rst_n),
    .output_active    (output_active),
    .output_line_scan (output_line_scan),
    .abort            (abort),
    .reads_done       (output_reads_done),
    .tile_sent        (tile_sent),
    .busy             (labeler_busy),
    .out_req_valid    (out_req_valid),
    .out_req_addr     (out_req_addr),
    .out_rsp_valid    (out_rsp_valid),
    .out_rsp_data     (out_rsp_data),
    .lab_tvalid       (lab_tvalid),
    .lab_tdata        (lab_tdata),
    .lab_tlast        (lab_tlast),
    .lab_tready       (lab_tready)
  );

  wse_mbist u_mbist (
    .clk              (mbist_clk),
    .rst_n            (core_rst_n),
    .mbist_active     (mbist_active),
    .partitions_ready (partitions_ready),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .bist_result      (bist_result),
    .busy             (mbist_busy),
    .stripe_mbist_en  (stripe_mbist_en),
    .bist_valid       (bist_valid),
    .bist_sel         (bist_sel),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .stripe_bist_fail (stripe_bist_fail),
    .bank_bist_en     (bank_bist_en),
    .bank_bist_men    (bank_bist_men),
    .bank_bist_we     (bank_bist_we),
    .bank_bist_addr   (bank_bist_addr),
    .bank_bist_wdata  (bank_bist_wdata),
    .bank_rdata       (bank_rdata)
  );

  wse_xbar u_xbar (
    .clk              (xbar_clk),
    .rst_n            (partition_rst_n),
    .req_valid        (xbar_req_valid),
    .req_addr         (xbar_req_addr),
    .req_tag          (xbar_req_tag),
    .req_credit       (xbar_req_credit),
    .rsp_valid        (xbar_rsp_valid),
    .rsp_tag          (xbar_rsp_tag),
    .rsp_data         (xbar_rsp_data),
    .remote_req_valid (remote_req_valid),
    .remote_req_addr  (remote_req_addr),
    .remote_req_src   (remote_req_src),
    .remote_req_tag   (remote_req_tag),
    .remote_rsp_valid (remote_rsp_valid),
    .remote_rsp_data  (remote_rsp_data),
    .remote_rsp_src   (remote_rsp_src),
    .remote_rsp_tag   (remote_rsp_tag)
  );

  // ---------------------------------------------------------------------------
  // PARTITIONS
  // ---------------------------------------------------------------------------

  wse_stripe u_stripe0 (
    .clk               (stripe_clk[0]),
    .rst_n             (partition_rst_n),
    .stripe_id         (2'd0),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (stripe_scan_out[7:0]),
    .mbist_en          (stripe_mbist_en[0]),
    .ld_valid          (ld_valid[0]),
    .ld_addr           (ld_addr[8:0]),
    .ld_data           (ld_data[63:0]),
    .out_req_valid     (out_req_valid[0]),
    .out_req_addr      (out_req_addr[8:0]),
    .out_rsp_valid     (out_rsp_valid[0]),
    .out_rsp_data      (out_rsp_data[127:0]),
    .seed_valid        (seed_valid[0]),
    .seed_row          (seed_row[4:0]),
    .seed_col          (seed_col[6:0]),
    .seed_label        (seed_label[8:0]),
    .seq_start         (seq_start[0]),
    .seq_op            (seq_op),
    .seq_first         (seq_first),
    .seq_residue       (seq_residue),
    .seq_halo_up       (seq_halo_up[0]),
    .seq_halo_dn       (seq_halo_dn[0]),
    .seq_done          (seq_done[0]),
    .seq_more          (seq_more[0]),
    .halo_up_out_valid (halo_up_out_valid[0]),
    .halo_up_out_data  (halo_up_out_data[63:0]),
    .halo_dn_out_valid (halo_dn_out_valid[0]),
    .halo_dn_out_data  (halo_dn_out_data[63:0]),
    .halo_up_in_valid  (halo_up_in_valid[0]),
    .halo_up_in_data   (halo_up_in_data[63:0]),
    .halo_dn_in_valid  (halo_dn_in_valid[0]),
    .halo_dn_in_data   (halo_dn_in_data[63:0]),
    .xbar_req_valid    (xbar_req_valid[0]),
    .xbar_req_addr     (xbar_req_addr[11:0]),
    .xbar_req_tag      (xbar_req_tag[3:0]),
    .xbar_req_credit   (xbar_req_credit[0]),
    .xbar_rsp_valid    (xbar_rsp_valid[0]),
    .xbar_rsp_tag      (xbar_rsp_tag[3:0]),
    .xbar_rsp_data     (xbar_rsp_data[63:0]),
    .remote_req_valid  (remote_req_valid[0]),
    .remote_req_addr   (remote_req_addr[9:0]),
    .remote_req_src    (remote_req_src[1:0]),
    .remote_req_tag    (remote_req_tag[3:0]),
    .remote_rsp_valid  (remote_rsp_valid[0]),
    .remote_rsp_data   (remote_rsp_data[63:0]),
    .remote_rsp_src    (remote_rsp_src[1:0]),
    .remote_rsp_tag    (remote_rsp_tag[3:0]),
    .bist_valid        (bist_valid[0]),
    .bist_sel          (bist_sel[1:0]),
    .bist_write        (bist_write[0]),
    .bist_addr         (bist_addr[8:0]),
    .bist_data         (bist_data[0]),
    .bist_fail         (stripe_bist_fail[3:0])
  );

  wse_stripe u_stripe1 (
    .clk               (stripe_clk[1]),
    .rst_n             (partition_rst_n),
    .stripe_id         (2'd1),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (stripe_scan_out[7:0]),
    .scan_out          (stripe_scan_out[15:8]),
    .mbist_en          (stripe_mbist_en[1]),
    .ld_valid          (ld_valid[1]),
    .ld_addr           (ld_addr[17:9]),
    .ld_data           (ld_data[127:64]),
    .out_req_valid     (out_req_valid[1]),
    .out_req_addr      (out_req_addr[17:9]),
    .out_rsp_valid     (out_rsp_valid[1]),
    .out_rsp_data      (out_rsp_data[255:128]),
    .seed_valid        (seed_valid[1]),
    .seed_row          (seed_row[9:5]),
    .seed_col          (seed_col[13:7]),
    .seed_label        (seed_label[17:9]),
    .seq_start         (seq_start[1]),
    .seq_op            (seq_op),
    .seq_first         (seq_first),
    .seq_residue       (seq_residue),
    .seq_halo_up       (seq_halo_up[1]),
    .seq_halo_dn       (seq_halo_dn[1]),
    .seq_done          (seq_done[1]),
    .seq_more          (seq_more[1]),
    .halo_up_out_valid (halo_up_out_valid[1]),
    .halo_up_out_data  (halo_up_out_data[127:64]),
    .halo_dn_out_valid (halo_dn_out_valid[1]),
    .halo_dn_out_data  (halo_dn_out_data[127:64]),
    .halo_up_in_valid  (halo_up_in_valid[1]),
    .halo_up_in_data   (halo_up_in_data[127:64]),
    .halo_dn_in_valid  (halo_dn_in_valid[1]),
    .halo_dn_in_data   (halo_dn_in_data[127:64]),
    .xbar_req_valid    (xbar_req_valid[1]),
    .xbar_req_addr     (xbar_req_addr[23:12]),
    .xbar_req_tag      (xbar_req_tag[7:4]),
    .xbar_req_credit   (xbar_req_credit[1]),
    .xbar_rsp_valid    (xbar_rsp_valid[1]),
    .xbar_rsp_tag      (xbar_rsp_tag[7:4]),
    .xbar_rsp_data     (xbar_rsp_data[127:64]),
    .remote_req_valid  (remote_req_valid[1]),
    .remote_req_addr   (remote_req_addr[19:10]),
    .remote_req_src    (remote_req_src[3:2]),
    .remote_req_tag    (remote_req_tag[7:4]),
    .remote_rsp_valid  (remote_rsp_valid[1]),
    .remote_rsp_data   (remote_rsp_data[127:64]),
    .remote_rsp_src    (remote_rsp_src[3:2]),
    .remote_rsp_tag    (remote_rsp_tag[7:4]),
    .bist_valid        (bist_valid[1]),
    .bist_sel          (bist_sel[3:2]),
    .bist_write        (bist_write[1]),
    .bist_addr         (bist_addr[17:9]),
    .bist_data         (bist_data[1]),
    .bist_fail         (stripe_bist_fail[7:4])
  );

  wse_stripe u_stripe2 (
    .clk               (stripe_clk[2]),
    .rst_n             (partition_rst_n),
    .stripe_id         (2'd2),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (stripe_scan_out[15:8]),
    .scan_out          (stripe_scan_out[23:16]),
    .mbist_en          (stripe_mbist_en[2]),
    .ld_valid          (ld_valid[2]),
    .ld_addr           (ld_addr[26:18]),
    .ld_data           (ld_data[191:128]),
    .out_req_valid     (out_req_valid[2]),
    .out_req_addr      (out_req_addr[26:18]),
    .out_rsp_valid     (out_rsp_valid[2]),
    .out_rsp_data      (out_rsp_data[383:256]),
    .seed_valid        (seed_valid[2]),
    .seed_row          (seed_row[14:10]),
    .seed_col          (seed_col[20:14]),
    .seed_label        (seed_label[26:18]),
    .seq_start         (seq_start[2]),
    .seq_op            (seq_op),
    .seq_first         (seq_first),
    .seq_residue       (seq_residue),
    .seq_halo_up       (seq_halo_up[2]),
    .seq_halo_dn       (seq_halo_dn[2]),
    .seq_done          (seq_done[2]),
    .seq_more          (seq_more[2]),
    .halo_up_out_valid (halo_up_out_valid[2]),
    .halo_up_out_data  (halo_up_out_data[191:128]),
    .halo_dn_out_valid (halo_dn_out_valid[2]),
    .halo_dn_out_data  (halo_dn_out_data[191:128]),
    .halo_up_in_valid  (halo_up_in_valid[2]),
    .halo_up_in_data   (halo_up_in_data[191:128]),
    .halo_dn_in_valid  (halo_dn_in_valid[2]),
    .halo_dn_in_data   (halo_dn_in_data[191:128]),
    .xbar_req_valid    (xbar_req_valid[2]),
    .xbar_req_addr     (xbar_req_addr[35:24]),
    .xbar_req_tag      (xbar_req_tag[11:8]),
    .xbar_req_credit   (xbar_req_credit[2]),
    .xbar_rsp_valid    (xbar_rsp_valid[2]),
    .xbar_rsp_tag      (xbar_rsp_tag[11:8]),
    .xbar_rsp_data     (xbar_rsp_data[191:128]),
    .remote_req_valid  (remote_req_valid[2]),
    .remote_req_addr   (remote_req_addr[29:20]),
    .remote_req_src    (remote_req_src[5:4]),
    .remote_req_tag    (remote_req_tag[11:8]),
    .remote_rsp_valid  (remote_rsp_valid[2]),
    .remote_rsp_data   (remote_rsp_data[191:128]),
    .remote_rsp_src    (remote_rsp_src[5:4]),
    .remote_rsp_tag    (remote_rsp_tag[11:8]),
    .bist_valid        (bist_valid[2]),
    .bist_sel          (bist_sel[5:4]),
    .bist_write        (bist_write[2]),
    .bist_addr         (bist_addr[26:18]),
    .bist_data         (bist_data[2]),
    .bist_fail         (stripe_bist_fail[11:8])
  );

  wse_stripe u_stripe3 (
    .clk               (stripe_clk[3]),
    .rst_n             (partition_rst_n),
    .stripe_id         (2'd3),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (stripe_scan_out[23:16]),
    .scan_out          (stripe_scan_out[31:24]),
    .mbist_en          (stripe_mbist_en[3]),
    .ld_valid          (ld_valid[3]),
    .ld_addr           (ld_addr[35:27]),
    .ld_data           (ld_data[255:192]),
    .out_req_valid     (out_req_valid[3]),
    .out_req_addr      (out_req_addr[35:27]),
    .out_rsp_valid     (out_rsp_valid[3]),
    .out_rsp_data      (out_rsp_data[511:384]),
    .seed_valid        (seed_valid[3]),
    .seed_row          (seed_row[19:15]),
    .seed_col          (seed_col[27:21]),
    .seed_label        (seed_label[35:27]),
    .seq_start         (seq_start[3]),
    .seq_op            (seq_op),
    .seq_first         (seq_first),
    .seq_residue       (seq_residue),
    .seq_halo_up       (seq_halo_up[3]),
    .seq_halo_dn       (seq_halo_dn[3]),
    .seq_done          (seq_done[3]),
    .seq_more          (seq_more[3]),
    .halo_up_out_valid (halo_up_out_valid[3]),
    .halo_up_out_data  (halo_up_out_data[255:192]),
    .halo_dn_out_valid (halo_dn_out_valid[3]),
    .halo_dn_out_data  (halo_dn_out_data[255:192]),
    .halo_up_in_valid  (halo_up_in_valid[3]),
    .halo_up_in_data   (halo_up_in_data[255:192]),
    .halo_dn_in_valid  (halo_dn_in_valid[3]),
    .halo_dn_in_data   (halo_dn_in_data[255:192]),
    .xbar_req_valid    (xbar_req_valid[3]),
    .xbar_req_addr     (xbar_req_addr[47:36]),
    .xbar_req_tag      (xbar_req_tag[15:12]),
    .xbar_req_credit   (xbar_req_credit[3]),
    .xbar_rsp_valid    (xbar_rsp_valid[3]),
    .xbar_rsp_tag      (xbar_rsp_tag[15:12]),
    .xbar_rsp_data     (xbar_rsp_data[255:192]),
    .remote_req_valid  (remote_req_valid[3]),
    .remote_req_addr   (remote_req_addr[39:30]),
    .remote_req_src    (remote_req_src[7:6]),
    .remote_req_tag    (remote_req_tag[15:12]),
    .remote_rsp_valid  (remote_rsp_valid[3]),
    .remote_rsp_data   (remote_rsp_data[255:192]),
    .remote_rsp_src    (remote_rsp_src[7:6]),
    .remote_rsp_tag    (remote_rsp_tag[15:12]),
    .bist_valid        (bist_valid[3]),
    .bist_sel          (bist_sel[7:6]),
    .bist_write        (bist_write[3]),
    .bist_addr         (bist_addr[35:27]),
    .bist_data         (bist_data[3]),
    .bist_fail         (stripe_bist_fail[15:12])
  );

  // Each chain runs through the partitions in turn, and the top's own segment is stitched after stripe 3
  assign scan_out = stripe_scan_out[31:24];

endmodule
