// ------------------------------------------------------------------
// jinju_hws_gate_tb.sv  Clock gates in shift and capture, on the RTL
// ------------------------------------------------------------------

`timescale 1ns / 1ps

// Bound to every hws_clock_gate. After each rising clock edge in a checked
// phase the gated clock must be high in shift, and in capture exactly when
// the enable was high before the edge.
module hws_gate_watch (
    input wire clk,
    input wire enable,
    input wire gated_clk
);

  logic enable_low;
  logic scan_en_low;
  int   misses = 0;

  initial jinju_hws_gate_tb.gates++;

  // Both are settled 0.1 ns before the rising edge
  always @(negedge clk) begin
    #(jinju_hws_gate_tb.TEST_PERIOD / 2 - 0.1);
    enable_low  = enable;
    scan_en_low = jinju_hws_gate_tb.scan_en;
  end

  always @(posedge clk) begin
    #0.1;
    if (jinju_hws_gate_tb.checking && gated_clk !== (scan_en_low | enable_low)) begin
      if (misses == 0)
        $display("%m: gated clock %b with scan_en %b and enable %b", gated_clk, scan_en_low, enable_low);
      misses++;
      if (scan_en_low)
        jinju_hws_gate_tb.shift_misses++;
      else
        jinju_hws_gate_tb.capture_misses++;
    end
  end

endmodule

module jinju_hws_gate_tb;

  // ================================================================
  // Block with both clocks on one 100 MHz clock
  // ================================================================
  localparam realtime TEST_PERIOD = 10.0;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  wire  [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  bit          checking = 0;
  int          gates = 0;
  int          shift_misses = 0;
  int          capture_misses = 0;

  always #(TEST_PERIOD / 2) clk = ~clk;

  `include "jinju_hws_scan_dut.svh"

  bind hws_clock_gate hws_gate_watch u_watch (
    .clk       (clk),
    .enable    (enable),
    .gated_clk (gated_clk)
  );

  // ================================================================
  // Functional reset, then shift and capture edges
  // ================================================================
  // Inputs change at the falling edge. The functional reset leaves every
  // enable known, so that capture can be checked gate by gate.
  initial begin
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    test_mode = 1'b1;
    scan_en   = 1'b1;
    checking  = 1;
    repeat (8) @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(negedge clk);
    scan_en = 1'b1;
    repeat (4) @(negedge clk);
    checking = 0;

    if (gates == 0 || shift_misses != 0 || capture_misses != 0) begin
      $display("FAIL gate_test_enable  %0d gates: %0d shift edges blocked, %0d capture edges not as enabled",
               gates, shift_misses, capture_misses);
      $fatal(1, "clock gate check failed");
    end
    $display("PASS gate_test_enable  %0d gates pass 12 shift edges and follow their enables at 2 capture edges",
             gates);
    $finish;
  end

endmodule
