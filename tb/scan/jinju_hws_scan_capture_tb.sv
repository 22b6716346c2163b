// ------------------------------------------------------------------
// jinju_hws_scan_capture_tb.sv  Scan capture edge on the netlist
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module jinju_hws_scan_capture_tb;

  localparam int CHAINS = 16;

  // ================================================================
  // Block in test mode
  // ================================================================
  // Both clock pins take one 100 MHz clock in shift and in capture.
  localparam realtime TEST_PERIOD = 10.0;

  logic        clk = 1'b0;
  wire         rst_n = 1'b1;
  wire         test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #(TEST_PERIOD / 2) clk = ~clk;

  `include "jinju_hws_scan_dut.svh"

  // CHAIN_LENGTH, CHAIN_INVERTS, CHAIN_GATE and the gate_enable probes,
  // written from the stitched chain order and the netlist
  `include "scan_gates.svh"

  // ================================================================
  // Shift in, one capture edge, shift out
  // ================================================================
  // Inputs change at the falling edge. The pattern is shifted in for
  // LONGEST cycles, scan_en is low for the rising edge after falling
  // edge CAPTURE, and shifting goes on for LONGEST more cycles. A flop
  // at position k from scan_in whose gate had ENA at 0 for the capture
  // edge keeps the bit sent at falling edge CAPTURE - 1 - k, which leaves
  // at falling edge CAPTURE + L - k, inverted as the chain inverts.
  localparam int CAPTURE = LONGEST;
  localparam int CYCLES  = 2 * LONGEST + 1;

  bit [31:0] lfsr     [CHAINS];
  bit        sent     [CHAINS][CYCLES];
  logic      seen     [CHAINS][CYCLES];
  logic      enable_at_capture [GATES];

  initial begin
    automatic int held = 0;
    automatic int wrong = 0;
    automatic int unknown_gates = 0;
    automatic int closed = 0;
    automatic int open = 0;
    automatic int captured = 0;
    automatic int captured_unknown = 0;

    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 32'h5ca7_0001 + 32'h0103_0507 * chain;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      scan_en = cycle != CAPTURE;

      // Gate enables 1 ns before the capture edge
      if (cycle == CAPTURE) begin
        #(TEST_PERIOD / 2 - 1.0);
        for (int gate = 0; gate < GATES; gate++) begin
          enable_at_capture[gate] = gate_enable[gate];
          if ($isunknown(gate_enable[gate]))
            unknown_gates++;
          else if (gate_enable[gate])
            open++;
          else
            closed++;
        end
      end
    end

    // Closed banks keep their bits
    for (int chain = 0; chain < CHAINS; chain++)
      for (int k = 0; k < CHAIN_LENGTH[chain]; k++) begin
        automatic int gate = CHAIN_GATE[chain][k];
        automatic logic expected = sent[chain][CAPTURE - 1 - k] ^ CHAIN_INVERTS[chain];
        automatic logic got = seen[chain][CAPTURE + CHAIN_LENGTH[chain] - k];
        if (gate < 0 || enable_at_capture[gate] !== 1'b0) begin
          captured++;
          if ($isunknown(got))
            captured_unknown++;
          continue;
        end
        held++;
        if (got !== expected) begin
          wrong++;
          if (wrong <= 10)
            $display("chain %0d position %0d behind gate %0d with ENA 0: %b after capture, %b shifted in",
                     chain, k, gate, got, expected);
        end
      end

    $display("scan_capture: %0d gates with ENA 0, %0d with ENA 1, %0d unknown at the capture edge", closed, open,
             unknown_gates);
    $display("scan_capture: %0d other flops captured, %0d of them unknown", captured, captured_unknown);
    if (held == 0) begin
      $display("FAIL scan_capture  no flop behind a gate with ENA 0 at the capture edge");
      $fatal(1, "scan capture failed");
    end
    if (wrong != 0) begin
      $display("FAIL scan_capture  %0d of %0d flops behind gates with ENA 0 changed at the capture edge", wrong, held);
      $fatal(1, "scan capture failed");
    end
    $display("PASS scan_capture  %0d flops behind %0d gates with ENA 0 kept their bits, %0d others captured",
             held, closed, captured);
    $finish;
  end

endmodule
