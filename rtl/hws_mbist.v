// ------------------------------------------------------------------
// hws_mbist.v  March C- memory BIST over the nine macros
// ------------------------------------------------------------------

module hws_mbist (
    // control and result
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         bist_mode,
    output wire         bist_done,
    output wire         bist_fail,
    output wire [8:0]   bist_fail_vector,

    // u_pktbuf_lo
    output wire         pktbuf_lo_bist_sel,
    output wire         pktbuf_lo_bist_rd_en,
    output wire [5:0]   pktbuf_lo_bist_rd_addr,
    output wire         pktbuf_lo_bist_wr_en,
    output wire [5:0]   pktbuf_lo_bist_wr_addr,
    output wire [63:0]  pktbuf_lo_bist_wr_data,
    input  wire [63:0]  pktbuf_lo_rd_data,

    // u_pktbuf_hi
    output wire         pktbuf_hi_bist_sel,
    output wire         pktbuf_hi_bist_rd_en,
    output wire [5:0]   pktbuf_hi_bist_rd_addr,
    output wire         pktbuf_hi_bist_wr_en,
    output wire [5:0]   pktbuf_hi_bist_wr_addr,
    output wire [63:0]  pktbuf_hi_bist_wr_data,
    input  wire [63:0]  pktbuf_hi_rd_data,

    // u_qctx
    output wire         qctx_bist_sel,
    output wire         qctx_bist_en,
    output wire         qctx_bist_we,
    output wire [5:0]   qctx_bist_addr,
    output wire [255:0] qctx_bist_wr_data,
    input  wire [255:0] qctx_rd_data,

    // u_event_even
    output wire         event_even_bist_sel,
    output wire         event_even_bist_en,
    output wire         event_even_bist_we,
    output wire [7:0]   event_even_bist_addr,
    output wire [63:0]  event_even_bist_wr_data,
    input  wire [63:0]  event_even_rd_data,

    // u_event_odd
    output wire         event_odd_bist_sel,
    output wire         event_odd_bist_en,
    output wire         event_odd_bist_we,
    output wire [7:0]   event_odd_bist_addr,
    output wire [63:0]  event_odd_bist_wr_data,
    input  wire [63:0]  event_odd_rd_data,

    // u_kdesc_lo
    output wire         kdesc_lo_bist_sel,
    output wire         kdesc_lo_bist_rd_en,
    output wire [6:0]   kdesc_lo_bist_rd_addr,
    output wire         kdesc_lo_bist_wr_en,
    output wire [6:0]   kdesc_lo_bist_wr_addr,
    output wire [63:0]  kdesc_lo_bist_wr_data,
    input  wire [63:0]  kdesc_lo_rd_data,

    // u_kdesc_hi
    output wire         kdesc_hi_bist_sel,
    output wire         kdesc_hi_bist_rd_en,
    output wire [6:0]   kdesc_hi_bist_rd_addr,
    output wire         kdesc_hi_bist_wr_en,
    output wire [6:0]   kdesc_hi_bist_wr_addr,
    output wire [63:0]  kdesc_hi_bist_wr_data,
    input  wire [63:0]  kdesc_hi_rd_data,

    // u_retire_rec
    output wire         retire_rec_bist_sel,
    output wire         retire_rec_bist_rd_en,
    output wire [6:0]   retire_rec_bist_rd_addr,
    output wire         retire_rec_bist_wr_en,
    output wire [6:0]   retire_rec_bist_wr_addr,
    output wire [63:0]  retire_rec_bist_wr_data,
    input  wire [63:0]  retire_rec_rd_data,

    // u_retire_cnt
    output wire         retire_cnt_bist_sel,
    output wire         retire_cnt_bist_rd_en,
    output wire [6:0]   retire_cnt_bist_rd_addr,
    output wire         retire_cnt_bist_wr_en,
    output wire [6:0]   retire_cnt_bist_wr_addr,
    output wire [63:0]  retire_cnt_bist_wr_data,
    input  wire [63:0]  retire_cnt_rd_data
);

    // ------------------------------------------------------------------
    // Mode register and engine clock
    // ------------------------------------------------------------------
    reg  bist_mode_seen;
    wire engine_clk;
    wire engine_clk_enable;

    always @(posedge clk) begin
        if (!rst_n)
            bist_mode_seen <= 1'b0;
        else
            bist_mode_seen <= bist_mode;
    end

    // The engines are also clocked during reset so that their registers
    // reset while bist_mode is low.
    assign engine_clk_enable = bist_mode_seen | ~rst_n;

    hws_clock_gate u_engine_clock_gate (
        .clk         (clk),
        .enable      (engine_clk_enable),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // ------------------------------------------------------------------
    // Sequencers, one for each macro depth
    // ------------------------------------------------------------------
    wire         depth64_read;
    wire         depth64_write;
    wire [5:0]   depth64_addr;
    wire         depth64_data;
    wire         depth64_check_valid;
    wire         depth64_check_value;
    wire         depth64_done;

    wire         depth128_read;
    wire         depth128_write;
    wire [6:0]   depth128_addr;
    wire         depth128_data;
    wire         depth128_check_valid;
    wire         depth128_check_value;
    wire         depth128_done;

    wire         depth256_read;
    wire         depth256_write;
    wire [7:0]   depth256_addr;
    wire         depth256_data;
    wire         depth256_check_valid;
    wire         depth256_check_value;
    wire         depth256_done;

    hws_mbist_engine #(
        .ADDR_WIDTH (6)
    ) u_engine_depth64 (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .start       (bist_mode_seen),
        .mem_read    (depth64_read),
        .mem_write   (depth64_write),
        .mem_addr    (depth64_addr),
        .mem_data    (depth64_data),
        .check_valid (depth64_check_valid),
        .check_value (depth64_check_value),
        .done        (depth64_done)
    );

    hws_mbist_engine #(
        .ADDR_WIDTH (7)
    ) u_engine_depth128 (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .start       (bist_mode_seen),
        .mem_read    (depth128_read),
        .mem_write   (depth128_write),
        .mem_addr    (depth128_addr),
        .mem_data    (depth128_data),
        .check_valid (depth128_check_valid),
        .check_value (depth128_check_value),
        .done        (depth128_done)
    );

    hws_mbist_engine #(
        .ADDR_WIDTH (8)
    ) u_engine_depth256 (
        .clk         (engine_clk),
        .rst_n       (rst_n),
        .start       (bist_mode_seen),
        .mem_read    (depth256_read),
        .mem_write   (depth256_write),
        .mem_addr    (depth256_addr),
        .mem_data    (depth256_data),
        .check_valid (depth256_check_valid),
        .check_value (depth256_check_value),
        .done        (depth256_done)
    );

    // ------------------------------------------------------------------
    // Macro ports
    // ------------------------------------------------------------------
    // u_pktbuf_lo
    assign pktbuf_lo_bist_sel     = bist_mode_seen;
    assign pktbuf_lo_bist_rd_en   = depth64_read;
    assign pktbuf_lo_bist_rd_addr = depth64_addr;
    assign pktbuf_lo_bist_wr_en   = depth64_write;
    assign pktbuf_lo_bist_wr_addr = depth64_addr;
    assign pktbuf_lo_bist_wr_data = {64{depth64_data}};

    // u_pktbuf_hi
    assign pktbuf_hi_bist_sel     = bist_mode_seen;
    assign pktbuf_hi_bist_rd_en   = depth64_read;
    assign pktbuf_hi_bist_rd_addr = depth64_addr;
    assign pktbuf_hi_bist_wr_en   = depth64_write;
    assign pktbuf_hi_bist_wr_addr = depth64_addr;
    assign pktbuf_hi_bist_wr_data = {64{depth64_data}};

    // u_qctx
    assign qctx_bist_sel     = bist_mode_seen;
    assign qctx_bist_en      = depth64_read | depth64_write;
    assign qctx_bist_we      = depth64_write;
    assign qctx_bist_addr    = depth64_addr;
    assign qctx_bist_wr_data = {256{depth64_data}};

    // u_event_even
    assign event_even_bist_sel     = bist_mode_seen;
    assign event_even_bist_en      = depth256_read | depth256_write;
    assign event_even_bist_we      = depth256_write;
    assign event_even_bist_addr    = depth256_addr;
    assign event_even_bist_wr_data = {64{depth256_data}};

    // u_event_odd
    assign event_odd_bist_sel     = bist_mode_seen;
    assign event_odd_bist_en      = depth256_read | depth256_write;
    assign event_odd_bist_we      = depth256_write;
    assign event_odd_bist_addr    = depth256_addr;
    assign event_odd_bist_wr_data = {64{depth256_data}};

    // u_kdesc_lo
    assign kdesc_lo_bist_sel     = bist_mode_seen;
    assign kdesc_lo_bist_rd_en   = depth128_read;
    assign kdesc_lo_bist_rd_addr = depth128_addr;
    assign kdesc_lo_bist_wr_en   = depth128_write;
    assign kdesc_lo_bist_wr_addr = depth128_addr;
    assign kdesc_lo_bist_wr_data = {64{depth128_data}};

    // u_kdesc_hi
    assign kdesc_hi_bist_sel     = bist_mode_seen;
    assign kdesc_hi_bist_rd_en   = depth128_read;
    assign kdesc_hi_bist_rd_addr = depth128_addr;
    assign kdesc_hi_bist_wr_en   = depth128_write;
    assign kdesc_hi_bist_wr_addr = depth128_addr;
    assign kdesc_hi_bist_wr_data = {64{depth128_data}};

    // u_retire_rec
    assign retire_rec_bist_sel     = bist_mode_seen;
    assign retire_rec_bist_rd_en   = depth128_read;
    assign retire_rec_bist_rd_addr = depth128_addr;
    assign retire_rec_bist_wr_en   = depth128_write;
    assign retire_rec_bist_wr_addr = depth128_addr;
    assign retire_rec_bist_wr_data = {64{depth128_data}};

    // u_retire_cnt
    assign retire_cnt_bist_sel     = bist_mode_seen;
    assign retire_cnt_bist_rd_en   = depth128_read;
    assign retire_cnt_bist_rd_addr = depth128_addr;
    assign retire_cnt_bist_wr_en   = depth128_write;
    assign retire_cnt_bist_wr_addr = depth128_addr;
    assign retire_cnt_bist_wr_data = {64{depth128_data}};

    // ------------------------------------------------------------------
    // Compare
    // ------------------------------------------------------------------
    wire [8:0] mismatch;
    wire [8:0] check_valid;
    reg  [8:0] macro_fail;

    assign mismatch[0] = |(pktbuf_lo_rd_data ^ {64{depth64_check_value}});
    assign mismatch[1] = |(pktbuf_hi_rd_data ^ {64{depth64_check_value}});
    assign mismatch[2] = |(qctx_rd_data ^ {256{depth64_check_value}});
    assign mismatch[3] = |(event_even_rd_data ^ {64{depth256_check_value}});
    assign mismatch[4] = |(event_odd_rd_data ^ {64{depth256_check_value}});
    assign mismatch[5] = |(kdesc_lo_rd_data ^ {64{depth128_check_value}});
    assign mismatch[6] = |(kdesc_hi_rd_data ^ {64{depth128_check_value}});
    assign mismatch[7] = |(retire_rec_rd_data ^ {64{depth128_check_value}});
    assign mismatch[8] = |(retire_cnt_rd_data ^ {64{depth128_check_value}});

    assign check_valid[0] = depth64_check_valid;
    assign check_valid[1] = depth64_check_valid;
    assign check_valid[2] = depth64_check_valid;
    assign check_valid[3] = depth256_check_valid;
    assign check_valid[4] = depth256_check_valid;
    assign check_valid[5] = depth128_check_valid;
    assign check_valid[6] = depth128_check_valid;
    assign check_valid[7] = depth128_check_valid;
    assign check_valid[8] = depth128_check_valid;

    always @(posedge engine_clk) begin
        if (!rst_n)
            macro_fail <= 9'd0;
        else
            macro_fail <= macro_fail | (check_valid & mismatch);
    end

    // ------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------
    reg all_done;
    reg any_fail;

    always @(posedge clk) begin
        if (!rst_n) begin
            all_done <= 1'b0;
            any_fail <= 1'b0;
        end else begin
            all_done <= depth64_done & depth128_done & depth256_done;
            any_fail <= |macro_fail;
        end
    end

    // Outputs fall as soon as the core reset is asserted
    assign bist_done        = all_done & rst_n;
    assign bist_fail        = any_fail & rst_n;
    assign bist_fail_vector = macro_fail;

endmodule
