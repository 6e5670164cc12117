`timescale 1ns/1ps

module power_harness;

  neiva_wse_tb bench ();

  // PORT EVENTS
  wire clk         = bench.dut.clk;
  wire pixel_last  = bench.dut.pix_tvalid & bench.dut.pix_tready & bench.dut.pix_tlast;
  wire label_last  = bench.dut.lab_tvalid & bench.dut.lab_tready & bench.dut.lab_tlast;
  wire pixel_ready = bench.dut.pix_tready;
  wire pass_start  = bench.dut.u_stripe0.seq_start;
  wire pass_jump   = bench.dut.u_stripe0.seq_op;
  wire pass_first  = bench.dut.u_stripe0.seq_first;

  // PHASES
  // A tile is numbered by its last pixel beat, and stripe 0 takes part in every tile.
  // Events are sampled on the falling edge, away from the edge on which the netlist's
  // flops change without delays.
  int  loaded;
  int  finished;
  bit  in_jump;

  initial begin
    loaded = 0;
    finished = 0;
    in_jump = 1'b0;
  end

  always @(negedge clk) begin
    if (pixel_last === 1'b1) begin
      $display("PHASE tile %0d load_end %0d", loaded, longint'($realtime));
      loaded = loaded + 1;
    end
    if (pass_start === 1'b1 && pass_jump === 1'b0 && pass_first === 1'b1)
      $display("PHASE tile %0d plateau_start %0d", loaded - 1, longint'($realtime));
    if (pass_start === 1'b1 && pass_jump === 1'b1 && !in_jump) begin
      $display("PHASE tile %0d jump_start %0d", loaded - 1, longint'($realtime));
      in_jump = 1'b1;
    end
    if (in_jump && pixel_ready === 1'b1) begin
      $display("PHASE tile %0d jump_end %0d", loaded - 1, longint'($realtime));
      in_jump = 1'b0;
    end
    if (label_last === 1'b1) begin
      $display("PHASE tile %0d output_end %0d", finished, longint'($realtime));
      finished = finished + 1;
    end
  end

  // WINDOW END
  // The simulator starts the activity count at the window's start and writes the file when
  // the run finishes here, so the run never reaches the bench's own end.
  longint window_end;

  initial begin
    if ($value$plusargs("power_end_ns=%d", window_end)) begin
      #(window_end);
      $display("POWER WINDOW END %0d", longint'($realtime));
      $finish;
    end
  end

endmodule
