// ------------------------------------------------------------------
// hws_qctx.v  Queue context read-merge-write unit
// ------------------------------------------------------------------

module hws_qctx (
    input  wire          clk,
    input  wire          rst_n,

    // queue context macro
    output wire          qctx_en,
    output wire          qctx_we,
    output wire [5:0]    qctx_addr,
    output wire [255:0]  qctx_wr_data,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]  qctx_rd_data,
    /* verilator lint_on UNUSEDSIGNAL */

    // scheduler reads
    input  wire          ctx_fetch_req,
    input  wire [5:0]    ctx_fetch_queue,
    output wire          ctx_fetch_gnt,
    output reg           ctx_fetch_rvalid,
    input  wire          ctx_recheck_req,
    input  wire [5:0]    ctx_recheck_queue,
    output wire          ctx_recheck_gnt,
    output reg           ctx_recheck_rvalid,
    output wire [63:0]   ctx_recheck_wait,

    // wait value writes from the parser
    input  wire          ctx_wait_req,
    input  wire [5:0]    ctx_wait_queue,
    input  wire [63:0]   ctx_wait_value,
    output wire          ctx_wait_gnt,

    // fence address reads from retire
    input  wire          retire_qctx_req,
    input  wire [5:0]    retire_qctx_queue,
    output wire          retire_qctx_gnt,
    output reg           retire_qctx_rvalid,

    // row of the last read, one bus for every reader
    output wire [255:0]  qctx_rd_row,

    // configuration
    input  wire          cfg_qctx_req,
    input  wire          cfg_qctx_we,
    input  wire          cfg_qctx_field,
    input  wire [5:0]    cfg_qctx_queue,
    input  wire [63:0]   cfg_qctx_wdata,
    output reg           cfg_qctx_ack,
    output reg  [63:0]   cfg_qctx_rdata
);

    localparam FIELD_RING  = 2'd0;
    localparam FIELD_FENCE = 2'd1;
    localparam FIELD_WAIT  = 2'd2;

    // ------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------
    // Every write is a read of the row on one edge and the merged write on
    // the next, with nothing between them. A later read of the row therefore
    // always finds the merged value in the macro, and no row is held here.
    reg          write_pending;
    reg  [5:0]   write_queue;
    reg  [1:0]   write_field;
    reg  [63:0]  write_value;
    reg          write_for_cfg;
    reg          cfg_busy;

    wire         port_free    = ~write_pending;
    wire         cfg_take     = port_free & cfg_qctx_req & ~cfg_busy & ~cfg_qctx_ack;
    wire         wait_take    = port_free & ~cfg_take & ctx_wait_req;
    wire         retire_take  = port_free & ~cfg_take & ~ctx_wait_req & retire_qctx_req;
    wire         recheck_take = port_free & ~cfg_take & ~ctx_wait_req & ~retire_qctx_req
                              & ctx_recheck_req;
    wire         fetch_take   = port_free & ~cfg_take & ~ctx_wait_req & ~retire_qctx_req
                              & ~ctx_recheck_req & ctx_fetch_req;
    wire         read_take    = cfg_take | wait_take | retire_take | recheck_take | fetch_take;

    assign ctx_fetch_gnt   = fetch_take;
    assign ctx_recheck_gnt = recheck_take;
    assign ctx_wait_gnt    = wait_take;
    assign retire_qctx_gnt = retire_take;

    // ------------------------------------------------------------------
    // Macro port
    // ------------------------------------------------------------------
    assign qctx_en = write_pending | read_take;
    assign qctx_we = write_pending;

    assign qctx_addr = write_pending ? write_queue
                     : cfg_take      ? cfg_qctx_queue
                     : wait_take     ? ctx_wait_queue
                     : retire_take   ? retire_qctx_queue
                     : recheck_take  ? ctx_recheck_queue
                     :                 ctx_fetch_queue;

    // merge into the row read on the previous edge
    wire [45:0]  merged_ring  = (write_field == FIELD_RING)  ? {write_value[51:48], write_value[47:6]}
                                                             : qctx_rd_data[45:0];
    wire [44:0]  merged_fence = (write_field == FIELD_FENCE) ? write_value[47:3]
                                                             : qctx_rd_data[108:64];
    wire [63:0]  merged_wait  = (write_field == FIELD_WAIT)  ? write_value
                                                             : qctx_rd_data[191:128];

    assign qctx_wr_data = {64'd0, merged_wait, 19'd0, merged_fence, 18'd0, merged_ring};

    // ------------------------------------------------------------------
    // Read-merge-write sequence
    // ------------------------------------------------------------------
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_queue   <= 6'd0;
            write_field   <= FIELD_RING;
            write_value   <= 64'd0;
            write_for_cfg <= 1'b0;
        end else begin
            write_pending <= (cfg_take & cfg_qctx_we) | wait_take;
            if (cfg_take) begin
                write_queue   <= cfg_qctx_queue;
                write_field   <= cfg_qctx_field ? FIELD_FENCE : FIELD_RING;
                write_value   <= cfg_qctx_wdata;
                write_for_cfg <= 1'b1;
            end else if (wait_take) begin
                write_queue   <= ctx_wait_queue;
                write_field   <= FIELD_WAIT;
                write_value   <= ctx_wait_value;
                write_for_cfg <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Read results
    // ------------------------------------------------------------------
    reg          fetch_owner;
    reg          retire_owner;
    reg          cfg_read_owner;
    reg          cfg_read_fence;
    reg          row_load;
    reg  [45:0]  row_ring;
    reg  [44:0]  row_fence;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_owner        <= 1'b0;
            retire_owner       <= 1'b0;
            cfg_read_owner     <= 1'b0;
            cfg_read_fence     <= 1'b0;
            row_load           <= 1'b0;
            ctx_fetch_rvalid   <= 1'b0;
            ctx_recheck_rvalid <= 1'b0;
            retire_qctx_rvalid <= 1'b0;
            row_ring           <= 46'd0;
            row_fence          <= 45'd0;
        end else begin
            fetch_owner        <= fetch_take;
            retire_owner       <= retire_take;
            cfg_read_owner     <= cfg_take & ~cfg_qctx_we;
            cfg_read_fence     <= cfg_qctx_field;
            row_load           <= fetch_take | retire_take;
            ctx_fetch_rvalid   <= fetch_owner;
            ctx_recheck_rvalid <= recheck_take;
            retire_qctx_rvalid <= retire_owner;
            if (row_load) begin
                row_ring  <= qctx_rd_data[45:0];
                row_fence <= qctx_rd_data[108:64];
            end
        end
    end

    assign qctx_rd_row = {128'd0, 19'd0, row_fence, 18'd0, row_ring};

    // A re-check takes its wait value straight from the macro in the cycle
    // after the read, one edge ahead of the registered row, so that its
    // compare is registered on the edge that the row would load.
    assign ctx_recheck_wait = qctx_rd_data[191:128];

    // ------------------------------------------------------------------
    // Configuration access
    // ------------------------------------------------------------------
    // The request stays high through the ack cycle, so it is not taken again
    // until the ack has gone.
    wire         cfg_write_done = write_pending & write_for_cfg;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_busy       <= 1'b0;
            cfg_qctx_ack   <= 1'b0;
            cfg_qctx_rdata <= 64'd0;
        end else begin
            cfg_qctx_ack <= cfg_write_done | cfg_read_owner;
            if (cfg_take) begin
                cfg_busy <= 1'b1;
            end else if (cfg_write_done | cfg_read_owner) begin
                cfg_busy <= 1'b0;
            end
            if (cfg_read_owner) begin
                if (cfg_read_fence) begin
                    cfg_qctx_rdata <= {16'd0, qctx_rd_data[108:64], 3'd0};
                end else begin
                    cfg_qctx_rdata <= {12'd0, qctx_rd_data[45:42], qctx_rd_data[41:0], 6'd0};
                end
            end else if (cfg_write_done) begin
                cfg_qctx_rdata <= 64'd0;
            end
        end
    end

endmodule
