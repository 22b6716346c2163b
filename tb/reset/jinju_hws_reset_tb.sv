// ------------------------------------------------------------------
// jinju_hws_reset_tb.sv  Control outputs known after reset from X
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module jinju_hws_reset_tb;

  // clk_core at the 1.0 GHz grade, clk_ring at 200 MHz, and each reset
  // held for its minimum (the core's 40 ns exceeds two core periods)
  localparam realtime CORE_PERIOD = 1.000;
  localparam realtime RING_PERIOD = 5.0;
  localparam realtime RING_RESET  = 20.0;
  localparam realtime CORE_RESET  = 40.0;
  localparam int      CORE_CYCLES = 400;

  // ================================================================
  // Block in functional mode, every input but the resets at zero
  // ================================================================
  logic clk_core   = 1'b0;
  logic clk_ring   = 1'b0;
  logic rst_core_n;
  logic rst_ring_n;

  wire db_ready;
  wire m_axi_arvalid;
  wire m_axi_rready;
  wire m_axi_awvalid;
  wire m_axi_wvalid;
  wire m_axi_bready;
  wire disp_valid;
  wire cmpl_ready;
  wire ring_out_frame;
  wire bist_done;
  wire bist_fail;

  // The ring clock starts 0.37 ns late, so that its edges stay apart
  // from those of the core clock.
  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  initial begin
    #(0.37);
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  jinju_hws dut (
    .clk_core      (clk_core),
    .clk_ring      (clk_ring),
    .rst_core_n    (rst_core_n),
    .rst_ring_n    (rst_ring_n),
    .db_valid      (1'b0),
    .db_ready      (db_ready),
    .db_data       (64'd0),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_arsize  (),
    .m_axi_arburst (),
    .m_axi_arid    (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (128'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .m_axi_rid     (4'd0),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_awsize  (),
    .m_axi_awburst (),
    .m_axi_awid    (),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (2'd0),
    .m_axi_bid     (4'd0),
    .disp_valid    (disp_valid),
    .disp_core     (),
    .disp_desc     (),
    .disp_credit   (1'b0),
    .cmpl_valid    (1'b0),
    .cmpl_ready    (cmpl_ready),
    .cmpl_data     (32'd0),
    .ring_in       (8'd0),
    .ring_in_frame (1'b0),
    .ring_out      (),
    .ring_out_frame(ring_out_frame),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (),
    .bist_mode     (1'b0),
    .bist_done     (bist_done),
    .bist_fail     (bist_fail)
  );

  // ================================================================
  // Control outputs
  // ================================================================
  localparam int OUTPUTS = 11;

  string names [OUTPUTS] = '{"db_ready", "m_axi_arvalid", "m_axi_rready", "m_axi_awvalid",
                             "m_axi_wvalid", "m_axi_bready", "disp_valid", "cmpl_ready",
                             "ring_out_frame", "bist_done", "bist_fail"};

  wire [OUTPUTS-1:0] control = {bist_fail, bist_done, ring_out_frame, cmpl_ready, disp_valid,
                                m_axi_bready, m_axi_wvalid, m_axi_awvalid, m_axi_rready,
                                m_axi_arvalid, db_ready};

  realtime first_unknown [OUTPUTS];
  int      unknown_count [OUTPUTS];
  bit      watching = 1'b0;

  // Each output is read halfway through both clocks' cycles.
  always @(negedge clk_core or negedge clk_ring) begin
    if (watching) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0) first_unknown[index] = $realtime;
          unknown_count[index]++;
        end
      end
    end
  end

  // ================================================================
  // Reset at the specification's minimum lengths, then watch
  // ================================================================
  // Every register and both reset pins start unknown. The resets fall
  // together and each rises after its minimum length. Checking begins
  // when both have risen.
  initial begin
    automatic int bad_outputs = 0;
    automatic string list = "";
    automatic string check = "reset_x";

    void'($value$plusargs("check=%s", check));

    for (int index = 0; index < OUTPUTS; index++) unknown_count[index] = 0;

    #(0.1);
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    fork
      #(RING_RESET) rst_ring_n = 1'b1;
      #(CORE_RESET) rst_core_n = 1'b1;
    join
    watching = 1'b1;

    repeat (CORE_CYCLES) @(posedge clk_core);
    watching = 1'b0;

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index]) begin
        bad_outputs++;
        list = {list, $sformatf(" %s (from %0.3f ns)", names[index], first_unknown[index])};
      end
    end

    if (bad_outputs) begin
      $display("FAIL %s  %0d of %0d control outputs unknown after reset:%s",
               check, bad_outputs, OUTPUTS, list);
      $fatal(1, "control outputs unknown after reset");
    end
    $display("PASS %s  0 of %0d control outputs unknown over %0d core cycles after reset",
             check, OUTPUTS, CORE_CYCLES);
    $finish;
  end

endmodule
