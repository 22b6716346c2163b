// ------------------------------------------------------------------
// hws_retire_tb.sv  Retire and dependency tracker unit test
// ------------------------------------------------------------------

module hws_retire_tb;

    // -- Clock and reset ------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #1 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // -- Device ---------------------------------------------------------------

    logic          cmpl_valid;
    logic          cmpl_ready;
    logic [31:0]   cmpl_data;

    logic          rec_rd_en;
    logic [6:0]    rec_rd_addr;
    logic [63:0]   rec_rd_data;
    logic          rec_wr_en;
    logic [6:0]    rec_wr_addr;
    logic [63:0]   rec_wr_data;

    logic          cnt_rd_en;
    logic [6:0]    cnt_rd_addr;
    logic [63:0]   cnt_rd_data;
    logic          cnt_wr_en;
    logic [6:0]    cnt_wr_addr;
    logic [63:0]   cnt_wr_data;
    logic [63:0]   cnt_wr_mask;

    logic          rel_valid;
    logic [6:0]    rel_core;
    logic [5:0]    rel_waves;
    logic [11:0]   rel_regs;
    logic [11:0]   rel_lds;

    logic          entry_valid;
    logic [6:0]    entry_slot;
    logic [5:0]    entry_queue;
    logic [8:0]    entry_event;
    logic          entry_done;

    logic          free_valid;
    logic [6:0]    free_slot;

    logic          inc_valid;
    logic          inc_ready;
    logic [8:0]    inc_event;
    logic          inc_rvalid;
    logic [63:0]   inc_rvalue;

    logic [63:0]   fence_wb_enable = '0;
    logic          retire_qctx_req;
    logic [5:0]    retire_qctx_queue;
    logic          retire_qctx_gnt;
    logic          retire_qctx_rvalid;
    logic [255:0]  qctx_rd_row;

    logic [63:0]   queue_unretired;
    logic          wr_error_valid;
    logic [5:0]    wr_error_queue;

    logic          m_axi_awvalid;
    logic          m_axi_awready;
    logic [47:0]   m_axi_awaddr;
    logic [7:0]    m_axi_awlen;
    logic [2:0]    m_axi_awsize;
    logic [1:0]    m_axi_awburst;
    logic [3:0]    m_axi_awid;
    logic          m_axi_wvalid;
    logic          m_axi_wready;
    logic [127:0]  m_axi_wdata;
    logic [15:0]   m_axi_wstrb;
    logic          m_axi_wlast;
    logic          m_axi_bvalid;
    logic          m_axi_bready;
    logic [1:0]    m_axi_bresp;
    logic [3:0]    m_axi_bid;

    logic          chk_valid = 1'b0;
    logic          chk_ready;
    logic [8:0]    chk_event = '0;
    logic          chk_rvalid;
    logic [5:0]    chk_rtag;
    logic [63:0]   chk_rvalue;
    logic          sweep_busy;

    logic          wake_valid;
    logic [8:0]    wake_event;
    logic [63:0]   wake_value;

    logic          event_even_en;
    logic          event_even_we;
    logic [7:0]    event_even_addr;
    logic [63:0]   event_even_wr_data;
    logic [63:0]   event_even_rd_data;
    logic          event_odd_en;
    logic          event_odd_we;
    logic [7:0]    event_odd_addr;
    logic [63:0]   event_odd_wr_data;
    logic [63:0]   event_odd_rd_data;

    hws_retire retire (
        .clk                (clk),
        .rst_n              (rst_n),
        .cmpl_rst_n         (rst_n),
        .axi_rst_n          (rst_n),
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

    hws_dep dep (
        .clk                (clk),
        .rst_n              (rst_n),
        .inc_valid          (inc_valid),
        .inc_ready          (inc_ready),
        .inc_event          (inc_event),
        .inc_rvalid         (inc_rvalid),
        .inc_rvalue         (inc_rvalue),
        .parser_chk_valid   (chk_valid),
        .parser_chk_ready   (chk_ready),
        .parser_chk_event   (chk_event),
        .parser_chk_tag     (6'd0),
        .parser_chk_rvalid  (chk_rvalid),
        .parser_chk_rtag    (chk_rtag),
        .parser_chk_rvalue  (chk_rvalue),
        .sched_chk_valid    (1'b0),
        .sched_chk_ready    (),
        .sched_chk_event    (9'd0),
        .sched_chk_tag      (6'd0),
        .sched_chk_rvalid   (),
        .sched_chk_rtag     (),
        .sched_chk_rvalue   (),
        .cfg_event_req      (1'b0),
        .cfg_event_we       (1'b0),
        .cfg_event_num      (9'd0),
        .cfg_event_wdata    (64'd0),
        .cfg_event_ack      (),
        .cfg_event_rdata    (),
        .cfg_event_err      (),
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

    hws_sram_rf128x64 u_retire_rec (
        .clk          (clk),
        .bist_sel     (1'b0),
        .rd_en        (rec_rd_en),
        .rd_addr      (rec_rd_addr),
        .rd_data      (rec_rd_data),
        .wr_en        (rec_wr_en),
        .wr_addr      (rec_wr_addr),
        .wr_data      (rec_wr_data),
        .wr_mask      ({64{1'b1}}),
        .bist_rd_en   (1'b0),
        .bist_rd_addr (7'd0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr (7'd0),
        .bist_wr_data (64'd0)
    );

    hws_sram_rf128x64 u_retire_cnt (
        .clk          (clk),
        .bist_sel     (1'b0),
        .rd_en        (cnt_rd_en),
        .rd_addr      (cnt_rd_addr),
        .rd_data      (cnt_rd_data),
        .wr_en        (cnt_wr_en),
        .wr_addr      (cnt_wr_addr),
        .wr_data      (cnt_wr_data),
        .wr_mask      (cnt_wr_mask),
        .bist_rd_en   (1'b0),
        .bist_rd_addr (7'd0),
        .bist_wr_en   (1'b0),
        .bist_wr_addr (7'd0),
        .bist_wr_data (64'd0)
    );

    hws_sram_sp256x64 u_event_even (
        .clk          (clk),
        .bist_sel     (1'b0),
        .en           (event_even_en),
        .we           (event_even_we),
        .addr         (event_even_addr),
        .wr_data      (event_even_wr_data),
        .rd_data      (event_even_rd_data),
        .bist_en      (1'b0),
        .bist_we      (1'b0),
        .bist_addr    (8'd0),
        .bist_wr_data (64'd0)
    );

    hws_sram_sp256x64 u_event_odd (
        .clk          (clk),
        .bist_sel     (1'b0),
        .en           (event_odd_en),
        .we           (event_odd_we),
        .addr         (event_odd_addr),
        .wr_data      (event_odd_wr_data),
        .rd_data      (event_odd_rd_data),
        .bist_en      (1'b0),
        .bist_we      (1'b0),
        .bist_addr    (8'd0),
        .bist_wr_data (64'd0)
    );

    // -- Reference state ------------------------------------------------------

    typedef struct {
        int queue;
        int number;
        int total;
        int waves;
        int regs;
        int lds;
    } packet_t;

    typedef struct {
        int slot;
        int core;
        int gap;
    } completion_t;

    packet_t     packets [$];
    completion_t script [$];
    completion_t pending [$];
    int          free_pool [$];

    packet_t     slot_packet [128];
    int          slot_count [128];
    int          slot_done_cycle [128];
    int          slot_append_cycle [128];
    int          order [64][$];
    int          appended [64][$];
    int          frees_of_event [512];
    int          wakes_of_event [512];
    logic [44:0] fence_addr [64];

    int          errors = 0;
    int          entries_made = 0;
    int          entries_freed = 0;
    int          completions_made = 0;
    int          random_completions = 0;
    int          launch_delay = 6;
    int          entry_gap = 0;
    int          entry_wait = 0;
    int          last_free_cycle = 0;
    int          free_gaps [$];
    bit          random_on = 0;

    // -- Parser stand-in ------------------------------------------------------

    // Takes a slot, writes its record and appends the entry on one edge.
    always @(posedge clk) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
            rec_wr_en   <= 1'b0;
            entry_slot  <= '0;
            entry_queue <= '0;
            entry_event <= '0;
            entry_done  <= 1'b0;
            rec_wr_addr <= '0;
            rec_wr_data <= '0;
        end else begin
            entry_valid <= 1'b0;
            rec_wr_en   <= 1'b0;
            if (entry_wait > 0) begin
                entry_wait--;
            end else if (packets.size() > 0 && free_pool.size() > 0) begin
                packet_t packet;
                int      slot;
                packet = packets.pop_front();
                slot   = free_pool.pop_back();
                slot_packet[slot]       = packet;
                slot_count[slot]        = 0;
                slot_done_cycle[slot]   = (packet.total == 0) ? cycle + 1 : -1;
                slot_append_cycle[slot] = cycle + 1;
                order[packet.queue].push_back(slot);
                appended[packet.queue].push_back(slot);
                entry_valid <= 1'b1;
                entry_slot  <= 7'(slot);
                entry_queue <= 6'(packet.queue);
                entry_event <= 9'(packet.number);
                entry_done  <= (packet.total == 0);
                rec_wr_en   <= 1'b1;
                rec_wr_addr <= 7'(slot);
                rec_wr_data <= {9'(packet.number), 6'(packet.queue), 12'(packet.lds),
                                12'(packet.regs), 6'(packet.waves), 19'(packet.total)};
                entries_made++;
                entry_wait = entry_gap;
            end

            // A freed slot is pooled after the pick above, so it is reused from
            // the next edge on whatever order the processes run in.
            if (free_valid) begin
                free_pool.push_back(int'(free_slot));
            end
        end
    end

    // -- Core stand-in --------------------------------------------------------

    // A script gives each completion with the idle cycles before it;
    // otherwise completions of launched kernels return in random order.
    int  script_gap = 0;
    int  random_rate = 100;

    always @(posedge clk) begin
        if (!rst_n) begin
            cmpl_valid <= 1'b0;
            cmpl_data  <= '0;
        end else begin
            // The workgroups are queued from the entry that the parser stand-in
            // drove on the previous edge, so their launch counts from that edge.
            if (entry_valid && random_on) begin
                for (int k = 0; k < slot_packet[entry_slot].total; k++) begin
                    completion_t item;
                    item.slot = int'(entry_slot);
                    item.core = $urandom_range(0, 127);
                    item.gap  = cycle - 1 + launch_delay;
                    pending.push_back(item);
                end
            end

            if (!cmpl_valid || cmpl_ready) begin
                cmpl_valid <= 1'b0;
                if (script.size() > 0) begin
                    if (script_gap < script[0].gap) begin
                        script_gap++;
                    end else begin
                        completion_t item;
                        item = script.pop_front();
                        cmpl_valid <= 1'b1;
                        cmpl_data  <= {18'd0, 7'(item.core), 7'(item.slot)};
                        script_gap = 0;
                    end
                end else if (random_on && pending.size() > 0 && $urandom_range(1, 100) <= random_rate) begin
                    int pick;
                    pick = $urandom_range(0, pending.size() - 1);
                    if (pending[pick].gap > cycle) begin
                        pick = 0;
                    end
                    if (pending[pick].gap <= cycle) begin
                        cmpl_valid <= 1'b1;
                        cmpl_data  <= {18'd0, 7'(pending[pick].core), 7'(pending[pick].slot)};
                        pending.delete(pick);
                        random_completions++;
                    end
                end
            end
        end
    end

    // -- Queue context stand-in -----------------------------------------------

    // Grants either on the next edge (registered) or in the cycle of the
    // request, and returns the row two cycles after the grant edge.
    bit          grant_direct = 0;
    int          grant_chance = 100;
    logic        grant_reg;
    logic        grant_allow;
    int          row_queue [$];
    int          row_due [$];

    assign retire_qctx_gnt = grant_direct ? (retire_qctx_req & grant_allow) : grant_reg;

    always @(posedge clk) begin
        if (!rst_n) begin
            grant_reg          <= 1'b0;
            grant_allow        <= 1'b0;
            retire_qctx_rvalid <= 1'b0;
            qctx_rd_row        <= '0;
        end else begin
            grant_allow <= ($urandom_range(1, 100) <= grant_chance);
            grant_reg   <= !grant_direct && retire_qctx_req && !grant_reg
                           && ($urandom_range(1, 100) <= grant_chance);
            if (retire_qctx_req && retire_qctx_gnt) begin
                row_queue.push_back(int'(retire_qctx_queue));
                row_due.push_back(cycle + 1);
            end
            if (!retire_qctx_req && retire_qctx_gnt) begin
                $display("ERROR cycle %0d: grant without a request", cycle);
                errors++;
            end
            retire_qctx_rvalid <= 1'b0;
            qctx_rd_row <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
            if (row_due.size() > 0 && row_due[0] == cycle) begin
                logic [255:0] row;
                row = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
                row[108:64] = fence_addr[row_queue[0]];
                retire_qctx_rvalid <= 1'b1;
                qctx_rd_row <= row;
                void'(row_queue.pop_front());
                void'(row_due.pop_front());
            end
        end
    end

    // -- AXI write subordinate ------------------------------------------------

    typedef struct {
        int          queue;
        logic [63:0] value;
    } write_t;

    typedef struct {
        int       due;
        int       queue;
        logic [1:0] resp;
        logic [3:0] id;
    } response_t;

    write_t      writes_expected [$];
    logic [47:0] aw_seen [$];
    logic [127:0] w_data_seen [$];
    logic [15:0] w_strb_seen [$];
    response_t   responses [$];
    int          errors_expected [$];
    int          aw_chance = 100;
    int          w_chance = 100;
    int          b_latency_low = 1;
    int          b_latency_high = 4;
    int          writes_done = 0;
    int          bad_resp [int];
    int          bad_id [int];
    logic        aw_held;
    logic [47:0] aw_held_addr;

    always @(posedge clk) begin
        if (!rst_n) begin
            m_axi_awready <= 1'b0;
            m_axi_wready  <= 1'b0;
            m_axi_bvalid  <= 1'b0;
            m_axi_bresp   <= '0;
            m_axi_bid     <= '0;
            aw_held       <= 1'b0;
        end else begin
            m_axi_awready <= ($urandom_range(1, 100) <= aw_chance);
            m_axi_wready  <= ($urandom_range(1, 100) <= w_chance);

            // valid held with stable address until accepted
            if (aw_held && (!m_axi_awvalid || m_axi_awaddr !== aw_held_addr)) begin
                $display("ERROR cycle %0d: AW dropped or changed before its handshake", cycle);
                errors++;
            end
            aw_held      <= m_axi_awvalid && !m_axi_awready;
            aw_held_addr <= m_axi_awaddr;

            if (m_axi_awvalid && m_axi_awready) begin
                if (m_axi_awlen !== 8'd0 || m_axi_awsize !== 3'd3 || m_axi_awburst !== 2'd1
                    || m_axi_awid !== 4'd0) begin
                    $display("ERROR cycle %0d: AW len %0d size %0d burst %0d id %0d", cycle,
                             m_axi_awlen, m_axi_awsize, m_axi_awburst, m_axi_awid);
                    errors++;
                end
                aw_seen.push_back(m_axi_awaddr);
            end
            if (m_axi_wvalid && m_axi_wready) begin
                if (m_axi_wlast !== 1'b1) begin
                    $display("ERROR cycle %0d: wlast low", cycle);
                    errors++;
                end
                w_data_seen.push_back(m_axi_wdata);
                w_strb_seen.push_back(m_axi_wstrb);
            end

            while (aw_seen.size() > 0 && w_data_seen.size() > 0) begin
                logic [47:0]  address;
                logic [127:0] data;
                logic [15:0]  strobe;
                write_t       expected;
                response_t    response;
                address = aw_seen.pop_front();
                data    = w_data_seen.pop_front();
                strobe  = w_strb_seen.pop_front();
                if (writes_expected.size() == 0) begin
                    $display("ERROR cycle %0d: fence write to %h not expected", cycle, address);
                    errors++;
                    expected.queue = 0;
                    expected.value = '0;
                end else begin
                    expected = writes_expected.pop_front();
                    if (address !== {fence_addr[expected.queue], 3'd0}) begin
                        $display("ERROR cycle %0d: fence write to %h, expected %h (queue %0d)", cycle,
                                 address, {fence_addr[expected.queue], 3'd0}, expected.queue);
                        errors++;
                    end
                    if (strobe !== (address[3] ? 16'hFF00 : 16'h00FF)) begin
                        $display("ERROR cycle %0d: wstrb %h for address %h", cycle, strobe, address);
                        errors++;
                    end
                    if ((address[3] ? data[127:64] : data[63:0]) !== expected.value) begin
                        $display("ERROR cycle %0d: fence value %h, expected %h (queue %0d)", cycle,
                                 address[3] ? data[127:64] : data[63:0], expected.value, expected.queue);
                        errors++;
                    end
                end
                response.due   = cycle + $urandom_range(b_latency_low, b_latency_high);
                response.queue = expected.queue;
                response.resp  = bad_resp.exists(writes_done) ? 2'(bad_resp[writes_done]) : 2'd0;
                response.id    = bad_id.exists(writes_done) ? 4'(bad_id[writes_done]) : 4'd0;
                responses.push_back(response);
                writes_done++;
            end

            if (m_axi_bvalid && m_axi_bready) begin
                if (m_axi_bresp != 2'd0 || m_axi_bid != 4'd0) begin
                    errors_expected.push_back(responses[0].queue);
                end
                void'(responses.pop_front());
            end
            if (!m_axi_bvalid || m_axi_bready) begin
                if (responses.size() > 0 && responses[0].due <= cycle) begin
                    m_axi_bvalid <= 1'b1;
                    m_axi_bresp  <= responses[0].resp;
                    m_axi_bid    <= responses[0].id;
                end else begin
                    m_axi_bvalid <= 1'b0;
                end
            end
        end
    end

    // -- Monitor --------------------------------------------------------------

    typedef struct {
        int core;
        int waves;
        int regs;
        int lds;
    } release_t;

    release_t    releases [$];
    bit          monitor_on = 0;
    int          watch_event = -1;
    int          watch_done = -1;
    int          watch_wake = -1;
    int          cmpl_ready_low = 0;

    always @(posedge clk) begin
        if (rst_n && monitor_on) begin
            if (!cmpl_ready) begin
                cmpl_ready_low++;
            end

            // no control output is unknown once out of reset
            if ($isunknown({cmpl_ready, rec_rd_en, cnt_rd_en, cnt_wr_en, rel_valid, free_valid,
                            inc_valid, retire_qctx_req, queue_unretired, wr_error_valid,
                            m_axi_awvalid, m_axi_wvalid, m_axi_bready})) begin
                $display("ERROR cycle %0d: a control output is unknown", cycle);
                errors++;
            end

            // completions
            if (cmpl_valid && cmpl_ready) begin
                int       slot;
                release_t expected;
                slot = int'(cmpl_data[6:0]);
                completions_made++;
                slot_count[slot]++;
                if (slot_count[slot] > slot_packet[slot].total) begin
                    $display("ERROR cycle %0d: too many completions for slot %0d", cycle, slot);
                    errors++;
                end
                if (slot_count[slot] == slot_packet[slot].total) begin
                    slot_done_cycle[slot] = cycle;
                    if (slot_packet[slot].number == watch_event) begin
                        watch_done = cycle;
                    end
                end
                expected.core  = int'(cmpl_data[13:7]);
                expected.waves = slot_packet[slot].waves;
                expected.regs  = slot_packet[slot].regs;
                expected.lds   = slot_packet[slot].lds;
                releases.push_back(expected);
            end

            // resource release
            if (rel_valid) begin
                if (releases.size() == 0) begin
                    $display("ERROR cycle %0d: release without a completion", cycle);
                    errors++;
                end else begin
                    release_t expected;
                    expected = releases.pop_front();
                    if (rel_core !== 7'(expected.core) || rel_waves !== 6'(expected.waves)
                        || rel_regs !== 12'(expected.regs) || rel_lds !== 12'(expected.lds)) begin
                        $display("ERROR cycle %0d: release core %0d %0d/%0d/%0d, expected core %0d %0d/%0d/%0d",
                                 cycle, rel_core, rel_waves, rel_regs, rel_lds,
                                 expected.core, expected.waves, expected.regs, expected.lds);
                        errors++;
                    end
                end
            end

            // event increments
            if (wake_valid) begin
                wakes_of_event[wake_event]++;
                if (wake_value !== 64'(wakes_of_event[wake_event])) begin
                    $display("ERROR cycle %0d: event %0d went to %0d, expected %0d", cycle,
                             wake_event, wake_value, wakes_of_event[wake_event]);
                    errors++;
                end
                if (int'(wake_event) == watch_event && watch_wake < 0) begin
                    watch_wake = cycle;
                end
            end

            // slot frees in queue order, after the last completion
            if (free_valid) begin
                int      slot;
                packet_t packet;
                slot   = int'(free_slot);
                packet = slot_packet[slot];
                entries_freed++;
                if (order[packet.queue].size() == 0 || order[packet.queue][0] != slot) begin
                    $display("ERROR cycle %0d: slot %0d of queue %0d freed out of order", cycle,
                             slot, packet.queue);
                    errors++;
                end else begin
                    void'(order[packet.queue].pop_front());
                end
                if (slot_done_cycle[slot] < 0 || slot_done_cycle[slot] >= cycle) begin
                    $display("ERROR cycle %0d: slot %0d freed before it was done", cycle, slot);
                    errors++;
                end
                frees_of_event[packet.number]++;
                if (wakes_of_event[packet.number] < frees_of_event[packet.number]) begin
                    $display("ERROR cycle %0d: slot %0d freed before its increment", cycle, slot);
                    errors++;
                end
                if (fence_wb_enable[packet.queue]) begin
                    write_t write;
                    write.queue = packet.queue;
                    write.value = 64'(frees_of_event[packet.number]);
                    writes_expected.push_back(write);
                end
                free_gaps.push_back(cycle - last_free_cycle);
                last_free_cycle = cycle;
            end

            // write errors
            if (wr_error_valid) begin
                if (errors_expected.size() == 0) begin
                    $display("ERROR cycle %0d: write error for queue %0d not expected", cycle, wr_error_queue);
                    errors++;
                end else begin
                    int queue;
                    queue = errors_expected.pop_front();
                    if (wr_error_queue !== 6'(queue)) begin
                        $display("ERROR cycle %0d: write error for queue %0d, expected %0d", cycle,
                                 wr_error_queue, queue);
                        errors++;
                    end
                end
            end

            // a queue with an entry appended three edges ago reads unretired
            for (int queue = 0; queue < 64; queue++) begin
                if (order[queue].size() > 0 && slot_append_cycle[order[queue][0]] <= cycle - 3
                    && !queue_unretired[queue]) begin
                    $display("ERROR cycle %0d: queue %0d has entries but reads retired", cycle, queue);
                    errors++;
                end
            end
        end
    end

    // -- Tasks ----------------------------------------------------------------

    task automatic add_packet(int queue, int number, int total);
        packet_t packet;
        packet.queue  = queue;
        packet.number = number;
        packet.total  = total;
        packet.waves  = $urandom_range(1, 32);
        packet.regs   = $urandom_range(0, 2048);
        packet.lds    = $urandom_range(0, 2048);
        packets.push_back(packet);
    endtask

    task automatic add_completion(int slot, int gap);
        completion_t item;
        item.slot = slot;
        item.core = $urandom_range(0, 127);
        item.gap  = gap;
        script.push_back(item);
    endtask

    function automatic int slot_of(int queue, int position);
        return appended[queue][position];
    endfunction

    task automatic wait_quiet(int limit);
        int start;
        bit busy;
        start = cycle;
        do begin
            @(negedge clk);
            busy = packets.size() > 0 || script.size() > 0 || pending.size() > 0 || cmpl_valid
                 || responses.size() > 0 || m_axi_awvalid || m_axi_wvalid || writes_expected.size() > 0;
            for (int queue = 0; queue < 64; queue++) begin
                busy |= order[queue].size() > 0;
            end
        end while (busy && cycle - start < limit);
        repeat (8) @(negedge clk);
        if (busy) begin
            $display("ERROR cycle %0d: still busy after %0d cycles", cycle, limit);
            errors++;
        end
        if (queue_unretired !== 64'd0) begin
            $display("ERROR cycle %0d: queues %h still read unretired", cycle, queue_unretired);
            errors++;
        end
        if (errors_expected.size() > 0) begin
            $display("ERROR cycle %0d: %0d write errors not reported", cycle, errors_expected.size());
            errors++;
            errors_expected.delete();
        end
    endtask

    task automatic read_event(int number, output logic [63:0] value);
        @(negedge clk);
        chk_valid = 1'b1;
        chk_event = 9'(number);
        do begin
            @(posedge clk);
        end while (!chk_ready);
        @(negedge clk);
        chk_valid = 1'b0;
        while (!chk_rvalid) begin
            @(posedge clk);
        end
        value = chk_rvalue;
    endtask

    // -- Tests ----------------------------------------------------------------

    int passed = 0;
    int failed = 0;
    int mark;

    task automatic finish_test(string name, int errors_before);
        if (errors == errors_before) begin
            passed++;
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    initial begin
        for (int slot = 0; slot < 128; slot++) begin
            free_pool.push_back(slot);
            slot_done_cycle[slot] = -1;
        end
        for (int queue = 0; queue < 64; queue++) begin
            fence_addr[queue] = 45'h1_0000_0000 + 45'(queue * 4099);
        end
        for (int number = 0; number < 512; number++) begin
            frees_of_event[number] = 0;
            wakes_of_event[number] = 0;
        end

        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (sweep_busy) begin
            @(negedge clk);
        end
        monitor_on = 1;

        // Completions of one kernel at every distance, alone and interleaved
        mark = errors;
        for (int round = 0; round < 3; round++) begin
            int first;
            int second;
            appended[0].delete();
            appended[1].delete();
            add_packet(0, 1, 40);
            add_packet(1, 2, 40);
            repeat (6) @(negedge clk);
            first  = slot_of(0, 0);
            second = slot_of(1, 0);
            for (int gap = 0; gap < 4; gap++) begin
                for (int k = 0; k < 4; k++) begin
                    add_completion(first, gap);
                end
            end
            for (int k = 0; k < 8; k++) begin
                add_completion(first, 0);
                add_completion(second, 0);
            end
            for (int k = 0; k < 8; k++) begin
                add_completion(first, 0);
                add_completion(second, 0);
                add_completion(second, 0);
            end
            for (int k = 0; k < 8; k++) begin
                add_completion(second, k % 3);
            end
            for (int k = 0; k < 8; k++) begin
                add_completion(second, 0);
                add_completion(first, 1);
            end
            wait_quiet(2000);
        end
        $display("distance: 3 rounds of two 40-workgroup kernels on reused slots");
        finish_test("distance", mark);

        // In-order retire within a queue, independent across queues
        mark = errors;
        begin
            int k1, k2, k4, k5;
            appended[3].delete();
            appended[4].delete();
            add_packet(3, 10, 4);
            add_packet(3, 11, 2);
            add_packet(3, 12, 0);
            add_packet(3, 13, 3);
            add_packet(4, 14, 1);
            repeat (8) @(negedge clk);
            k1 = slot_of(3, 0);
            k2 = slot_of(3, 1);
            k4 = slot_of(3, 3);
            k5 = slot_of(4, 0);
            add_completion(k2, 0);
            add_completion(k2, 0);
            add_completion(k4, 0);
            add_completion(k4, 0);
            add_completion(k4, 0);
            add_completion(k5, 0);
            add_completion(k1, 20);
            add_completion(k1, 0);
            add_completion(k1, 0);
            repeat (24) @(negedge clk);
            if (wakes_of_event[14] != 1 || wakes_of_event[10] != 0 || wakes_of_event[11] != 0
                || wakes_of_event[13] != 0) begin
                $display("ERROR order: queue 4 should have retired alone, queue 3 should wait");
                errors++;
            end
            add_completion(k1, 0);
            wait_quiet(500);
            if (wakes_of_event[10] != 1 || wakes_of_event[11] != 1 || wakes_of_event[12] != 1
                || wakes_of_event[13] != 1) begin
                $display("ERROR order: queue 3 entries did not all retire");
                errors++;
            end
        end
        finish_test("order", mark);

        // Zero-workgroup entries, and a burst of done entries in one queue
        mark = errors;
        for (int pass = 0; pass < 2; pass++) begin
            int total_gap;
            fence_wb_enable = (pass == 1) ? 64'h0000_0000_0000_0020 : 64'd0;
            entry_wait = 40;
            for (int k = 0; k < 32; k++) begin
                add_packet(5, 20 + k % 4, 0);
            end
            @(negedge clk);
            free_gaps.delete();
            wait_quiet(1000);
            total_gap = 0;
            for (int k = 1; k < free_gaps.size(); k++) begin
                total_gap += free_gaps[k];
            end
            $display("zero: 32 done entries of one queue, fence write-back %0s, %.2f cycles per retire",
                     (pass == 1) ? "on" : "off", real'(total_gap) / (free_gaps.size() - 1));
            if (real'(total_gap) / (free_gaps.size() - 1) > 4.0) begin
                $display("ERROR zero: slower than one retire every four cycles");
                errors++;
            end
        end
        fence_wb_enable = '0;
        appended[6].delete();
        for (int k = 0; k < 12; k++) begin
            add_packet(6, 30, k % 3 == 0 ? 0 : 2);
        end
        repeat (16) @(negedge clk);
        for (int k = 0; k < 12; k++) begin
            if (k % 3 != 0) begin
                add_completion(slot_of(6, k), 1);
                add_completion(slot_of(6, k), 0);
            end
        end
        wait_quiet(500);
        finish_test("zero", mark);

        // Fence write format, back-pressure and write errors
        mark = errors;
        fence_wb_enable = 64'hFFFF_0000_FFFF_0000;
        aw_chance = 60;
        w_chance = 50;
        b_latency_low = 1;
        b_latency_high = 30;
        grant_chance = 50;
        bad_resp[writes_done + 3]  = 2;
        bad_resp[writes_done + 7]  = 3;
        bad_id[writes_done + 11]   = 1;
        bad_resp[writes_done + 12] = 1;
        random_on = 1;
        for (int k = 0; k < 200; k++) begin
            add_packet($urandom_range(0, 63), $urandom_range(0, 511), $urandom_range(0, 4));
        end
        wait_quiet(5000);
        grant_direct = 1;
        for (int k = 0; k < 200; k++) begin
            add_packet($urandom_range(0, 63), $urandom_range(0, 511), $urandom_range(0, 4));
        end
        wait_quiet(5000);
        $display("axi: %0d fence writes, four with a bad response or ID", writes_done);
        grant_direct = 0;
        aw_chance = 100;
        w_chance = 100;
        b_latency_high = 4;
        grant_chance = 100;
        finish_test("axi", mark);

        // Fence-release part: completion handshake to the wake broadcast
        mark = errors;
        random_on = 0;
        fence_wb_enable = '0;
        begin
            int kernel;
            watch_event = 300;
            watch_wake  = -1;
            appended[7].delete();
            add_packet(7, 300, 4);
            repeat (8) @(negedge clk);
            kernel = slot_of(7, 0);
            for (int k = 0; k < 4; k++) begin
                add_completion(kernel, 0);
            end
            wait_quiet(200);
            $display("fence: last completion handshake E0, wake_valid registered at E%0d",
                     watch_wake - watch_done - 1);
            if (watch_wake - watch_done - 1 != 4) begin
                $display("ERROR fence: wake_valid must be registered at E4");
                errors++;
            end
            watch_event = -1;
        end
        finish_test("fence", mark);

        // Sustained load: four-workgroup kernels on all queues, a completion
        // offered every cycle
        mark = errors;
        begin
            int start;
            int made;
            logic [63:0] value;
            fence_wb_enable = 64'hAAAA_AAAA_AAAA_AAAA;
            launch_delay = 64;
            random_on = 1;
            random_rate = 100;
            cmpl_ready_low = 0;
            for (int k = 0; k < 1600; k++) begin
                add_packet(k % 64, k % 64 + 64 * (k % 3), k % 16 == 15 ? 0 : 4);
            end
            repeat (200) @(negedge clk);
            start = cycle;
            made = random_completions;
            repeat (2000) @(negedge clk);
            $display("load: %.3f completions a cycle over 2000 cycles, cmpl_ready low %0d cycles",
                     real'(random_completions - made) / 2000.0, cmpl_ready_low);
            if (real'(random_completions - made) / 2000.0 < 0.99 || cmpl_ready_low != 0) begin
                $display("ERROR load: completions were not accepted every cycle");
                errors++;
            end
            wait_quiet(20000);
            if (free_pool.size() != 128) begin
                $display("ERROR load: %0d slots free at the end, expected 128", free_pool.size());
                errors++;
            end
            for (int number = 0; number < 192; number += 37) begin
                read_event(number, value);
                if (value !== 64'(frees_of_event[number])) begin
                    $display("ERROR load: event %0d reads %0d, expected %0d", number, value,
                             frees_of_event[number]);
                    errors++;
                end
            end
        end
        finish_test("load", mark);

        $display("totals: %0d entries, %0d freed, %0d completions, %0d fence writes",
                 entries_made, entries_freed, completions_made, writes_done);
        if (entries_made != entries_freed) begin
            $display("ERROR totals: entries lost");
            errors++;
            failed++;
        end
        $display("hws_retire_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hws_retire_tb failed");
        end
        $finish;
    end

endmodule
