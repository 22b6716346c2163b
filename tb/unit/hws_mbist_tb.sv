// ------------------------------------------------------------------
// hws_mbist_tb.sv  Unit test of the memory BIST and wrappers
// ------------------------------------------------------------------

module hws_mbist_tb;

    localparam real CLK_HALF_NS = 0.5555;
    localparam int  TIMEOUT_CYCLES = 20000;

    // ------------------------------------------------------------------
    // Clock and reset
    // ------------------------------------------------------------------
    logic clk = 1'b0;
    logic rst_core_n = 1'b0;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;
    logic bist_mode = 1'b0;
    logic         rst_n;

    always #(CLK_HALF_NS) clk = ~clk;

    hws_reset_sync u_rst_core_sync (
        .clk       (clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_n)
    );

    // ------------------------------------------------------------------
    // Functional drive, one set for every macro
    // ------------------------------------------------------------------
    logic         fn_rd_en = 1'b0;
    logic         fn_wr_en = 1'b0;
    logic [6:0]   fn_rd_addr = '0;
    logic [7:0]   fn_wr_addr = '0;
    logic [255:0] fn_wr_data = '0;
    logic [63:0]  fn_wr_mask = '0;
    logic         fn_en = 1'b0;
    logic         fn_we = 1'b0;

    // ------------------------------------------------------------------
    // Macros and BIST
    // ------------------------------------------------------------------
    logic         bist_done;
    logic         bist_fail;
    logic [8:0]   bist_fail_vector;

    logic         pktbuf_lo_bist_sel;
    logic         pktbuf_lo_bist_rd_en;
    logic [5:0]   pktbuf_lo_bist_rd_addr;
    logic         pktbuf_lo_bist_wr_en;
    logic [5:0]   pktbuf_lo_bist_wr_addr;
    logic [63:0]  pktbuf_lo_bist_wr_data;
    logic [63:0]  pktbuf_lo_rd_data;

    logic         pktbuf_hi_bist_sel;
    logic         pktbuf_hi_bist_rd_en;
    logic [5:0]   pktbuf_hi_bist_rd_addr;
    logic         pktbuf_hi_bist_wr_en;
    logic [5:0]   pktbuf_hi_bist_wr_addr;
    logic [63:0]  pktbuf_hi_bist_wr_data;
    logic [63:0]  pktbuf_hi_rd_data;

    logic         qctx_bist_sel;
    logic         qctx_bist_en;
    logic         qctx_bist_we;
    logic [5:0]   qctx_bist_addr;
    logic [255:0] qctx_bist_wr_data;
    logic [255:0] qctx_rd_data;

    logic         event_even_bist_sel;
    logic         event_even_bist_en;
    logic         event_even_bist_we;
    logic [7:0]   event_even_bist_addr;
    logic [63:0]  event_even_bist_wr_data;
    logic [63:0]  event_even_rd_data;

    logic         event_odd_bist_sel;
    logic         event_odd_bist_en;
    logic         event_odd_bist_we;
    logic [7:0]   event_odd_bist_addr;
    logic [63:0]  event_odd_bist_wr_data;
    logic [63:0]  event_odd_rd_data;

    logic         kdesc_lo_bist_sel;
    logic         kdesc_lo_bist_rd_en;
    logic [6:0]   kdesc_lo_bist_rd_addr;
    logic         kdesc_lo_bist_wr_en;
    logic [6:0]   kdesc_lo_bist_wr_addr;
    logic [63:0]  kdesc_lo_bist_wr_data;
    logic [63:0]  kdesc_lo_rd_data;

    logic         kdesc_hi_bist_sel;
    logic         kdesc_hi_bist_rd_en;
    logic [6:0]   kdesc_hi_bist_rd_addr;
    logic         kdesc_hi_bist_wr_en;
    logic [6:0]   kdesc_hi_bist_wr_addr;
    logic [63:0]  kdesc_hi_bist_wr_data;
    logic [63:0]  kdesc_hi_rd_data;

    logic         retire_rec_bist_sel;
    logic         retire_rec_bist_rd_en;
    logic [6:0]   retire_rec_bist_rd_addr;
    logic         retire_rec_bist_wr_en;
    logic [6:0]   retire_rec_bist_wr_addr;
    logic [63:0]  retire_rec_bist_wr_data;
    logic [63:0]  retire_rec_rd_data;

    logic         retire_cnt_bist_sel;
    logic         retire_cnt_bist_rd_en;
    logic [6:0]   retire_cnt_bist_rd_addr;
    logic         retire_cnt_bist_wr_en;
    logic [6:0]   retire_cnt_bist_wr_addr;
    logic [63:0]  retire_cnt_bist_wr_data;
    logic [63:0]  retire_cnt_rd_data;

    hws_sram_rf64x64 u_pktbuf_lo (
        .clk          (clk),
        .bist_sel     (pktbuf_lo_bist_sel),
        .rd_en        (fn_rd_en),
        .rd_addr      (fn_rd_addr[5:0]),
        .rd_data      (pktbuf_lo_rd_data),
        .wr_en        (fn_wr_en),
        .wr_addr      (fn_wr_addr[5:0]),
        .wr_data      (fn_wr_data[63:0]),
        .wr_mask      (fn_wr_mask),
        .bist_rd_en   (pktbuf_lo_bist_rd_en),
        .bist_rd_addr (pktbuf_lo_bist_rd_addr),
        .bist_wr_en   (pktbuf_lo_bist_wr_en),
        .bist_wr_addr (pktbuf_lo_bist_wr_addr),
        .bist_wr_data (pktbuf_lo_bist_wr_data)
    );

    hws_sram_rf64x64 u_pktbuf_hi (
        .clk          (clk),
        .bist_sel     (pktbuf_hi_bist_sel),
        .rd_en        (fn_rd_en),
        .rd_addr      (fn_rd_addr[5:0]),
        .rd_data      (pktbuf_hi_rd_data),
        .wr_en        (fn_wr_en),
        .wr_addr      (fn_wr_addr[5:0]),
        .wr_data      (fn_wr_data[63:0]),
        .wr_mask      (fn_wr_mask),
        .bist_rd_en   (pktbuf_hi_bist_rd_en),
        .bist_rd_addr (pktbuf_hi_bist_rd_addr),
        .bist_wr_en   (pktbuf_hi_bist_wr_en),
        .bist_wr_addr (pktbuf_hi_bist_wr_addr),
        .bist_wr_data (pktbuf_hi_bist_wr_data)
    );

    hws_sram_sp64x256 u_qctx (
        .clk          (clk),
        .bist_sel     (qctx_bist_sel),
        .en           (fn_en),
        .we           (fn_we),
        .addr         (fn_wr_addr[5:0]),
        .wr_data      (fn_wr_data[255:0]),
        .rd_data      (qctx_rd_data),
        .bist_en      (qctx_bist_en),
        .bist_we      (qctx_bist_we),
        .bist_addr    (qctx_bist_addr),
        .bist_wr_data (qctx_bist_wr_data)
    );

    hws_sram_sp256x64 u_event_even (
        .clk          (clk),
        .bist_sel     (event_even_bist_sel),
        .en           (fn_en),
        .we           (fn_we),
        .addr         (fn_wr_addr[7:0]),
        .wr_data      (fn_wr_data[63:0]),
        .rd_data      (event_even_rd_data),
        .bist_en      (event_even_bist_en),
        .bist_we      (event_even_bist_we),
        .bist_addr    (event_even_bist_addr),
        .bist_wr_data (event_even_bist_wr_data)
    );

    hws_sram_sp256x64 u_event_odd (
        .clk          (clk),
        .bist_sel     (event_odd_bist_sel),
        .en           (fn_en),
        .we           (fn_we),
        .addr         (fn_wr_addr[7:0]),
        .wr_data      (fn_wr_data[63:0]),
        .rd_data      (event_odd_rd_data),
        .bist_en      (event_odd_bist_en),
        .bist_we      (event_odd_bist_we),
        .bist_addr    (event_odd_bist_addr),
        .bist_wr_data (event_odd_bist_wr_data)
    );

    hws_sram_rf128x64 u_kdesc_lo (
        .clk          (clk),
        .bist_sel     (kdesc_lo_bist_sel),
        .rd_en        (fn_rd_en),
        .rd_addr      (fn_rd_addr[6:0]),
        .rd_data      (kdesc_lo_rd_data),
        .wr_en        (fn_wr_en),
        .wr_addr      (fn_wr_addr[6:0]),
        .wr_data      (fn_wr_data[63:0]),
        .wr_mask      (fn_wr_mask),
        .bist_rd_en   (kdesc_lo_bist_rd_en),
        .bist_rd_addr (kdesc_lo_bist_rd_addr),
        .bist_wr_en   (kdesc_lo_bist_wr_en),
        .bist_wr_addr (kdesc_lo_bist_wr_addr),
        .bist_wr_data (kdesc_lo_bist_wr_data)
    );

    hws_sram_rf128x64 u_kdesc_hi (
        .clk          (clk),
        .bist_sel     (kdesc_hi_bist_sel),
        .rd_en        (fn_rd_en),
        .rd_addr      (fn_rd_addr[6:0]),
        .rd_data      (kdesc_hi_rd_data),
        .wr_en        (fn_wr_en),
        .wr_addr      (fn_wr_addr[6:0]),
        .wr_data      (fn_wr_data[63:0]),
        .wr_mask      (fn_wr_mask),
        .bist_rd_en   (kdesc_hi_bist_rd_en),
        .bist_rd_addr (kdesc_hi_bist_rd_addr),
        .bist_wr_en   (kdesc_hi_bist_wr_en),
        .bist_wr_addr (kdesc_hi_bist_wr_addr),
        .bist_wr_data (kdesc_hi_bist_wr_data)
    );

    hws_sram_rf128x64 u_retire_rec (
        .clk          (clk),
        .bist_sel     (retire_rec_bist_sel),
        .rd_en        (fn_rd_en),
        .rd_addr      (fn_rd_addr[6:0]),
        .rd_data      (retire_rec_rd_data),
        .wr_en        (fn_wr_en),
        .wr_addr      (fn_wr_addr[6:0]),
        .wr_data      (fn_wr_data[63:0]),
        .wr_mask      (fn_wr_mask),
        .bist_rd_en   (retire_rec_bist_rd_en),
        .bist_rd_addr (retire_rec_bist_rd_addr),
        .bist_wr_en   (retire_rec_bist_wr_en),
        .bist_wr_addr (retire_rec_bist_wr_addr),
        .bist_wr_data (retire_rec_bist_wr_data)
    );

    hws_sram_rf128x64 u_retire_cnt (
        .clk          (clk),
        .bist_sel     (retire_cnt_bist_sel),
        .rd_en        (fn_rd_en),
        .rd_addr      (fn_rd_addr[6:0]),
        .rd_data      (retire_cnt_rd_data),
        .wr_en        (fn_wr_en),
        .wr_addr      (fn_wr_addr[6:0]),
        .wr_data      (fn_wr_data[63:0]),
        .wr_mask      (fn_wr_mask),
        .bist_rd_en   (retire_cnt_bist_rd_en),
        .bist_rd_addr (retire_cnt_bist_rd_addr),
        .bist_wr_en   (retire_cnt_bist_wr_en),
        .bist_wr_addr (retire_cnt_bist_wr_addr),
        .bist_wr_data (retire_cnt_bist_wr_data)
    );

    hws_mbist u_mbist (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .scan_en                 (scan_en),
        .bist_mode               (bist_mode),
        .bist_done               (bist_done),
        .bist_fail               (bist_fail),
        .bist_fail_vector        (bist_fail_vector),
        .pktbuf_lo_bist_sel      (pktbuf_lo_bist_sel),
        .pktbuf_lo_bist_rd_en    (pktbuf_lo_bist_rd_en),
        .pktbuf_lo_bist_rd_addr  (pktbuf_lo_bist_rd_addr),
        .pktbuf_lo_bist_wr_en    (pktbuf_lo_bist_wr_en),
        .pktbuf_lo_bist_wr_addr  (pktbuf_lo_bist_wr_addr),
        .pktbuf_lo_bist_wr_data  (pktbuf_lo_bist_wr_data),
        .pktbuf_lo_rd_data       (pktbuf_lo_rd_data),
        .pktbuf_hi_bist_sel      (pktbuf_hi_bist_sel),
        .pktbuf_hi_bist_rd_en    (pktbuf_hi_bist_rd_en),
        .pktbuf_hi_bist_rd_addr  (pktbuf_hi_bist_rd_addr),
        .pktbuf_hi_bist_wr_en    (pktbuf_hi_bist_wr_en),
        .pktbuf_hi_bist_wr_addr  (pktbuf_hi_bist_wr_addr),
        .pktbuf_hi_bist_wr_data  (pktbuf_hi_bist_wr_data),
        .pktbuf_hi_rd_data       (pktbuf_hi_rd_data),
        .qctx_bist_sel           (qctx_bist_sel),
        .qctx_bist_en            (qctx_bist_en),
        .qctx_bist_we            (qctx_bist_we),
        .qctx_bist_addr          (qctx_bist_addr),
        .qctx_bist_wr_data       (qctx_bist_wr_data),
        .qctx_rd_data            (qctx_rd_data),
        .event_even_bist_sel     (event_even_bist_sel),
        .event_even_bist_en      (event_even_bist_en),
        .event_even_bist_we      (event_even_bist_we),
        .event_even_bist_addr    (event_even_bist_addr),
        .event_even_bist_wr_data (event_even_bist_wr_data),
        .event_even_rd_data      (event_even_rd_data),
        .event_odd_bist_sel      (event_odd_bist_sel),
        .event_odd_bist_en       (event_odd_bist_en),
        .event_odd_bist_we       (event_odd_bist_we),
        .event_odd_bist_addr     (event_odd_bist_addr),
        .event_odd_bist_wr_data  (event_odd_bist_wr_data),
        .event_odd_rd_data       (event_odd_rd_data),
        .kdesc_lo_bist_sel       (kdesc_lo_bist_sel),
        .kdesc_lo_bist_rd_en     (kdesc_lo_bist_rd_en),
        .kdesc_lo_bist_rd_addr   (kdesc_lo_bist_rd_addr),
        .kdesc_lo_bist_wr_en     (kdesc_lo_bist_wr_en),
        .kdesc_lo_bist_wr_addr   (kdesc_lo_bist_wr_addr),
        .kdesc_lo_bist_wr_data   (kdesc_lo_bist_wr_data),
        .kdesc_lo_rd_data        (kdesc_lo_rd_data),
        .kdesc_hi_bist_sel       (kdesc_hi_bist_sel),
        .kdesc_hi_bist_rd_en     (kdesc_hi_bist_rd_en),
        .kdesc_hi_bist_rd_addr   (kdesc_hi_bist_rd_addr),
        .kdesc_hi_bist_wr_en     (kdesc_hi_bist_wr_en),
        .kdesc_hi_bist_wr_addr   (kdesc_hi_bist_wr_addr),
        .kdesc_hi_bist_wr_data   (kdesc_hi_bist_wr_data),
        .kdesc_hi_rd_data        (kdesc_hi_rd_data),
        .retire_rec_bist_sel     (retire_rec_bist_sel),
        .retire_rec_bist_rd_en   (retire_rec_bist_rd_en),
        .retire_rec_bist_rd_addr (retire_rec_bist_rd_addr),
        .retire_rec_bist_wr_en   (retire_rec_bist_wr_en),
        .retire_rec_bist_wr_addr (retire_rec_bist_wr_addr),
        .retire_rec_bist_wr_data (retire_rec_bist_wr_data),
        .retire_rec_rd_data      (retire_rec_rd_data),
        .retire_cnt_bist_sel     (retire_cnt_bist_sel),
        .retire_cnt_bist_rd_en   (retire_cnt_bist_rd_en),
        .retire_cnt_bist_rd_addr (retire_cnt_bist_rd_addr),
        .retire_cnt_bist_wr_en   (retire_cnt_bist_wr_en),
        .retire_cnt_bist_wr_addr (retire_cnt_bist_wr_addr),
        .retire_cnt_bist_wr_data (retire_cnt_bist_wr_data),
        .retire_cnt_rd_data      (retire_cnt_rd_data)
    );

    // ------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------
    string macro_names [9] = '{"u_pktbuf_lo", "u_pktbuf_hi", "u_qctx", "u_event_even", "u_event_odd",
                               "u_kdesc_lo", "u_kdesc_hi", "u_retire_rec", "u_retire_cnt"};
    int    errors = 0;

    task automatic check(input bit condition, input string message);
        if (!condition) begin
            errors++;
            $display("ERROR at %0.3f ns: %s", $realtime, message);
        end
    endtask

    task automatic core_reset(input bit mode);
        @(negedge clk);
        rst_core_n = 1'b0;
        bist_mode = mode;
        #0.1;
        check(bist_done === 1'b0 && bist_fail === 1'b0, "BIST outputs not low at reset assertion");
        repeat (8) @(negedge clk);
        rst_core_n = 1'b1;
        repeat (3) @(negedge clk);
    endtask

    // Functional access through the wrappers with the BIST idle
    task automatic functional_check;
        logic [63:0] pattern;
        pattern = 64'h0123_4567_89AB_CDEF;

        // two-port: full write, masked write, read back
        @(negedge clk);
        fn_wr_en = 1'b1;
        fn_wr_addr = 8'd3;
        fn_wr_data = {192'd0, pattern};
        fn_wr_mask = '1;
        @(negedge clk);
        fn_wr_data = {192'd0, ~pattern};
        fn_wr_mask = 64'h0000_0000_FFFF_0000;
        @(negedge clk);
        fn_wr_en = 1'b0;
        fn_rd_en = 1'b1;
        fn_rd_addr = 7'd3;
        @(negedge clk);
        fn_rd_en = 1'b0;
        check(pktbuf_lo_rd_data === ((pattern & ~64'h0000_0000_FFFF_0000) | (~pattern & 64'h0000_0000_FFFF_0000)),
              "two-port masked write");
        check(retire_cnt_rd_data === pktbuf_lo_rd_data, "two-port 128x64 read back");

        // single-port: write then read
        @(negedge clk);
        fn_en = 1'b1;
        fn_we = 1'b1;
        fn_wr_addr = 8'd7;
        fn_wr_data = {~pattern, pattern, ~pattern, pattern};
        @(negedge clk);
        fn_we = 1'b0;
        @(negedge clk);
        fn_en = 1'b0;
        check(qctx_rd_data === {~pattern, pattern, ~pattern, pattern}, "single-port 64x256 read back");
        check(event_odd_rd_data === pattern, "single-port 256x64 read back");
    endtask

    string fault_name;
    bit    fault_given;
    logic [8:0]   expected_vector;

    initial begin
        fault_given = $value$plusargs("sram_fault=%s", fault_name);
        expected_vector = '0;
        for (int i = 0; i < 9; i++)
            if (fault_given && macro_names[i] == fault_name)
                expected_vector[i] = 1'b1;
        if (fault_given && expected_vector == 0)
            check(1'b0, {"no macro named ", fault_name});

        // functional mode: BIST stays idle
        core_reset(1'b0);
        functional_check();
        repeat (3000) @(negedge clk);
        check(bist_done === 1'b0 && bist_fail === 1'b0 && bist_fail_vector === 9'd0, "BIST active with bist_mode low");

        // BIST run
        core_reset(1'b1);
        fork
            begin
                wait (bist_done === 1'b1);
            end
            begin
                repeat (TIMEOUT_CYCLES) @(negedge clk);
                check(1'b0, "bist_done never rose");
            end
        join_any
        disable fork;
        $display("bist_done at %0.3f ns, fail %b, vector %b", $realtime, bist_fail, bist_fail_vector);
        check(bist_fail === (expected_vector != 0), "bist_fail differs from the expected result");
        check(bist_fail_vector === expected_vector, "fail vector differs from the expected one");

        // results hold until the next reset
        repeat (100) @(negedge clk);
        check(bist_done === 1'b1, "bist_done did not stay high");
        check(bist_fail === (expected_vector != 0), "bist_fail changed after the end");

        // outputs fall as soon as the reset is asserted
        core_reset(1'b0);
        check(bist_done === 1'b0 && bist_fail === 1'b0 && bist_fail_vector === 9'd0, "BIST result not cleared by reset");

        if (errors != 0)
            $fatal(1, "BENCH FAIL %0d errors", errors);
        $display("BENCH PASS");
        $finish;
    end

endmodule
