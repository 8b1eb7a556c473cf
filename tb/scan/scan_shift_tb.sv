// Scan shift through every chain of a stitched netlist, with chain lengths from scan_chains.svh
`timescale 1ns/10ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 40.0;
  localparam int MARGIN = 64;
  localparam int WALKING_BITS = 64;
  localparam int MINIMUM_MATCH = 64;
  localparam string CLOCK_NAME [2] = '{"clk", "ring_clk"};

  // Design under test, shift mode
  logic                clk = 1'b0;
  logic                ring_clk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;

  // Functional inputs are left open, so that the shift is seen not to depend on them
`ifdef SCAN_TOP
  ginan_prd dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ring_clk  (ring_clk),
    .ring_rst_n(1'b1),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  ginan_antenna dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .test_mode(test_mode),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // Patterns: a walking one over eight bytes, then a 32-bit LFSR seeded per chain
  bit   pattern [CHAINS][];
  logic observed [CHAINS][];
  int   cycles_of [CHAINS];
  int   errors = 0;

  function automatic int phase_cycles(input int clock);
    int cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock && 2 * CHAIN_LENGTH[chain] + MARGIN > cycles) begin
        cycles = 2 * CHAIN_LENGTH[chain] + MARGIN;
      end
    end
    return cycles;
  endfunction

  task automatic make_pattern(input int chain, input int length);
    logic [31:0] lfsr = 32'h1234_5678 ^ (32'(chain + 1) * 32'h9E37_79B9);
    pattern[chain] = new[length];
    for (int bit_index = 0; bit_index < length; bit_index++) begin
      if (bit_index < WALKING_BITS) begin
        pattern[chain][bit_index] = (bit_index % 8) == (7 - (bit_index / 8) % 8);
      end else begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = lfsr[0] ? ((lfsr >> 1) ^ 32'h8020_0003) : (lfsr >> 1);
      end
    end
  endtask

  function automatic logic expected(input int chain, input int cycle, input int delay);
    return pattern[chain][cycle - delay] ^ CHAIN_INVERTED[chain];
  endfunction

  // First delay at which the output repeats the pattern for the rest of the run, or -1
  function automatic int measured_delay(input int chain);
    int cycles = cycles_of[chain];
    for (int delay = 0; delay + MINIMUM_MATCH <= cycles; delay++) begin
      bit match = 1'b1;
      for (int cycle = delay; cycle <= cycles && match; cycle++) begin
        match = observed[chain][cycle] === expected(chain, cycle, delay);
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // One phase shifts every chain of one clock while the other clock stays low
  task automatic shift_phase(input int clock);
    int cycles = phase_cycles(clock);
    if (cycles == 0) begin
      return;
    end
    $display("Shifting %0d cycles on %s", cycles, CLOCK_NAME[clock]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_CLOCK[chain] == clock) begin
        cycles_of[chain] = cycles;
        make_pattern(chain, cycles + 1);
        observed[chain] = new[cycles + 1];
      end
    end

    for (int cycle = 0; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (CHAIN_CLOCK[chain] == clock) begin
          observed[chain][cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][cycle];
        end
      end
      if (cycle == cycles) begin
        break;
      end
      #(PERIOD_NS / 2.0);
      if (clock == 0) clk = 1'b1; else ring_clk = 1'b1;
      #(PERIOD_NS / 2.0);
      if (clock == 0) clk = 1'b0; else ring_clk = 1'b0;
    end
  endtask

  task automatic check_chain(input int chain);
    int length = CHAIN_LENGTH[chain];
    int cycles = cycles_of[chain];
    int unknown = 0;
    int wrong = 0;
    int first_wrong = -1;
    int delay;

    for (int cycle = length; cycle <= cycles; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
      end
      if (observed[chain][cycle] !== expected(chain, cycle, length)) begin
        wrong++;
        if (first_wrong < 0) first_wrong = cycle;
      end
    end

    if (length == 0) begin
      errors++;
      $error("chain %0d has length 0", chain);
    end else if (wrong == 0) begin
      $display("chain %2d  %8s  length %5d  measured %5d  %5d bits back", chain, CLOCK_NAME[CHAIN_CLOCK[chain]],
               length, length, cycles - length + 1);
    end else begin
      errors++;
      delay = measured_delay(chain);
      $display("chain %2d  %8s  length %5d  measured %5d  %0d of %0d bits wrong from cycle %0d, %0d unknown",
               chain, CLOCK_NAME[CHAIN_CLOCK[chain]], length, delay, wrong, cycles - length + 1, first_wrong,
               unknown);
      if (delay < 0) begin
        $error("chain %0d never gives the pattern back", chain);
      end else begin
        $error("chain %0d gives the pattern back after %0d cycles, not %0d", chain, delay, length);
      end
    end
  endtask

  // Watchdog
  initial begin
    longint limit;
    limit = 0;
    for (int clock = 0; clock < 2; clock++) begin
      limit += phase_cycles(clock) + 10;
    end
    #(PERIOD_NS * limit + 1000.0);
    $error("SCAN SHIFT FAIL: the run did not finish within %0d cycles", limit);
    $finish;
  end

  initial begin
    $display("%0d chains", CHAINS);
    #(PERIOD_NS);
    for (int clock = 0; clock < 2; clock++) begin
      shift_phase(clock);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end

    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
