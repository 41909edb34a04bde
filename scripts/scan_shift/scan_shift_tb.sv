// Flushes a pseudo-random sequence through every scan chain of a gate-level netlist at once.

`timescale 1ns/1ps

module scan_shift_tb #(
  parameter int CHAINS = 2,
  parameter int CLOCKS = 1
);

  localparam int DEPTH = 4096;    // history of bits driven and seen, per chain
  localparam int SPARE = 64;      // bits compared beyond a chain's length

  logic [CLOCKS-1:0] clock = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int domain [CHAINS];
  int cycles [CLOCKS];
  bit done [CLOCKS];
  logic driven [CHAINS * DEPTH];
  logic seen [CHAINS * DEPTH];
  bit [31:0] state [CHAINS];
  int seed;

  scan_dut dut (.clock(clock), .scan_in(scan_in), .scan_out(scan_out));

  // SETUP
  initial begin
    int value;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value))
        $fatal(1, "no +length%0d given", chain);
      length[chain] = value;
      if (!$value$plusargs($sformatf("clock%0d=%%d", chain), value))
        $fatal(1, "no +clock%0d given", chain);
      domain[chain] = value;
      if (length[chain] < 1 || length[chain] + SPARE > DEPTH || domain[chain] >= CLOCKS)
        $fatal(1, "chain %0d: length %0d or clock %0d out of range", chain, length[chain], domain[chain]);
      state[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
      if (state[chain] == 0)
        state[chain] = 1;
    end
    for (int k = 0; k < CLOCKS; k++) begin
      cycles[k] = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if (domain[chain] == k && length[chain] + SPARE > cycles[k])
          cycles[k] = length[chain] + SPARE;
    end
  end

  // CLOCKS
  // Each clock has its own period, so that a flop clocked from the wrong domain shows as a wrong delay.
  for (genvar k = 0; k < CLOCKS; k++) begin : g_clock
    localparam int HALF = 5 + 2 * k;

    initial begin
      #1;
      forever #(HALF) clock[k] = ~clock[k];
    end

    // SHIFT
    // Sample and drive on the falling edge, half a period clear of the shifting edge.
    initial begin
      #2;
      for (int n = 0; n < cycles[k]; n++) begin
        @(negedge clock[k]);
        for (int chain = 0; chain < CHAINS; chain++)
          if (domain[chain] == k) begin
            seen[chain * DEPTH + n] = scan_out[chain];
            state[chain] ^= state[chain] << 13;
            state[chain] ^= state[chain] >> 17;
            state[chain] ^= state[chain] << 5;
            driven[chain * DEPTH + n] = state[chain][0];
            scan_in[chain] = state[chain][0];
          end
      end
      done[k] = 1;
    end
  end

  // CHECK
  function automatic int first_delay(int chain, int last);
    int found, mismatches;

    found = -1;
    for (int delay = 0; delay + SPARE <= last && found < 0; delay++) begin
      mismatches = 0;
      for (int n = delay; n < last; n++)
        if (seen[chain * DEPTH + n] !== driven[chain * DEPTH + n - delay])
          mismatches++;
      if (mismatches == 0)
        found = delay;
    end
    return found;
  endfunction

  initial begin
    int failed, last, compared, wrong, unknown;

    failed = 0;

    for (int k = 0; k < CLOCKS; k++)
      wait (done[k]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      last = cycles[domain[chain]];
      compared = 0;
      wrong = 0;
      unknown = 0;

      for (int n = length[chain]; n < last; n++) begin
        compared++;
        if (seen[chain * DEPTH + n] !== 1'b0 && seen[chain * DEPTH + n] !== 1'b1)
          unknown++;
        else if (seen[chain * DEPTH + n] !== driven[chain * DEPTH + n - length[chain]])
          wrong++;
      end
      if (wrong || unknown || compared < SPARE) begin
        failed++;
        $display("chain %0d: length %0d FAIL, %0d of %0d bits wrong, %0d unknown, delay seen %0d",
                 chain, length[chain], wrong, compared, unknown, first_delay(chain, last));
      end
      else
        $display("chain %0d: length %0d ok, %0d bits compared", chain, length[chain], compared);
    end
    if (failed)
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains at %0t", CHAINS, $time);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1ms;
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
