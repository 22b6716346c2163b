// ------------------------------------------------------------------
// ring_pair.v  Ring node and register file joined for the proofs
// ------------------------------------------------------------------

// The two are joined as at the top level, and every other neighbour is
// left free.  Both clocks are free as well, under the one relation that
// the block's reset derivation takes for granted: clk_core rises at least
// twice between two rising edges of clk_ring.
module hws_ring_pair (
    input  wire        clk_core,
    input  wire        clk_ring,
    input  wire        rst_core_n,
    input  wire        rst_ring_n,

    input  wire [7:0]  ring_in,
    input  wire        ring_in_frame,
    output wire [7:0]  ring_out,
    output wire        ring_out_frame,

    output wire [5:0]  cfg_queue,
    output wire        cfg_ctrl_we,
    output wire [1:0]  cfg_ctrl_wdata,
    input  wire [1:0]  q_ctrl_rdata,
    input  wire [63:0] q_status_rdata,
    input  wire        q_ring_allowed,

    output wire        cfg_qctx_req,
    output wire        cfg_qctx_we,
    output wire        cfg_qctx_field,
    output wire [5:0]  cfg_qctx_queue,
    output wire [63:0] cfg_qctx_wdata,
    input  wire        cfg_qctx_ack,
    input  wire [63:0] cfg_qctx_rdata,

    output wire        cfg_event_req,
    output wire        cfg_event_we,
    output wire [8:0]  cfg_event_num,
    output wire [63:0] cfg_event_wdata,
    input  wire        cfg_event_ack,
    input  wire [63:0] cfg_event_rdata,
    input  wire        cfg_event_err,

    input  wire        sweep_busy,
    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [8:0]  bist_fail_vector
);

    wire        ring_req;
    wire        ring_req_write;
    wire [15:0] ring_req_address;
    wire [63:0] ring_req_wdata;
    wire        ring_ack;
    wire [63:0] ring_ack_rdata;
    wire        ring_ack_error;

    hws_cfg_ring u_cfg_ring (
        .clk            (clk_ring),
        .rst_n          (rst_ring_n),
        .core_rst_n     (rst_core_n),
        .ring_in        (ring_in),
        .ring_in_frame  (ring_in_frame),
        .ring_out       (ring_out),
        .ring_out_frame (ring_out_frame),
        .req            (ring_req),
        .req_write      (ring_req_write),
        .req_address    (ring_req_address),
        .req_wdata      (ring_req_wdata),
        .ack            (ring_ack),
        .ack_rdata      (ring_ack_rdata),
        .ack_error      (ring_ack_error)
    );

    hws_cfg_regs #(
        .NUM_CORES (48)
    ) u_cfg_regs (
        .clk              (clk_core),
        .rst_n            (rst_core_n),
        .req              (ring_req),
        .req_write        (ring_req_write),
        .req_address      (ring_req_address),
        .req_wdata        (ring_req_wdata),
        .ack              (ring_ack),
        .ack_rdata        (ring_ack_rdata),
        .ack_error        (ring_ack_error),
        .cfg_queue        (cfg_queue),
        .cfg_ctrl_we      (cfg_ctrl_we),
        .cfg_ctrl_wdata   (cfg_ctrl_wdata),
        .q_ctrl_rdata     (q_ctrl_rdata),
        .q_status_rdata   (q_status_rdata),
        .q_ring_allowed   (q_ring_allowed),
        .cfg_qctx_req     (cfg_qctx_req),
        .cfg_qctx_we      (cfg_qctx_we),
        .cfg_qctx_field   (cfg_qctx_field),
        .cfg_qctx_queue   (cfg_qctx_queue),
        .cfg_qctx_wdata   (cfg_qctx_wdata),
        .cfg_qctx_ack     (cfg_qctx_ack),
        .cfg_qctx_rdata   (cfg_qctx_rdata),
        .cfg_event_req    (cfg_event_req),
        .cfg_event_we     (cfg_event_we),
        .cfg_event_num    (cfg_event_num),
        .cfg_event_wdata  (cfg_event_wdata),
        .cfg_event_ack    (cfg_event_ack),
        .cfg_event_rdata  (cfg_event_rdata),
        .cfg_event_err    (cfg_event_err),
        .sweep_busy       (sweep_busy),
        .bist_done        (bist_done),
        .bist_fail        (bist_fail),
        .bist_fail_vector (bist_fail_vector)
    );

    // ================================================================
    // Clock relation
    // ================================================================
    // A core edge in the same step as a ring edge is not counted, so the
    // two edges between ring edges lie strictly inside the ring period.
    reg       core_was;
    reg       ring_was;
    reg [1:0] core_edges;

    wire      core_rise = clk_core & ~core_was;
    wire      ring_rise = clk_ring & ~ring_was;

    always @($global_clock) begin
        core_was <= clk_core;
        ring_was <= clk_ring;
        if (ring_rise)
            core_edges <= 2'd0;
        else if (core_rise && core_edges != 2'd3)
            core_edges <= core_edges + 2'd1;
    end

    always @(*) begin
        if (ring_rise)
            assume (core_edges >= 2'd2);
    end

endmodule
