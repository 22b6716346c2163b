// ------------------------------------------------------------------
// hws_cfg_regs.v  Register file and core side of the crossing
// ------------------------------------------------------------------

module hws_cfg_regs #(
    parameter NUM_CORES = 64
) (
    input  wire        clk,
    input  wire        rst_n,

    // request toggle from the ring node, fields held until ack echoes it
    input  wire        req,
    input  wire        req_write,
    input  wire [15:0] req_address,
    input  wire [63:0] req_wdata,

    // echo of the toggle to the ring node, fields held until the next
    // access ends
    output wire        ack,
    output wire [63:0] ack_rdata,
    output wire        ack_error,

    // queue state
    output wire [5:0]  cfg_queue,
    output wire        cfg_ctrl_we,
    output wire [1:0]  cfg_ctrl_wdata,
    input  wire [1:0]  q_ctrl_rdata,
    input  wire [63:0] q_status_rdata,
    input  wire        q_ring_allowed,

    // queue context
    output wire        cfg_qctx_req,
    output wire        cfg_qctx_we,
    output wire        cfg_qctx_field,
    output wire [5:0]  cfg_qctx_queue,
    output wire [63:0] cfg_qctx_wdata,
    input  wire        cfg_qctx_ack,
    input  wire [63:0] cfg_qctx_rdata,

    // events
    output wire        cfg_event_req,
    output wire        cfg_event_we,
    output wire [8:0]  cfg_event_num,
    output wire [63:0] cfg_event_wdata,
    input  wire        cfg_event_ack,
    input  wire [63:0] cfg_event_rdata,
    input  wire        cfg_event_err,

    // status
    input  wire        sweep_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [8:0]  bist_fail_vector
);

    localparam [2:0] C_IDLE   = 3'd0;
    localparam [2:0] C_DECODE = 3'd1;
    localparam [2:0] C_SAMPLE = 3'd2;
    localparam [2:0] C_QCTX   = 3'd3;
    localparam [2:0] C_EVENT  = 3'd4;

    // Queue register offsets
    localparam [1:0] Q_CTRL   = 2'd0;
    localparam [1:0] Q_RING   = 2'd1;
    localparam [1:0] Q_FENCE  = 2'd2;
    localparam [1:0] Q_STATUS = 2'd3;

    localparam [63:0] RING_MASK  = 64'h000F_FFFF_FFFF_FFC0;
    localparam [63:0] FENCE_MASK = 64'h0000_FFFF_FFFF_FFF8;
    localparam [6:0]  CORE_COUNT = NUM_CORES;
    localparam [63:0] ID_VALUE   = {25'd0, CORE_COUNT, 16'h0001, 16'h4853};

    // ------------------------------------------------------------------
    // Request synchronizer
    // ------------------------------------------------------------------
    wire request_seen;

    hws_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_req_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (req),
        .data_out (request_seen)
    );

    // ------------------------------------------------------------------
    // Decode
    // ------------------------------------------------------------------
    reg  [2:0]  state;
    reg  [15:0] address;
    reg         write;
    reg  [63:0] wdata;

    wire        reg_id;
    wire        reg_status;
    wire        reg_queue;
    wire        reg_event;
    wire [1:0]  queue_reg;
    wire [3:0]  ring_size;
    wire        ring_size_ok;
    wire [63:0] qctx_mask;
    wire [63:0] status_value;

    assign reg_id       = address == 16'h0000;
    assign reg_status   = address == 16'h0001;
    assign reg_queue    = address[15:8] == 8'h01;
    assign reg_event    = address[15:9] == 7'h08;
    assign queue_reg    = address[1:0];
    assign ring_size    = wdata[51:48];
    assign ring_size_ok = (ring_size != 4'd0) & (ring_size <= 4'd12);
    assign qctx_mask    = address[1] ? FENCE_MASK : RING_MASK;
    assign status_value = {51'd0, bist_fail_vector, 1'b0, bist_fail, bist_done, sweep_busy};

    // ------------------------------------------------------------------
    // Access end
    // ------------------------------------------------------------------
    reg         finish;
    reg  [63:0] finish_data;
    reg         finish_error;

    always @(*) begin
        finish = 1'b0;
        finish_data = 64'd0;
        finish_error = 1'b0;
        case (state)
            C_DECODE: begin
                if (reg_id || reg_status) begin
                    finish = 1'b1;
                    finish_error = write;
                    if (!write)
                        finish_data = reg_id ? ID_VALUE : status_value;
                end else if (!reg_queue && !reg_event) begin
                    finish = 1'b1;
                    finish_error = 1'b1;
                end
            end

            C_SAMPLE: begin
                if (queue_reg == Q_CTRL) begin
                    finish = 1'b1;
                    if (!write)
                        finish_data = {62'd0, q_ctrl_rdata};
                end else if (queue_reg == Q_STATUS) begin
                    finish = 1'b1;
                    finish_error = write;
                    if (!write)
                        finish_data = q_status_rdata;
                end else if (queue_reg == Q_RING && write && !(q_ring_allowed && ring_size_ok)) begin
                    finish = 1'b1;
                    finish_error = 1'b1;
                end
            end

            C_QCTX: begin
                if (cfg_qctx_ack) begin
                    finish = 1'b1;
                    if (!write)
                        finish_data = cfg_qctx_rdata & qctx_mask;
                end
            end

            C_EVENT: begin
                if (cfg_event_ack) begin
                    finish = 1'b1;
                    finish_error = cfg_event_err;
                    if (!write && !cfg_event_err)
                        finish_data = cfg_event_rdata;
                end
            end

            default: begin
                finish = 1'b0;
            end
        endcase
    end

    // ------------------------------------------------------------------
    // Access sequence
    // ------------------------------------------------------------------
    reg         ack_out;
    reg  [63:0] ack_data_out;
    reg         ack_error_out;
    reg         ctrl_write;
    reg         qctx_request;
    reg         event_request;

    wire        request_new;

    assign request_new = request_seen != ack_out;

    always @(posedge clk) begin
        if (!rst_n) begin
            state <= C_IDLE;
            address <= 16'd0;
            write <= 1'b0;
            wdata <= 64'd0;
            ack_out <= 1'b0;
            ack_data_out <= 64'd0;
            ack_error_out <= 1'b0;
            ctrl_write <= 1'b0;
            qctx_request <= 1'b0;
            event_request <= 1'b0;
        end else begin
            ctrl_write <= 1'b0;

            case (state)
                C_IDLE: begin
                    if (request_new) begin
                        address <= req_address;
                        write <= req_write;
                        wdata <= req_wdata;
                        state <= C_DECODE;
                    end
                end

                C_DECODE: begin
                    if (reg_queue)
                        state <= C_SAMPLE;
                    if (reg_event) begin
                        event_request <= 1'b1;
                        state <= C_EVENT;
                    end
                end

                // Two cycles after the queue number was driven, so the
                // scheduler's registered status is valid
                C_SAMPLE: begin
                    if (queue_reg == Q_CTRL && write)
                        ctrl_write <= 1'b1;
                    if (queue_reg == Q_FENCE || (queue_reg == Q_RING && !finish)) begin
                        qctx_request <= 1'b1;
                        state <= C_QCTX;
                    end
                end

                C_QCTX: begin
                    if (cfg_qctx_ack)
                        qctx_request <= 1'b0;
                end

                C_EVENT: begin
                    if (cfg_event_ack)
                        event_request <= 1'b0;
                end

                default: begin
                end
            endcase

            // The echo flips on the edge that sets the response fields. An
            // access given up by a ring reset still completes and flips it.
            if (finish) begin
                ack_data_out <= finish_data;
                ack_error_out <= finish_error;
                ack_out <= ~ack_out;
                state <= C_IDLE;
            end
        end
    end

    // ------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------
    assign ack       = ack_out;
    assign ack_rdata = ack_data_out;
    assign ack_error = ack_error_out;

    assign cfg_queue      = address[7:2];
    assign cfg_ctrl_we    = ctrl_write;
    assign cfg_ctrl_wdata = wdata[1:0];

    assign cfg_qctx_req   = qctx_request;
    assign cfg_qctx_we    = write;
    assign cfg_qctx_field = address[1];
    assign cfg_qctx_queue = address[7:2];
    assign cfg_qctx_wdata = wdata & qctx_mask;

    assign cfg_event_req   = event_request;
    assign cfg_event_we    = write;
    assign cfg_event_num   = address[8:0];
    assign cfg_event_wdata = wdata;

endmodule
