// ------------------------------------------------------------------
// jinju_hws_scan_tb.sv  Scan shift through all 16 chains
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module jinju_hws_scan_tb;

  // CHAIN_LENGTH and CHAIN_INVERTS, written from the stitched chain order
  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFTS = longest_chain() + MARGIN;

  // ================================================================
  // Block in shift mode
  // ================================================================
  // Both clock pins take one 100 MHz shift clock.
  localparam realtime SHIFT_PERIOD = 10.0;

  logic        clk = 1'b0;
  wire         rst_n = 1'b1;
  wire         test_mode = 1'b1;
  wire         scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  `include "jinju_hws_scan_dut.svh"

  // ================================================================
  // Shift and compare
  // ================================================================
  // Inputs change and outputs are read at the falling edge, halfway
  // between shift edges. Bit n leaves a chain of length L after the
  // rising edge n + L - 1, inverted once for each flop, since the scan
  // flop has only QN.
  bit [31:0] lfsr     [CHAINS];
  bit        sent     [CHAINS][SHIFTS];
  int        compared [CHAINS];
  int        wrong    [CHAINS];
  int        unknown  [CHAINS];

  initial begin
    automatic int bad_chains = 0;
    automatic int shortest = SHIFTS;
    automatic int longest = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'hace1_0001 + 32'h0101_0101 * chain;
      compared[chain] = 0;
      wrong[chain] = 0;
      unknown[chain] = 0;
    end

    for (int cycle = 0; cycle < SHIFTS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = cycle - CHAIN_LENGTH[chain];
        if (first >= 0) begin
          logic expected;
          expected = sent[chain][first] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] !== expected)
            wrong[chain]++;
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] < shortest) shortest = CHAIN_LENGTH[chain];
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      if (wrong[chain] || unknown[chain] || compared[chain] < MARGIN) begin
        bad_chains++;
        $display("chain %0d: length %0d, %0d bits compared, %0d wrong, %0d unknown",
                 chain, CHAIN_LENGTH[chain], compared[chain], wrong[chain], unknown[chain]);
      end
    end

    if (bad_chains) begin
      $display("FAIL scan_shift  %0d of %0d chains miss the pattern after %0d shifts",
               bad_chains, CHAINS, SHIFTS);
      $fatal(1, "scan shift failed");
    end
    $display("PASS scan_shift  %0d chains of %0d to %0d flops pass the pattern after their length, %0d shifts",
             CHAINS, shortest, longest, SHIFTS);
    $finish;
  end

endmodule
