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
    #4.9;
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
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  bit   checking = 0;
  int   gates = 0;
  int   shift_misses = 0;
  int   capture_misses = 0;

  always #5 clk = ~clk;

  jinju_hws dut (
    .clk_core      (clk),
    .clk_ring      (clk),
    .rst_core_n    (rst_n),
    .rst_ring_n    (rst_n),
    .db_valid      (1'b0),
    .db_ready      (),
    .db_data       (64'd0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arid    (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awid    (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_bresp   (2'd0),
    .m_axi_bid     (4'd0),
    .disp_valid    (),
    .disp_core     (),
    .disp_desc     (),
    .disp_credit   (1'b0),
    .cmpl_valid    (1'b0),
    .cmpl_ready    (),
    .cmpl_data     (32'd0),
    .ring_in       (8'd0),
    .ring_in_frame (1'b0),
    .ring_out      (),
    .ring_out_frame(),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (16'd0),
    .scan_out      (),
    .bist_mode     (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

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
