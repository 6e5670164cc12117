// Stripe control: pass start and end, the jump ownership flag and the unit clock enables.
module stripe_control (
  input  wire       clk,
  input  wire       rst_n,

  // PINS
  input  wire       seq_start,
  input  wire       seq_op,
  input  wire       seq_first,
  input  wire [1:0] seq_residue,
  input  wire       seq_halo_up,
  input  wire       seq_halo_dn,
  input  wire       mbist_en,
  output reg        seq_done,
  output reg        seq_more,

  // PLATEAU CLUSTER
  output wire       plateau_start,
  output wire       plateau_abort,
  output wire       plateau_first,
  output wire [1:0] plateau_residue,
  output wire       plateau_halo_up,
  output wire       plateau_halo_dn,
  input  wire       plateau_done,
  input  wire       plateau_more,
  input  wire       plateau_busy,

  // JUMP CLUSTER
  output wire       jump_start,
  output reg        jump_active,
  input  wire       jump_done,
  input  wire       jump_more,

  // ACTIVITY
  input  wire       io_busy,
  input  wire       io_request,      // load, seed or label request seen at the pins
  input  wire       bist_busy,

  // UNIT CLOCKS
  output wire       plateau_clock_enable,
  output wire       jump_clock_enable,
  output wire       io_clock_enable,
  output wire       bist_clock_enable,
  output reg        reset_hold       // high in reset and for the first edge after it
);

  // INPUT REGISTERS
  reg       start_pulse;
  reg       start_op;
  reg       start_first;
  reg [1:0] start_residue;
  reg       start_halo_up;
  reg       start_halo_dn;
  reg       bist_mode;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pulse <= 1'b0;
      bist_mode <= 1'b0;
    end else begin
      start_pulse <= seq_start;
      bist_mode <= mbist_en;
    end
  end

  // The pass arguments stay in their pin registers for the whole pass.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_op <= 1'b0;
      start_first <= 1'b0;
      start_residue <= 2'd0;
      start_halo_up <= 1'b0;
      start_halo_dn <= 1'b0;
    end else if (seq_start) begin
      start_op <= seq_op;
      start_first <= seq_first;
      start_residue <= seq_residue;
      start_halo_up <= seq_halo_up;
      start_halo_dn <= seq_halo_dn;
    end
  end

  assign plateau_start = start_pulse & ~start_op & ~bist_mode;
  assign jump_start = start_pulse & start_op & ~bist_mode;
  assign plateau_abort = bist_mode;
  assign plateau_first = start_first;
  assign plateau_residue = start_residue;
  assign plateau_halo_up = start_halo_up;
  assign plateau_halo_dn = start_halo_dn;

  // PASS STATE
  // A pass that memory BIST interrupts ends without a done pulse. The plateau
  // pass stops at once, a jump pass runs on to its end on its own clock.
  reg plateau_running;
  reg jump_running;
  reg jump_reported;
  reg jump_phase;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plateau_running <= 1'b0;
    end else if (plateau_start) begin
      plateau_running <= 1'b1;
    end else if (plateau_done || bist_mode) begin
      plateau_running <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_running <= 1'b0;
    end else if (jump_start) begin
      jump_running <= 1'b1;
    end else if (jump_done) begin
      jump_running <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_reported <= 1'b0;
    end else if (jump_start) begin
      jump_reported <= 1'b1;
    end else if (jump_done || bist_mode) begin
      jump_reported <= 1'b0;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_active <= 1'b0;
    end else if (jump_start) begin
      jump_active <= 1'b1;
    end else if (plateau_start) begin
      jump_active <= 1'b0;
    end
  end

  // The jump cluster serves remote reads until every stripe has finished
  // the phase. The first load, seed or label request proves that, so the
  // cluster clock stops there although the unit keeps the pointer pair.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jump_phase <= 1'b0;
    end else if (jump_start) begin
      jump_phase <= 1'b1;
    end else if ((plateau_start || io_request) && !jump_running) begin
      jump_phase <= 1'b0;
    end
  end

  // PASS END
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_done <= 1'b0;
      seq_more <= 1'b0;
    end else begin
      seq_done <= (plateau_running & plateau_done & ~bist_mode) | (jump_reported & jump_done);
      seq_more <= (plateau_running & plateau_done & ~bist_mode & plateau_more) | (jump_reported & jump_done & jump_more);
    end
  end

  // CLOCK ENABLES
  // Every enable is on from reset until the first clock edge after it.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_hold <= 1'b1;
    end else begin
      reset_hold <= 1'b0;
    end
  end

  assign plateau_clock_enable = reset_hold | plateau_start | plateau_busy;
  assign jump_clock_enable = reset_hold | jump_start | jump_running | jump_phase;
  assign io_clock_enable = reset_hold | io_busy;
  assign bist_clock_enable = reset_hold | bist_mode | bist_busy;

endmodule
