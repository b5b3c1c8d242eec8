// ---------------------------------------------------------------------
// jpm_scan_driver.sv    shifts a pattern through every scan chain
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module jpm_scan_driver #(
  parameter int CHAINS = 2
) (
  output logic              test_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real TEST_PERIOD = 40.0;

  // ===================================================================
  // Clock and limits
  // ===================================================================

  initial test_clk = 1'b0;

  always #(TEST_PERIOD / 2.0) test_clk = ~test_clk;

  // No chain is longer than the register count of the netlist, which
  // the check script passes as +bound.
  int bound = 0;
  int cycles;

  initial begin
    if (!$value$plusargs("bound=%d", bound) || bound < 1) begin
      $display("SCAN ERROR no +bound given");
      $display("SCAN FAIL");
      $finish;
    end
    cycles = 3 * bound + 16;
  end

  // ===================================================================
  // Pattern
  // ===================================================================

  // Each chain gets its own sequence: a one that marks the start, then
  // pseudo-random bits from a 31-bit LFSR seeded by the chain number,
  // as long as the bound, then zeros. A swapped, broken or inverting
  // chain then never matches.
  logic [30:0] lfsr [CHAINS];
  int          step = 0;
  bit          sent     [CHAINS][$];
  int          length   [CHAINS];
  bit          matched  [CHAINS];
  int          mismatch [CHAINS];

  function automatic bit next_bit(int chain);
    bit value;
    value       = lfsr[chain][30] ^ lfsr[chain][27];
    lfsr[chain] = {lfsr[chain][29:0], value};
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain]     = 31'h1ACE_0001 + 31'(977 * chain);
      length[chain]   = -1;
      matched[chain]  = 1'b0;
      mismatch[chain] = 0;
    end
    scan_in = '0;
  end

  // ===================================================================
  // Shift
  // ===================================================================

  // The bound's worth of zeros goes first and clears every chain. At
  // each falling edge scan_out is sampled and then scan_in set, so a
  // chain of n registers shows bit k of its sequence at step k + n.
  always @(negedge test_clk) begin
    if (bound > 0) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = step - bound;
        if (position >= 0) begin
          if (length[chain] < 0 && scan_out[chain] === 1'b1)
            length[chain] = position;
          if (length[chain] >= 0) begin
            int index;
            bit expected;
            index    = position - length[chain];
            expected = index < sent[chain].size() ? sent[chain][index] : 1'b0;
            if (scan_out[chain] !== expected)
              mismatch[chain]++;
          end
        end
        if (position < 0) begin
          scan_in[chain] = 1'b0;
        end else begin
          bit value;
          value = position == 0 ? 1'b1 : (position < bound ? next_bit(chain) : 1'b0);
          sent[chain].push_back(value);
          scan_in[chain] = value;
        end
      end
      step++;
      if (step == cycles)
        finish_shift();
    end
  end

  // ===================================================================
  // Result
  // ===================================================================

  function automatic void finish_shift();
    int failures;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN ERROR chain %0d: its pattern never reached scan_out[%0d]", chain, chain);
        failures++;
      end else if (mismatch[chain] > 0) begin
        $display("SCAN ERROR chain %0d: %0d bits differ from the pattern after %0d registers", chain, mismatch[chain], length[chain]);
        failures++;
      end else if (length[chain] + bound + 8 > cycles - bound) begin
        $display("SCAN ERROR chain %0d: %0d registers leave too little of the run to compare", chain, length[chain]);
        failures++;
      end
      $display("FIGURE scan_chain%0d_length %0d", chain, length[chain]);
    end
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish;
  endfunction

endmodule
