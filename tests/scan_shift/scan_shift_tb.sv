// Scan shift bench with one shift clock, a pseudo-random load, one capture cycle and an unload.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_shift_chains.svh"

  localparam int MARGIN = 128;
  localparam int SHIFT = LONGEST + MARGIN;
  localparam int CYCLES = SHIFT + 1 + LONGEST + MARGIN;
  localparam int PERIOD = 10;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] response [CYCLES];

  scan_shift_dut dut (
    .clk(clk),
    .scan_en(scan_en),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PATTERN
  function automatic logic [31:0] next(input logic [31:0] state);
    logic [31:0] value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // Output bit m must equal input bit m - length + 1, flipped when the chain inverts.
  function automatic int mismatches(int chain, int length, bit invert, int first, int last);
    int count = 0;
    for (int m = first; m <= last; m++)
      if (response[m][chain] !== (pattern[m - length + 1][chain] ^ invert))
        count++;
    return count;
  endfunction

  function automatic bit agrees(int chain, int length, bit invert, int first, int last);
    for (int m = first; m <= last; m++)
      if (response[m][chain] !== (pattern[m - length + 1][chain] ^ invert))
        return 0;
    return 1;
  endfunction

  initial begin
    logic [31:0] state = 32'h2545f491;
    for (int n = 0; n < CYCLES; n++)
      for (int c = 0; c < CHAINS; c++) begin
        state = next(state);
        pattern[n][c] = state[31];
      end

    // SHIFT, CAPTURE, SHIFT
    // Inputs change while the clocks are low, and scan_out is read just before each rising edge.
    for (int n = 0; n < CYCLES; n++) begin
      scan_en = (n != SHIFT);
      scan_in = pattern[n];
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2 - 1) response[n] = scan_out;
      #1 clk = 1'b0;
    end

    // CHECKS
    // The capture cycle is a rising edge with scan_en low. Its bits reach scan_out in the
    // length cycles after it, and at least one of them must differ from a plain shift. A chain
    // that could not be traced is checked at the length its response shows.
    for (int c = 0; c < CHAINS; c++) begin
      automatic int length = LENGTH[c];
      automatic bit invert = INVERT[c];
      automatic int shift_errors = -1;
      automatic int reload_errors = -1;
      automatic int captured = -1;
      automatic int measured = -1;
      automatic bit measured_invert = 0;
      for (int d = 1; d <= SHIFT - MARGIN / 2 && measured < 0; d++)
        for (int i = 0; i < 2 && measured < 0; i++)
          if (agrees(c, d, i[0], d - 1, SHIFT - 1)) begin
            measured = d;
            measured_invert = i[0];
          end
      if (length == 0 && measured > 0) begin
        length = measured;
        invert = measured_invert;
      end
      if (length > 0) begin
        shift_errors = mismatches(c, length, invert, length - 1, SHIFT - 1);
        captured = mismatches(c, length, invert, SHIFT, SHIFT + length - 1);
        reload_errors = mismatches(c, length, invert, SHIFT + length, CYCLES - 1);
      end
      $display("SIM chain %0d length %0d measured %0d invert %0d shift_errors %0d captured %0d reload_errors %0d",
               c, LENGTH[c], measured, measured_invert, shift_errors, captured, reload_errors);
    end
    $finish;
  end

endmodule
