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
  // Both clock pins take one 100 MHz clock, as the tester drives them.
  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  always #5 clk = ~clk;

  jinju_hws dut (
    .clk_core      (clk),
    .clk_ring      (clk),
    .rst_core_n    (1'b1),
    .rst_ring_n    (1'b1),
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
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .bist_mode     (1'b0),
    .bist_done     (),
    .bist_fail     ()
  );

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
