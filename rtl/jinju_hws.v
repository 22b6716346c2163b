// ------------------------------------------------------------------
// jinju_hws.v  Jinju-HWS top level
// ------------------------------------------------------------------

module jinju_hws #(
    parameter NUM_CORES = 48
) (
    // clocks and resets
    input  wire         clk_core,
    input  wire         clk_ring,
    input  wire         rst_core_n,
    input  wire         rst_ring_n,

    // doorbells
    input  wire         db_valid,
    output wire         db_ready,
    input  wire [63:0]  db_data,

    // AXI4 manager, read address
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [47:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    output wire [2:0]   m_axi_arsize,
    output wire [1:0]   m_axi_arburst,
    output wire [3:0]   m_axi_arid,

    // AXI4 manager, read data
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [127:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,
    input  wire [3:0]   m_axi_rid,

    // AXI4 manager, write address
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [47:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire [3:0]   m_axi_awid,

    // AXI4 manager, write data
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    output wire [127:0] m_axi_wdata,
    output wire [15:0]  m_axi_wstrb,
    output wire         m_axi_wlast,

    // AXI4 manager, write response
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    input  wire [1:0]   m_axi_bresp,
    input  wire [3:0]   m_axi_bid,

    // dispatch to the cores
    output wire         disp_valid,
    output wire [6:0]   disp_core,
    output wire [127:0] disp_desc,
    input  wire         disp_credit,

    // completions from the cores
    input  wire         cmpl_valid,
    output wire         cmpl_ready,
    input  wire [31:0]  cmpl_data,

    // configuration ring
    input  wire [7:0]   ring_in,
    input  wire         ring_in_frame,
    output wire [7:0]   ring_out,
    output wire         ring_out_frame,

    // test
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out,
    input  wire         bist_mode,
    output wire         bist_done,
    output wire         bist_fail
);

    // ------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------

    wire rst_core_sync_n;
    wire rst_ring_sync_n;

    hws_reset_sync u_rst_core_sync (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_sync_n)
    );

    hws_reset_sync u_rst_ring_sync (
        .clk       (clk_ring),
        .rst_in_n  (rst_ring_n),
        .test_mode (test_mode),
        .rst_out_n (rst_ring_sync_n)
    );

    // port-edge reset copies, one beside each edge's port registers
    wire rst_south_disp_n;
    wire rst_south_cmpl_n;
    wire rst_north_axi_n;
    wire rst_north_db_n;

    hws_edge_reset u_disp_edge_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .rst_sync_n (rst_core_sync_n),
        .test_mode  (test_mode),
        .rst_edge_n (rst_south_disp_n)
    );

    hws_edge_reset u_cmpl_edge_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .rst_sync_n (rst_core_sync_n),
        .test_mode  (test_mode),
        .rst_edge_n (rst_south_cmpl_n)
    );

    hws_edge_reset u_axi_edge_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .rst_sync_n (rst_core_sync_n),
        .test_mode  (test_mode),
        .rst_edge_n (rst_north_axi_n)
    );

    hws_edge_reset u_db_edge_reset (
        .clk        (clk_core),
        .rst_in_n   (rst_core_n),
        .rst_sync_n (rst_core_sync_n),
        .test_mode  (test_mode),
        .rst_edge_n (rst_north_db_n)
    );

    // scan chains are stitched after placement
    assign scan_out = 16'd0;

    // ------------------------------------------------------------------
    // Internal nets
    // ------------------------------------------------------------------

    // doorbell to scheduler
    wire [64*13-1:0] db_write_index;

    // scheduler to fetch
    wire             fetch_valid;
    wire             fetch_ready;
    wire [5:0]       fetch_queue;
    wire [12:0]      fetch_index;
    wire [47:6]      fetch_addr;

    // fetch to packet buffer
    wire             slot_available;
    wire             request_valid;
    wire [5:0]       request_queue;
    wire [12:0]      request_index;
    wire             beat_valid;
    wire [1:0]       beat_row;
    wire [127:0]     beat_data;
    wire             beat_error;

    // packet buffer to parser
    wire             pkt_valid;
    wire [3:0]       pkt_slot;
    wire [5:0]       pkt_queue;
    wire [12:0]      pkt_index;
    wire             pkt_error;
    wire             pkt_pop;

    // packet buffer memory
    wire             pktbuf_wr_en;
    wire [5:0]       pktbuf_wr_addr;
    wire [127:0]     pktbuf_wr_data;
    wire             pktbuf_rd_en;
    wire [5:0]       pktbuf_rd_addr;
    wire [127:0]     pktbuf_rd_data;

    // kernel descriptor memory
    wire             kdesc_wr_en;
    wire [6:0]       kdesc_wr_addr;
    wire [127:0]     kdesc_wr_data;
    wire             kdesc_rd_en;
    wire [6:0]       kdesc_rd_addr;
    wire [127:0]     kdesc_rd_data;
    wire             kdesc_lo_wr_en;
    wire [6:0]       kdesc_lo_wr_addr;
    wire [63:0]      kdesc_lo_wr_data;
    wire [63:0]      kdesc_lo_wr_mask;
    wire             kdesc_lo_rd_en;
    wire [6:0]       kdesc_lo_rd_addr;
    wire [63:0]      kdesc_lo_rd_data;
    wire             kdesc_hi_wr_en;
    wire [6:0]       kdesc_hi_wr_addr;
    wire [63:0]      kdesc_hi_wr_data;
    wire [63:0]      kdesc_hi_wr_mask;
    wire             kdesc_hi_rd_en;
    wire [6:0]       kdesc_hi_rd_addr;
    wire [63:0]      kdesc_hi_rd_data;

    // retire record and counter memories
    wire             rec_wr_en;
    wire [6:0]       rec_wr_addr;
    wire [63:0]      rec_wr_data;
    wire             rec_rd_en;
    wire [6:0]       rec_rd_addr;
    wire [63:0]      rec_rd_data;
    wire             cnt_rd_en;
    wire [6:0]       cnt_rd_addr;
    wire [63:0]      cnt_rd_data;
    wire             cnt_wr_en;
    wire [6:0]       cnt_wr_addr;
    wire [63:0]      cnt_wr_data;
    wire [63:0]      cnt_wr_mask;

    // queue context memory
    wire             qctx_en;
    wire             qctx_we;
    wire [5:0]       qctx_addr;
    wire [255:0]     qctx_wr_data;
    wire [255:0]     qctx_rd_data;

    // event memories
    wire             event_even_en;
    wire             event_even_we;
    wire [7:0]       event_even_addr;
    wire [63:0]      event_even_wr_data;
    wire [63:0]      event_even_rd_data;
    wire             event_odd_en;
    wire             event_odd_we;
    wire [7:0]       event_odd_addr;
    wire [63:0]      event_odd_wr_data;
    wire [63:0]      event_odd_rd_data;

    // launch to grid
    wire             launch_valid;
    wire             launch_ready;
    wire [6:0]       launch_slot;

    // grid to occupancy and dispatch
    wire [5:0]       fit_waves;
    wire [11:0]      fit_regs;
    wire [11:0]      fit_lds;
    wire             workgroup_valid;
    wire [15:0]      workgroup_x;
    wire [15:0]      workgroup_y;
    wire [15:0]      workgroup_z;
    wire [6:0]       workgroup_slot;
    wire [5:0]       workgroup_waves;
    wire [11:0]      workgroup_regs;
    wire [11:0]      workgroup_lds;
    wire [41:0]      workgroup_address;
    wire             dispatch;
    wire [6:0]       dispatch_core;
    wire             credit_available;

    // retire to occupancy
    wire             rel_valid;
    wire [6:0]       rel_core;
    wire [5:0]       rel_waves;
    wire [11:0]      rel_regs;
    wire [11:0]      rel_lds;

    // parser and retire
    wire             entry_valid;
    wire [6:0]       entry_slot;
    wire [5:0]       entry_queue;
    wire [8:0]       entry_event;
    wire             entry_done;
    wire             free_valid;
    wire [6:0]       free_slot;

    // retire and events
    wire             inc_valid;
    wire             inc_ready;
    wire [8:0]       inc_event;
    wire             inc_rvalid;
    wire [63:0]      inc_rvalue;

    // retire and queue context
    wire             retire_qctx_req;
    wire [5:0]       retire_qctx_queue;
    wire             retire_qctx_gnt;
    wire             retire_qctx_rvalid;
    wire [255:0]     qctx_rd_row;
    wire [63:0]      fence_wb_enable;
    wire [63:0]      queue_unretired;
    wire             wr_error_valid;
    wire [5:0]       wr_error_queue;

    // event checks and wake
    wire             parser_chk_valid;
    wire             parser_chk_ready;
    wire [8:0]       parser_chk_event;
    wire [5:0]       parser_chk_tag;
    wire             parser_chk_rvalid;
    wire [5:0]       parser_chk_rtag;
    wire [63:0]      parser_chk_rvalue;
    wire             sched_chk_valid;
    wire             sched_chk_ready;
    wire [8:0]       sched_chk_event;
    wire [5:0]       sched_chk_tag;
    wire             sched_chk_rvalid;
    wire [5:0]       sched_chk_rtag;
    wire [63:0]      sched_chk_rvalue;
    wire             wake_valid;
    wire [8:0]       wake_event;
    wire [63:0]      wake_value;

    // scheduler, queue context and parser
    wire              ctx_fetch_req;
    wire [5:0]        ctx_fetch_queue;
    wire              ctx_fetch_gnt;
    wire              ctx_fetch_rvalid;
    wire              ctx_recheck_req;
    wire [5:0]        ctx_recheck_queue;
    wire              ctx_recheck_gnt;
    wire              ctx_recheck_rvalid;
    wire [63:0]       ctx_recheck_wait;
    wire [63:0]       queue_blocked;
    wire [63:0]       queue_stopped;
    wire [63:0]       queue_skip;
    wire              parse_done;
    wire [5:0]        parse_queue;
    wire [12:0]       parse_index;
    wire [1:0]        parse_outcome;
    wire [2:0]        parse_error;
    wire [6:0]        parse_slot;
    wire              hold_pending_valid;
    wire [5:0]        hold_pending_queue;
    wire              fence_met;
    wire              fence_unmet;
    wire [63:0]       fence_wait_value;
    wire              parse_launch_valid;
    wire [6:0]        parse_launch_slot;
    wire              parse_launch_ready;
    wire              ctx_wait_req;
    wire [5:0]        ctx_wait_queue;
    wire [63:0]       ctx_wait_value;
    wire              ctx_wait_gnt;

    // configuration crossing
    wire             ring_req;
    wire             ring_req_write;
    wire [15:0]      ring_req_address;
    wire [63:0]      ring_req_wdata;
    wire             ring_ack;
    wire [63:0]      ring_ack_rdata;
    wire             ring_ack_error;

    // configuration to units
    wire [5:0]       cfg_queue;
    wire             cfg_ctrl_we;
    wire [1:0]       cfg_ctrl_wdata;
    wire [1:0]       q_ctrl_rdata;
    wire [63:0]      q_status_rdata;
    wire             q_ring_allowed;
    wire             cfg_qctx_req;
    wire             cfg_qctx_we;
    wire             cfg_qctx_field;
    wire [5:0]       cfg_qctx_queue;
    wire [63:0]      cfg_qctx_wdata;
    wire             cfg_qctx_ack;
    wire [63:0]      cfg_qctx_rdata;
    wire             cfg_event_req;
    wire             cfg_event_we;
    wire [8:0]       cfg_event_num;
    wire [63:0]      cfg_event_wdata;
    wire             cfg_event_ack;
    wire [63:0]      cfg_event_rdata;
    wire             cfg_event_err;
    wire             sweep_busy;

    // memory test
    wire [8:0]       bist_fail_vector;
    wire             pktbuf_lo_bist_sel;
    wire             pktbuf_lo_bist_rd_en;
    wire [5:0]       pktbuf_lo_bist_rd_addr;
    wire             pktbuf_lo_bist_wr_en;
    wire [5:0]       pktbuf_lo_bist_wr_addr;
    wire [63:0]      pktbuf_lo_bist_wr_data;
    wire             pktbuf_hi_bist_sel;
    wire             pktbuf_hi_bist_rd_en;
    wire [5:0]       pktbuf_hi_bist_rd_addr;
    wire             pktbuf_hi_bist_wr_en;
    wire [5:0]       pktbuf_hi_bist_wr_addr;
    wire [63:0]      pktbuf_hi_bist_wr_data;
    wire             qctx_bist_sel;
    wire             qctx_bist_en;
    wire             qctx_bist_we;
    wire [5:0]       qctx_bist_addr;
    wire [255:0]     qctx_bist_wr_data;
    wire             event_even_bist_sel;
    wire             event_even_bist_en;
    wire             event_even_bist_we;
    wire [7:0]       event_even_bist_addr;
    wire [63:0]      event_even_bist_wr_data;
    wire             event_odd_bist_sel;
    wire             event_odd_bist_en;
    wire             event_odd_bist_we;
    wire [7:0]       event_odd_bist_addr;
    wire [63:0]      event_odd_bist_wr_data;
    wire             kdesc_lo_bist_sel;
    wire             kdesc_lo_bist_rd_en;
    wire [6:0]       kdesc_lo_bist_rd_addr;
    wire             kdesc_lo_bist_wr_en;
    wire [6:0]       kdesc_lo_bist_wr_addr;
    wire [63:0]      kdesc_lo_bist_wr_data;
    wire             kdesc_hi_bist_sel;
    wire             kdesc_hi_bist_rd_en;
    wire [6:0]       kdesc_hi_bist_rd_addr;
    wire             kdesc_hi_bist_wr_en;
    wire [6:0]       kdesc_hi_bist_wr_addr;
    wire [63:0]      kdesc_hi_bist_wr_data;
    wire             retire_rec_bist_sel;
    wire             retire_rec_bist_rd_en;
    wire [6:0]       retire_rec_bist_rd_addr;
    wire             retire_rec_bist_wr_en;
    wire [6:0]       retire_rec_bist_wr_addr;
    wire [63:0]      retire_rec_bist_wr_data;
    wire             retire_cnt_bist_sel;
    wire             retire_cnt_bist_rd_en;
    wire [6:0]       retire_cnt_bist_rd_addr;
    wire             retire_cnt_bist_wr_en;
    wire [6:0]       retire_cnt_bist_wr_addr;
    wire [63:0]      retire_cnt_bist_wr_data;

    // ------------------------------------------------------------------
    // Doorbell, scheduler and queue context
    // ------------------------------------------------------------------

    hws_doorbell u_doorbell (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .edge_rst_n     (rst_north_db_n),
        .scan_en        (scan_en),
        .db_valid       (db_valid),
        .db_ready       (db_ready),
        .db_data        (db_data),
        .db_write_index (db_write_index)
    );

    hws_qsched u_qsched (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .scan_en            (scan_en),
        .db_write_index     (db_write_index),
        .fetch_valid        (fetch_valid),
        .fetch_ready        (fetch_ready),
        .fetch_queue        (fetch_queue),
        .fetch_index        (fetch_index),
        .fetch_addr         (fetch_addr),
        .ctx_fetch_req      (ctx_fetch_req),
        .ctx_fetch_queue    (ctx_fetch_queue),
        .ctx_fetch_gnt      (ctx_fetch_gnt),
        .ctx_fetch_rvalid   (ctx_fetch_rvalid),
        .ctx_recheck_req    (ctx_recheck_req),
        .ctx_recheck_queue  (ctx_recheck_queue),
        .ctx_recheck_gnt    (ctx_recheck_gnt),
        .ctx_recheck_rvalid (ctx_recheck_rvalid),
        .ctx_recheck_wait   (ctx_recheck_wait),
        .qctx_rd_row        (qctx_rd_row),
        .queue_blocked      (queue_blocked),
        .queue_stopped      (queue_stopped),
        .queue_skip         (queue_skip),
        .parse_done         (parse_done),
        .parse_queue        (parse_queue),
        .parse_index        (parse_index),
        .parse_outcome      (parse_outcome),
        .parse_error        (parse_error),
        .parse_slot         (parse_slot),
        .hold_pending_valid (hold_pending_valid),
        .hold_pending_queue (hold_pending_queue),
        .parser_chk_valid   (parser_chk_valid),
        .parser_chk_ready   (parser_chk_ready),
        .parser_chk_event   (parser_chk_event),
        .parser_chk_tag     (parser_chk_tag),
        .fence_met          (fence_met),
        .fence_unmet        (fence_unmet),
        .fence_wait_value   (fence_wait_value),
        .sched_chk_valid    (sched_chk_valid),
        .sched_chk_ready    (sched_chk_ready),
        .sched_chk_event    (sched_chk_event),
        .sched_chk_tag      (sched_chk_tag),
        .sched_chk_rvalid   (sched_chk_rvalid),
        .sched_chk_rtag     (sched_chk_rtag),
        .sched_chk_rvalue   (sched_chk_rvalue),
        .inc_valid          (inc_valid),
        .inc_ready          (inc_ready),
        .inc_event          (inc_event),
        .wake_valid         (wake_valid),
        .wake_event         (wake_event),
        .wake_value         (wake_value),
        .queue_unretired    (queue_unretired),
        .wr_error_valid     (wr_error_valid),
        .wr_error_queue     (wr_error_queue),
        .fence_wb_enable    (fence_wb_enable),
        .parse_launch_valid (parse_launch_valid),
        .parse_launch_slot  (parse_launch_slot),
        .parse_launch_ready (parse_launch_ready),
        .launch_valid       (launch_valid),
        .launch_ready       (launch_ready),
        .launch_slot        (launch_slot),
        .cfg_queue          (cfg_queue),
        .cfg_ctrl_we        (cfg_ctrl_we),
        .cfg_ctrl_wdata     (cfg_ctrl_wdata),
        .q_ctrl_rdata       (q_ctrl_rdata),
        .q_status_rdata     (q_status_rdata),
        .q_ring_allowed     (q_ring_allowed)
    );

    hws_qctx u_qctx_rmw (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .qctx_en            (qctx_en),
        .qctx_we            (qctx_we),
        .qctx_addr          (qctx_addr),
        .qctx_wr_data       (qctx_wr_data),
        .qctx_rd_data       (qctx_rd_data),
        .ctx_fetch_req      (ctx_fetch_req),
        .ctx_fetch_queue    (ctx_fetch_queue),
        .ctx_fetch_gnt      (ctx_fetch_gnt),
        .ctx_fetch_rvalid   (ctx_fetch_rvalid),
        .ctx_recheck_req    (ctx_recheck_req),
        .ctx_recheck_queue  (ctx_recheck_queue),
        .ctx_recheck_gnt    (ctx_recheck_gnt),
        .ctx_recheck_rvalid (ctx_recheck_rvalid),
        .ctx_recheck_wait   (ctx_recheck_wait),
        .ctx_wait_req       (ctx_wait_req),
        .ctx_wait_queue     (ctx_wait_queue),
        .ctx_wait_value     (ctx_wait_value),
        .ctx_wait_gnt       (ctx_wait_gnt),
        .retire_qctx_req    (retire_qctx_req),
        .retire_qctx_queue  (retire_qctx_queue),
        .retire_qctx_gnt    (retire_qctx_gnt),
        .retire_qctx_rvalid (retire_qctx_rvalid),
        .qctx_rd_row        (qctx_rd_row),
        .cfg_qctx_req       (cfg_qctx_req),
        .cfg_qctx_we        (cfg_qctx_we),
        .cfg_qctx_field     (cfg_qctx_field),
        .cfg_qctx_queue     (cfg_qctx_queue),
        .cfg_qctx_wdata     (cfg_qctx_wdata),
        .cfg_qctx_ack       (cfg_qctx_ack),
        .cfg_qctx_rdata     (cfg_qctx_rdata)
    );

    hws_parser u_parser (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .scan_en            (scan_en),
        .pkt_valid          (pkt_valid),
        .pkt_slot           (pkt_slot),
        .pkt_queue          (pkt_queue),
        .pkt_index          (pkt_index),
        .pkt_error          (pkt_error),
        .pkt_pop            (pkt_pop),
        .pktbuf_rd_en       (pktbuf_rd_en),
        .pktbuf_rd_addr     (pktbuf_rd_addr),
        .pktbuf_rd_data     (pktbuf_rd_data),
        .queue_blocked      (queue_blocked),
        .queue_stopped      (queue_stopped),
        .queue_skip         (queue_skip),
        .parse_done         (parse_done),
        .parse_queue        (parse_queue),
        .parse_index        (parse_index),
        .parse_outcome      (parse_outcome),
        .parse_error        (parse_error),
        .parse_slot         (parse_slot),
        .hold_pending_valid (hold_pending_valid),
        .hold_pending_queue (hold_pending_queue),
        .parser_chk_valid   (parser_chk_valid),
        .parser_chk_ready   (parser_chk_ready),
        .parser_chk_event   (parser_chk_event),
        .parser_chk_tag     (parser_chk_tag),
        .parser_chk_rvalid  (parser_chk_rvalid),
        .parser_chk_rtag    (parser_chk_rtag),
        .parser_chk_rvalue  (parser_chk_rvalue),
        .fence_met          (fence_met),
        .fence_unmet        (fence_unmet),
        .fence_wait_value   (fence_wait_value),
        .ctx_wait_req       (ctx_wait_req),
        .ctx_wait_queue     (ctx_wait_queue),
        .ctx_wait_value     (ctx_wait_value),
        .ctx_wait_gnt       (ctx_wait_gnt),
        .kdesc_wr_en        (kdesc_wr_en),
        .kdesc_wr_addr      (kdesc_wr_addr),
        .kdesc_wr_data      (kdesc_wr_data),
        .rec_wr_en          (rec_wr_en),
        .rec_wr_addr        (rec_wr_addr),
        .rec_wr_data        (rec_wr_data),
        .entry_valid        (entry_valid),
        .entry_slot         (entry_slot),
        .entry_queue        (entry_queue),
        .entry_event        (entry_event),
        .entry_done         (entry_done),
        .free_valid         (free_valid),
        .free_slot          (free_slot),
        .parse_launch_valid (parse_launch_valid),
        .parse_launch_slot  (parse_launch_slot),
        .parse_launch_ready (parse_launch_ready)
    );

    // ------------------------------------------------------------------
    // Fetch and packet buffer
    // ------------------------------------------------------------------

    hws_fetch u_fetch (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .edge_rst_n     (rst_north_axi_n),
        .fetch_valid    (fetch_valid),
        .fetch_ready    (fetch_ready),
        .fetch_queue    (fetch_queue),
        .fetch_index    (fetch_index),
        .fetch_addr     (fetch_addr),
        .m_axi_arvalid  (m_axi_arvalid),
        .m_axi_arready  (m_axi_arready),
        .m_axi_araddr   (m_axi_araddr),
        .m_axi_arlen    (m_axi_arlen),
        .m_axi_arsize   (m_axi_arsize),
        .m_axi_arburst  (m_axi_arburst),
        .m_axi_arid     (m_axi_arid),
        .m_axi_rvalid   (m_axi_rvalid),
        .m_axi_rready   (m_axi_rready),
        .m_axi_rdata    (m_axi_rdata),
        .m_axi_rresp    (m_axi_rresp),
        .m_axi_rlast    (m_axi_rlast),
        .m_axi_rid      (m_axi_rid),
        .slot_available (slot_available),
        .request_valid  (request_valid),
        .request_queue  (request_queue),
        .request_index  (request_index),
        .beat_valid     (beat_valid),
        .beat_row       (beat_row),
        .beat_data      (beat_data),
        .beat_error     (beat_error)
    );

    hws_pktbuf u_pktbuf (
        .clk            (clk_core),
        .rst_n          (rst_core_sync_n),
        .request_valid  (request_valid),
        .request_queue  (request_queue),
        .request_index  (request_index),
        .slot_available (slot_available),
        .beat_valid     (beat_valid),
        .beat_row       (beat_row),
        .beat_data      (beat_data),
        .beat_error     (beat_error),
        .pktbuf_wr_en   (pktbuf_wr_en),
        .pktbuf_wr_addr (pktbuf_wr_addr),
        .pktbuf_wr_data (pktbuf_wr_data),
        .pkt_valid      (pkt_valid),
        .pkt_slot       (pkt_slot),
        .pkt_queue      (pkt_queue),
        .pkt_index      (pkt_index),
        .pkt_error      (pkt_error),
        .pkt_pop        (pkt_pop)
    );

    // ------------------------------------------------------------------
    // Dependencies and retire
    // ------------------------------------------------------------------

    hws_dep u_dep (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .inc_valid          (inc_valid),
        .inc_ready          (inc_ready),
        .inc_event          (inc_event),
        .inc_rvalid         (inc_rvalid),
        .inc_rvalue         (inc_rvalue),
        .parser_chk_valid   (parser_chk_valid),
        .parser_chk_ready   (parser_chk_ready),
        .parser_chk_event   (parser_chk_event),
        .parser_chk_tag     (parser_chk_tag),
        .parser_chk_rvalid  (parser_chk_rvalid),
        .parser_chk_rtag    (parser_chk_rtag),
        .parser_chk_rvalue  (parser_chk_rvalue),
        .sched_chk_valid    (sched_chk_valid),
        .sched_chk_ready    (sched_chk_ready),
        .sched_chk_event    (sched_chk_event),
        .sched_chk_tag      (sched_chk_tag),
        .sched_chk_rvalid   (sched_chk_rvalid),
        .sched_chk_rtag     (sched_chk_rtag),
        .sched_chk_rvalue   (sched_chk_rvalue),
        .cfg_event_req      (cfg_event_req),
        .cfg_event_we       (cfg_event_we),
        .cfg_event_num      (cfg_event_num),
        .cfg_event_wdata    (cfg_event_wdata),
        .cfg_event_ack      (cfg_event_ack),
        .cfg_event_rdata    (cfg_event_rdata),
        .cfg_event_err      (cfg_event_err),
        .sweep_busy         (sweep_busy),
        .wake_valid         (wake_valid),
        .wake_event         (wake_event),
        .wake_value         (wake_value),
        .event_even_en      (event_even_en),
        .event_even_we      (event_even_we),
        .event_even_addr    (event_even_addr),
        .event_even_wr_data (event_even_wr_data),
        .event_even_rd_data (event_even_rd_data),
        .event_odd_en       (event_odd_en),
        .event_odd_we       (event_odd_we),
        .event_odd_addr     (event_odd_addr),
        .event_odd_wr_data  (event_odd_wr_data),
        .event_odd_rd_data  (event_odd_rd_data)
    );

    hws_retire u_retire (
        .clk                (clk_core),
        .rst_n              (rst_core_sync_n),
        .cmpl_rst_n         (rst_south_cmpl_n),
        .axi_rst_n          (rst_north_axi_n),
        .scan_en            (scan_en),
        .cmpl_valid         (cmpl_valid),
        .cmpl_ready         (cmpl_ready),
        .cmpl_data          (cmpl_data),
        .rec_rd_en          (rec_rd_en),
        .rec_rd_addr        (rec_rd_addr),
        .rec_rd_data        (rec_rd_data),
        .cnt_rd_en          (cnt_rd_en),
        .cnt_rd_addr        (cnt_rd_addr),
        .cnt_rd_data        (cnt_rd_data),
        .cnt_wr_en          (cnt_wr_en),
        .cnt_wr_addr        (cnt_wr_addr),
        .cnt_wr_data        (cnt_wr_data),
        .cnt_wr_mask        (cnt_wr_mask),
        .rel_valid          (rel_valid),
        .rel_core           (rel_core),
        .rel_waves          (rel_waves),
        .rel_regs           (rel_regs),
        .rel_lds            (rel_lds),
        .entry_valid        (entry_valid),
        .entry_slot         (entry_slot),
        .entry_queue        (entry_queue),
        .entry_event        (entry_event),
        .entry_done         (entry_done),
        .free_valid         (free_valid),
        .free_slot          (free_slot),
        .inc_valid          (inc_valid),
        .inc_ready          (inc_ready),
        .inc_event          (inc_event),
        .inc_rvalid         (inc_rvalid),
        .inc_rvalue         (inc_rvalue),
        .fence_wb_enable    (fence_wb_enable),
        .retire_qctx_req    (retire_qctx_req),
        .retire_qctx_queue  (retire_qctx_queue),
        .retire_qctx_gnt    (retire_qctx_gnt),
        .retire_qctx_rvalid (retire_qctx_rvalid),
        .qctx_rd_row        (qctx_rd_row),
        .queue_unretired    (queue_unretired),
        .wr_error_valid     (wr_error_valid),
        .wr_error_queue     (wr_error_queue),
        .m_axi_awvalid      (m_axi_awvalid),
        .m_axi_awready      (m_axi_awready),
        .m_axi_awaddr       (m_axi_awaddr),
        .m_axi_awlen        (m_axi_awlen),
        .m_axi_awsize       (m_axi_awsize),
        .m_axi_awburst      (m_axi_awburst),
        .m_axi_awid         (m_axi_awid),
        .m_axi_wvalid       (m_axi_wvalid),
        .m_axi_wready       (m_axi_wready),
        .m_axi_wdata        (m_axi_wdata),
        .m_axi_wstrb        (m_axi_wstrb),
        .m_axi_wlast        (m_axi_wlast),
        .m_axi_bvalid       (m_axi_bvalid),
        .m_axi_bready       (m_axi_bready),
        .m_axi_bresp        (m_axi_bresp),
        .m_axi_bid          (m_axi_bid)
    );

    // ------------------------------------------------------------------
    // Grid, occupancy and dispatch
    // ------------------------------------------------------------------

    hws_kdesc u_kdesc (
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
        .kdesc_wr_en      (kdesc_wr_en),
        .kdesc_wr_addr    (kdesc_wr_addr),
        .kdesc_wr_data    (kdesc_wr_data),
        .kdesc_rd_en      (kdesc_rd_en),
        .kdesc_rd_addr    (kdesc_rd_addr),
        .kdesc_rd_data    (kdesc_rd_data),
        .kdesc_lo_wr_en   (kdesc_lo_wr_en),
        .kdesc_lo_wr_addr (kdesc_lo_wr_addr),
        .kdesc_lo_wr_data (kdesc_lo_wr_data),
        .kdesc_lo_wr_mask (kdesc_lo_wr_mask),
        .kdesc_lo_rd_en   (kdesc_lo_rd_en),
        .kdesc_lo_rd_addr (kdesc_lo_rd_addr),
        .kdesc_lo_rd_data (kdesc_lo_rd_data),
        .kdesc_hi_wr_en   (kdesc_hi_wr_en),
        .kdesc_hi_wr_addr (kdesc_hi_wr_addr),
        .kdesc_hi_wr_data (kdesc_hi_wr_data),
        .kdesc_hi_wr_mask (kdesc_hi_wr_mask),
        .kdesc_hi_rd_en   (kdesc_hi_rd_en),
        .kdesc_hi_rd_addr (kdesc_hi_rd_addr),
        .kdesc_hi_rd_data (kdesc_hi_rd_data)
    );

    hws_grid u_grid (
        .clk               (clk_core),
        .rst_n             (rst_core_sync_n),
        .launch_valid      (launch_valid),
        .launch_ready      (launch_ready),
        .launch_slot       (launch_slot),
        .kdesc_rd_en       (kdesc_rd_en),
        .kdesc_rd_addr     (kdesc_rd_addr),
        .kdesc_rd_data     (kdesc_rd_data),
        .fit_waves         (fit_waves),
        .fit_regs          (fit_regs),
        .fit_lds           (fit_lds),
        .workgroup_valid   (workgroup_valid),
        .workgroup_x       (workgroup_x),
        .workgroup_y       (workgroup_y),
        .workgroup_z       (workgroup_z),
        .workgroup_slot    (workgroup_slot),
        .workgroup_waves   (workgroup_waves),
        .workgroup_regs    (workgroup_regs),
        .workgroup_lds     (workgroup_lds),
        .workgroup_address (workgroup_address),
        .dispatch          (dispatch)
    );

    hws_occ #(
        .NUM_CORES (NUM_CORES)
    ) u_occ (
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
        .scan_en          (scan_en),
        .fit_waves        (fit_waves),
        .fit_regs         (fit_regs),
        .fit_lds          (fit_lds),
        .workgroup_valid  (workgroup_valid),
        .workgroup_waves  (workgroup_waves),
        .workgroup_regs   (workgroup_regs),
        .workgroup_lds    (workgroup_lds),
        .credit_available (credit_available),
        .rel_valid        (rel_valid),
        .rel_core         (rel_core),
        .rel_waves        (rel_waves),
        .rel_regs         (rel_regs),
        .rel_lds          (rel_lds),
        .dispatch         (dispatch),
        .dispatch_core    (dispatch_core)
    );

    hws_disp u_disp (
        .clk               (clk_core),
        .rst_n             (rst_core_sync_n),
        .edge_rst_n        (rst_south_disp_n),
        .dispatch          (dispatch),
        .dispatch_core     (dispatch_core),
        .credit_available  (credit_available),
        .workgroup_x       (workgroup_x),
        .workgroup_y       (workgroup_y),
        .workgroup_z       (workgroup_z),
        .workgroup_slot    (workgroup_slot),
        .workgroup_waves   (workgroup_waves),
        .workgroup_regs    (workgroup_regs),
        .workgroup_lds     (workgroup_lds),
        .workgroup_address (workgroup_address),
        .disp_valid        (disp_valid),
        .disp_core         (disp_core),
        .disp_desc         (disp_desc),
        .disp_credit       (disp_credit)
    );

    // ------------------------------------------------------------------
    // Configuration ring and registers
    // ------------------------------------------------------------------

    hws_cfg_ring u_cfg_ring (
        .clk            (clk_ring),
        .rst_n          (rst_ring_sync_n),
        .core_rst_n     (rst_core_sync_n),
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
        .NUM_CORES (NUM_CORES)
    ) u_cfg_regs (
        .clk              (clk_core),
        .rst_n            (rst_core_sync_n),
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

    // ------------------------------------------------------------------
    // Memory test
    // ------------------------------------------------------------------

    hws_mbist u_mbist (
        .clk                     (clk_core),
        .rst_n                   (rst_core_sync_n),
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
        .pktbuf_lo_rd_data       (pktbuf_rd_data[63:0]),
        .pktbuf_hi_bist_sel      (pktbuf_hi_bist_sel),
        .pktbuf_hi_bist_rd_en    (pktbuf_hi_bist_rd_en),
        .pktbuf_hi_bist_rd_addr  (pktbuf_hi_bist_rd_addr),
        .pktbuf_hi_bist_wr_en    (pktbuf_hi_bist_wr_en),
        .pktbuf_hi_bist_wr_addr  (pktbuf_hi_bist_wr_addr),
        .pktbuf_hi_bist_wr_data  (pktbuf_hi_bist_wr_data),
        .pktbuf_hi_rd_data       (pktbuf_rd_data[127:64]),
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
        .retire_rec_rd_data      (rec_rd_data),
        .retire_cnt_bist_sel     (retire_cnt_bist_sel),
        .retire_cnt_bist_rd_en   (retire_cnt_bist_rd_en),
        .retire_cnt_bist_rd_addr (retire_cnt_bist_rd_addr),
        .retire_cnt_bist_wr_en   (retire_cnt_bist_wr_en),
        .retire_cnt_bist_wr_addr (retire_cnt_bist_wr_addr),
        .retire_cnt_bist_wr_data (retire_cnt_bist_wr_data),
        .retire_cnt_rd_data      (cnt_rd_data)
    );

    // ------------------------------------------------------------------
    // Memories
    // ------------------------------------------------------------------

    hws_sram_rf64x64 u_pktbuf_lo (
        .clk          (clk_core),
        .bist_sel     (pktbuf_lo_bist_sel),
        .rd_en        (pktbuf_rd_en),
        .rd_addr      (pktbuf_rd_addr),
        .rd_data      (pktbuf_rd_data[63:0]),
        .wr_en        (pktbuf_wr_en),
        .wr_addr      (pktbuf_wr_addr),
        .wr_data      (pktbuf_wr_data[63:0]),
        .wr_mask      ({64{1'b1}}),
        .bist_rd_en   (pktbuf_lo_bist_rd_en),
        .bist_rd_addr (pktbuf_lo_bist_rd_addr),
        .bist_wr_en   (pktbuf_lo_bist_wr_en),
        .bist_wr_addr (pktbuf_lo_bist_wr_addr),
        .bist_wr_data (pktbuf_lo_bist_wr_data)
    );

    hws_sram_rf64x64 u_pktbuf_hi (
        .clk          (clk_core),
        .bist_sel     (pktbuf_hi_bist_sel),
        .rd_en        (pktbuf_rd_en),
        .rd_addr      (pktbuf_rd_addr),
        .rd_data      (pktbuf_rd_data[127:64]),
        .wr_en        (pktbuf_wr_en),
        .wr_addr      (pktbuf_wr_addr),
        .wr_data      (pktbuf_wr_data[127:64]),
        .wr_mask      ({64{1'b1}}),
        .bist_rd_en   (pktbuf_hi_bist_rd_en),
        .bist_rd_addr (pktbuf_hi_bist_rd_addr),
        .bist_wr_en   (pktbuf_hi_bist_wr_en),
        .bist_wr_addr (pktbuf_hi_bist_wr_addr),
        .bist_wr_data (pktbuf_hi_bist_wr_data)
    );

    hws_sram_sp64x256 u_qctx (
        .clk          (clk_core),
        .bist_sel     (qctx_bist_sel),
        .en           (qctx_en),
        .we           (qctx_we),
        .addr         (qctx_addr),
        .wr_data      (qctx_wr_data),
        .rd_data      (qctx_rd_data),
        .bist_en      (qctx_bist_en),
        .bist_we      (qctx_bist_we),
        .bist_addr    (qctx_bist_addr),
        .bist_wr_data (qctx_bist_wr_data)
    );

    hws_sram_sp256x64 u_event_even (
        .clk          (clk_core),
        .bist_sel     (event_even_bist_sel),
        .en           (event_even_en),
        .we           (event_even_we),
        .addr         (event_even_addr),
        .wr_data      (event_even_wr_data),
        .rd_data      (event_even_rd_data),
        .bist_en      (event_even_bist_en),
        .bist_we      (event_even_bist_we),
        .bist_addr    (event_even_bist_addr),
        .bist_wr_data (event_even_bist_wr_data)
    );

    hws_sram_sp256x64 u_event_odd (
        .clk          (clk_core),
        .bist_sel     (event_odd_bist_sel),
        .en           (event_odd_en),
        .we           (event_odd_we),
        .addr         (event_odd_addr),
        .wr_data      (event_odd_wr_data),
        .rd_data      (event_odd_rd_data),
        .bist_en      (event_odd_bist_en),
        .bist_we      (event_odd_bist_we),
        .bist_addr    (event_odd_bist_addr),
        .bist_wr_data (event_odd_bist_wr_data)
    );

    hws_sram_rf128x64 u_kdesc_lo (
        .clk          (clk_core),
        .bist_sel     (kdesc_lo_bist_sel),
        .rd_en        (kdesc_lo_rd_en),
        .rd_addr      (kdesc_lo_rd_addr),
        .rd_data      (kdesc_lo_rd_data),
        .wr_en        (kdesc_lo_wr_en),
        .wr_addr      (kdesc_lo_wr_addr),
        .wr_data      (kdesc_lo_wr_data),
        .wr_mask      (kdesc_lo_wr_mask),
        .bist_rd_en   (kdesc_lo_bist_rd_en),
        .bist_rd_addr (kdesc_lo_bist_rd_addr),
        .bist_wr_en   (kdesc_lo_bist_wr_en),
        .bist_wr_addr (kdesc_lo_bist_wr_addr),
        .bist_wr_data (kdesc_lo_bist_wr_data)
    );

    hws_sram_rf128x64 u_kdesc_hi (
        .clk          (clk_core),
        .bist_sel     (kdesc_hi_bist_sel),
        .rd_en        (kdesc_hi_rd_en),
        .rd_addr      (kdesc_hi_rd_addr),
        .rd_data      (kdesc_hi_rd_data),
        .wr_en        (kdesc_hi_wr_en),
        .wr_addr      (kdesc_hi_wr_addr),
        .wr_data      (kdesc_hi_wr_data),
        .wr_mask      (kdesc_hi_wr_mask),
        .bist_rd_en   (kdesc_hi_bist_rd_en),
        .bist_rd_addr (kdesc_hi_bist_rd_addr),
        .bist_wr_en   (kdesc_hi_bist_wr_en),
        .bist_wr_addr (kdesc_hi_bist_wr_addr),
        .bist_wr_data (kdesc_hi_bist_wr_data)
    );

    hws_sram_rf128x64 u_retire_rec (
        .clk          (clk_core),
        .bist_sel     (retire_rec_bist_sel),
        .rd_en        (rec_rd_en),
        .rd_addr      (rec_rd_addr),
        .rd_data      (rec_rd_data),
        .wr_en        (rec_wr_en),
        .wr_addr      (rec_wr_addr),
        .wr_data      (rec_wr_data),
        .wr_mask      ({64{1'b1}}),
        .bist_rd_en   (retire_rec_bist_rd_en),
        .bist_rd_addr (retire_rec_bist_rd_addr),
        .bist_wr_en   (retire_rec_bist_wr_en),
        .bist_wr_addr (retire_rec_bist_wr_addr),
        .bist_wr_data (retire_rec_bist_wr_data)
    );

    hws_sram_rf128x64 u_retire_cnt (
        .clk          (clk_core),
        .bist_sel     (retire_cnt_bist_sel),
        .rd_en        (cnt_rd_en),
        .rd_addr      (cnt_rd_addr),
        .rd_data      (cnt_rd_data),
        .wr_en        (cnt_wr_en),
        .wr_addr      (cnt_wr_addr),
        .wr_data      (cnt_wr_data),
        .wr_mask      (cnt_wr_mask),
        .bist_rd_en   (retire_cnt_bist_rd_en),
        .bist_rd_addr (retire_cnt_bist_rd_addr),
        .bist_wr_en   (retire_cnt_bist_wr_en),
        .bist_wr_addr (retire_cnt_bist_wr_addr),
        .bist_wr_data (retire_cnt_bist_wr_data)
    );

endmodule
