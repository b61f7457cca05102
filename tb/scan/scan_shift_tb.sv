// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // chain table of the netlist under test
  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int PATTERN = LONGEST + 64;
  localparam int CYCLES = LONGEST + PATTERN;

  // rising edges at whole periods
  logic shift_clock = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int checked [CHAINS];
  int failed = 0;

  `include "scan_device.svh"

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  // Give each chain its own pseudo-random sequence, so a swapped or shorted pair of chains is seen too.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
      end
    end
  end

  // Drive bit k a quarter period after rising edge k, and sample a quarter period before rising edge k+1.
  // Bit k must appear at scan_out in cycle k + DELAY, inverted where the chain inverts.
  initial begin
    $display("scan shift: %0d chains, longest %0d cycles, pattern %0d bits, %0d cycles at %0.1f ns",
             CHAINS, LONGEST, PATTERN, CYCLES, PERIOD_NS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= DELAY[chain] && cycle - DELAY[chain] < PATTERN) begin
          logic expected;
          expected = pattern[chain][cycle - DELAY[chain]] ^ INVERTING[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < 4) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
      end
      #(PERIOD_NS / 4);
      if (cycle % 1000 == 999) begin
        $display("scan shift: %0d of %0d cycles", cycle + 1, CYCLES);
      end
    end

    // verdict per chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || checked[chain] != PATTERN) begin
        $display("scan shift: chain %0d FAILED, %0d of %0d bits wrong", chain, errors[chain], checked[chain]);
        failed++;
      end else begin
        $display("scan shift: chain %0d passed, %0d bits after %0d cycles", chain, checked[chain], DELAY[chain]);
      end
    end
    if (failed != 0) begin
      $error("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("scan shift: PASS, %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
