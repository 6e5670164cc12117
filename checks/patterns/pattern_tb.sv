// Applies a pattern set to the netlists, loading the chains directly or shifting them through the ports.
`timescale 1ns/1ps

module pattern_tb;

  localparam real CLK_PERIOD = 40.0;
  localparam int REPORTED = 10;            // mismatches listed per pattern

  // GENERATED PORTS AND CELLS
  `include "ports.svh"

  logic [CELLS-1:0] load;
  logic [CELLS-1:0] cell_q;
  `include "cells.svh"

  int data;
  bit observe;
  longint compared_total = 0;
  longint skipped_total = 0;
  longint mismatches_total = 0;

  function automatic int count_ones(logic [CELLS-1:0] bits);
    return $countbits(bits, 1'b1, 1'bx, 1'bz);
  endfunction

  // A 1 or an unknown in (got ^ value) & care is a mismatch, and so is an unknown care bit.
  task automatic compare_cells(int number, string what, logic [CELLS-1:0] value, logic [CELLS-1:0] care,
                               inout int compared, inout int skipped, inout int mismatches, inout int unknown);
    automatic logic [CELLS-1:0] wrong = (cell_q ^ value) & care;
    automatic int found = count_ones(wrong);
    automatic int listed = 0;
    compared += $countones(care);
    skipped += CELLS - $countones(care);
    mismatches += found;
    unknown += $countbits(wrong, 1'bx, 1'bz);
    for (int index = 0; index < CELLS && listed < REPORTED && found > 0; index++) begin
      if (wrong[index] !== 1'b0) begin
        $display("mismatch %0d %s cell %0d expected %b got %b", number, what, index, value[index], cell_q[index]);
        listed++;
      end
    end
  endtask

  task automatic compare_outputs(int number, logic [OUTPUTS-1:0] value, logic [OUTPUTS-1:0] care,
                                 inout int compared, inout int skipped, inout int mismatches, inout int unknown);
    automatic logic [OUTPUTS-1:0] wrong = (response ^ value) & care;
    automatic int listed = 0;
    compared += $countones(care);
    skipped += OUTPUTS - $countones(care);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (wrong[index] !== 1'b0) begin
        mismatches++;
        if (wrong[index] !== 1'b1) unknown++;
        if (listed < REPORTED) begin
          $display("mismatch %0d measure output %0d expected %b got %b", number, index, value[index], response[index]);
          listed++;
        end
      end
    end
  endtask

  // Capture pulses from a low phase a quarter period before the rising edge, with the outputs
  // already measured. scan_en rises an eighth of a period after the last rising edge, and the
  // task returns an eighth of a period after the last falling edge.
  task automatic capture_pulses(int captures);
    for (int pulse = 0; pulse < captures; pulse++) begin
      if (pulse > 0) #(CLK_PERIOD / 4);
      #(CLK_PERIOD / 8);
      clk = 1'b1;
      #(CLK_PERIOD / 8);
      if (pulse == captures - 1) stimulus[SCAN_EN] = 1'b1;
      #(CLK_PERIOD * 3 / 8);
      clk = 1'b0;
      #(CLK_PERIOD / 8);
    end
  endtask

  // DIRECT LOAD
  // The generated forces put every load bit on its cell's scan data input for one rising edge
  // with scan_en high. scan_en falls an eighth of a period later, and every pattern starts an
  // eighth of a period after a falling edge. Forces on the chain cells slow every later shift
  // about a hundredfold, so a serial run is built without them.
`ifndef SERIAL
  task automatic run_direct();
    automatic int number, captures, loaded_wrong;
    automatic bit first = 1'b1;
    automatic logic [INPUTS-1:0] force_bits;
    automatic logic [OUTPUTS-1:0] measure_value, measure_care;
    automatic logic [CELLS-1:0] unload_value, unload_care;
    while ($fscanf(data, " pattern %d %d", number, captures) == 2) begin
      automatic int compared = 0, skipped = 0, mismatches = 0, unknown = 0;
      if ($fscanf(data, " %b %b %b %b %b %b", load, force_bits, measure_value, measure_care,
                  unload_value, unload_care) != 6) begin
        $display("PATTERN SIM FAIL data of pattern %0d unreadable", number);
        $fatal(1, "data");
      end

      // LOAD
      stimulus = SHIFT_INPUTS;
      force_loads();
      #(CLK_PERIOD * 3 / 8);
      clk = 1'b1;
`ifdef TIMED
      // Every cell starts unknown, and with the delays in place none can have loaded yet.
      if (first) begin
        #0.1;
        sample_cells();
        $display("delay check %0d of %0d cells unknown 0.1 ns after the first load edge", $countbits(cell_q, 1'bx),
                 CELLS);
        #(CLK_PERIOD / 8 - 0.1);
      end else
`endif
      #(CLK_PERIOD / 8);
      first = 1'b0;
      release_loads();
      if (captures > 0) stimulus[SCAN_EN] = 1'b0;
      #(CLK_PERIOD * 3 / 8);
      clk = 1'b0;
      #(CLK_PERIOD / 8);
      sample_cells();
      loaded_wrong = count_ones(cell_q ^ load);
      $display("load %0d wrong %0d", number, loaded_wrong);

      // CAPTURE
      if (captures > 0) begin
        stimulus = force_bits;
        #(CLK_PERIOD / 4);
        compare_outputs(number, measure_value, measure_care, compared, skipped, mismatches, unknown);
        if (observe) $display("observed %0d measure %s", number, bit_string(response));
        capture_pulses(captures);
        sample_cells();
      end
      compare_cells(number, "unload", unload_value, unload_care, compared, skipped, mismatches, unknown);
      if (observe) observe_cells(number);
      $display("result %0d direct compared %0d skipped %0d mismatches %0d unknown %0d", number, compared, skipped,
               mismatches, unknown);
      compared_total += compared;
      skipped_total += skipped;
      mismatches_total += mismatches;
    end
  endtask

`endif

  function automatic string bit_string(logic [OUTPUTS-1:0] bits);
    automatic string text = "";
    for (int index = 0; index < OUTPUTS; index++) begin
      text = {text, bits[index] === 1'b1 ? "1" : bits[index] === 1'b0 ? "0" : "X"};
    end
    return text;
  endfunction

  task automatic observe_cells(int number);
    automatic int first = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string bits = "";
      for (int index = first; index < first + LENGTHS[chain]; index++) begin
        bits = {bits, cell_q[index] === 1'b1 ? "1" : cell_q[index] === 1'b0 ? "0" : "X"};
      end
      $display("observed %0d unload%0d %s", number, chain, bits);
      first += LENGTHS[chain];
    end
  endtask

  // SERIAL
  // Shift cycles as the tester gives them: scan_in changes an eighth of a period after the
  // falling edge, scan_out is read a quarter period later, and scan_en changes an eighth of a
  // period after a rising edge. Every phase shifts LONGEST bits, the next load in while the last
  // unload comes out.
`ifdef SERIAL
  task automatic run_serial();
    automatic int count, phase_load, phase_unload, number, captures;
    automatic logic [LONGEST-1:0] shift_in [CHAINS];
    automatic logic [LONGEST-1:0] expect_value [CHAINS];
    automatic logic [LONGEST-1:0] expect_care [CHAINS];
    automatic logic [INPUTS-1:0] force_bits;
    automatic logic [OUTPUTS-1:0] measure_value, measure_care;
    if ($fscanf(data, " serial %d", count) != 1) begin
      $display("PATTERN SIM FAIL serial data unreadable");
      $fatal(1, "data");
    end
    stimulus = SHIFT_INPUTS;
    for (int phase = 0; phase <= count; phase++) begin
      automatic int compared = 0, skipped = 0, mismatches = 0, unknown = 0, listed = 0;
      if ($fscanf(data, " phase %d %d", phase_load, phase_unload) != 2) begin
        $display("PATTERN SIM FAIL serial phase %0d unreadable", phase);
        $fatal(1, "data");
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if ($fscanf(data, " %b %b %b", shift_in[chain], expect_value[chain], expect_care[chain]) != 3) begin
          $display("PATTERN SIM FAIL serial phase %0d chain %0d unreadable", phase, chain);
          $fatal(1, "data");
        end
      end
      captures = 0;
      if (phase < count && $fscanf(data, " capture %d %d %b %b %b", number, captures, force_bits, measure_value,
                                   measure_care) != 5) begin
        $display("PATTERN SIM FAIL serial capture after phase %0d unreadable", phase);
        $fatal(1, "data");
      end

      // SHIFT
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) stimulus[SCAN_IN[chain]] = shift_in[chain][cycle];
        #(CLK_PERIOD / 4);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (expect_care[chain][cycle]) begin
            compared++;
            if (response[SCAN_OUT[chain]] !== expect_value[chain][cycle]) begin
              mismatches++;
              if ($isunknown(response[SCAN_OUT[chain]])) unknown++;
              if (listed < REPORTED) begin
                $display("mismatch %0d serial chain %0d shift %0d expected %b got %b", phase_unload, chain, cycle,
                         expect_value[chain][cycle], response[SCAN_OUT[chain]]);
                listed++;
              end
            end
          end else if (phase_unload >= 0) begin
            skipped++;
          end
        end
        #(CLK_PERIOD / 8);
        clk = 1'b1;
        #(CLK_PERIOD / 8);
        if (cycle == LONGEST - 1 && captures > 0) stimulus[SCAN_EN] = 1'b0;
        #(CLK_PERIOD * 3 / 8);
        clk = 1'b0;
        #(CLK_PERIOD / 8);
      end
      if (phase_unload >= 0) begin
        $display("result %0d serial compared %0d skipped %0d mismatches %0d unknown %0d", phase_unload, compared,
                 skipped, mismatches, unknown);
        compared_total += compared;
        skipped_total += skipped;
        mismatches_total += mismatches;
      end

      // CAPTURE
      if (captures > 0) begin
        automatic int measure_compared = 0, measure_skipped = 0, measure_mismatches = 0, measure_unknown = 0;
        stimulus = force_bits;
        #(CLK_PERIOD / 4);
        compare_outputs(number, measure_value, measure_care, measure_compared, measure_skipped, measure_mismatches,
                        measure_unknown);
        $display("result %0d serial-measure compared %0d skipped %0d mismatches %0d unknown %0d", number,
                 measure_compared, measure_skipped, measure_mismatches, measure_unknown);
        compared_total += measure_compared;
        skipped_total += measure_skipped;
        mismatches_total += measure_mismatches;
        capture_pulses(captures);
        stimulus = SHIFT_INPUTS;
      end
    end
  endtask
`endif

`ifdef TIMED
  // DELAYS
  // The layout's delays of one corner, as +sdf=FILE with +sdf_corner=MINIMUM or MAXIMUM.
  initial begin
    automatic string sdf, corner;
    if (!$value$plusargs("sdf=%s", sdf) || !$value$plusargs("sdf_corner=%s", corner)) begin
      $display("PATTERN SIM FAIL no +sdf= or +sdf_corner=");
      $fatal(1, "arguments");
    end
    $sdf_annotate(sdf, dut, , {sdf, ".annotation.log"}, corner);
  end
`endif

  initial begin
    automatic string path, rest;
`ifdef SERIAL
    automatic string mode = "serial";
`else
    automatic string mode = "direct";
`endif
    if (!$value$plusargs("data=%s", path)) begin
      $display("PATTERN SIM FAIL no +data=");
      $fatal(1, "arguments");
    end
    observe = $test$plusargs("observe");
    data = $fopen(path, "r");
    if (data == 0) begin
      $display("PATTERN SIM FAIL cannot open %s", path);
      $fatal(1, "data");
    end
    stimulus = SHIFT_INPUTS;
    #(CLK_PERIOD / 8);
`ifdef SERIAL
    run_serial();
`else
    run_direct();
`endif
    if ($fscanf(data, " %s", rest) == 1) begin
      $display("PATTERN SIM FAIL data left unread in %s", path);
      $fatal(1, "data");
    end
    $display("totals compared %0d skipped %0d mismatches %0d", compared_total, skipped_total, mismatches_total);
    $display("PATTERN SIM DONE %s", mode);
    $finish;
  end

endmodule
