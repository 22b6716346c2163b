// ------------------------------------------------------------------
// hws_front_bench.svh  Scheduler, parser and queue context bench
// ------------------------------------------------------------------

// Included in the body of a unit test module. It holds the three units, the
// queue context macro, and behavioural stand-ins for the doorbells, the
// fetcher and packet buffer, the event banks, retire and the grid.

    // ==================================================================
    // Clock, reset, knobs
    // ==================================================================
    logic clk = 1'b0;
    logic rst_n = 1'b0;
    logic scan_en = 1'b0;

    always #1 clk = ~clk;

    int cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    int fetch_latency = 20;
    int kernel_time   = 6;
    int chk_latency   = 1;
    bit chk_open      = 1'b1;
    bit inc_announce  = 1'b0;
    bit grid_open     = 1'b1;
    bit grid_walk     = 1'b0;
    bit retire_open   = 1'b1;

    // per-queue read latency, -1 for fetch_latency
    int queue_fetch_latency [64] = '{default: -1};

    int errors = 0;

    function automatic void fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // ==================================================================
    // Signals
    // ==================================================================
    logic [64*13-1:0] db_write_index;

    logic             fetch_valid;
    logic             fetch_ready;
    logic [5:0]       fetch_queue;
    logic [12:0]      fetch_index;
    logic [47:6]      fetch_addr;

    logic             ctx_fetch_req;
    logic [5:0]       ctx_fetch_queue;
    logic             ctx_fetch_gnt;
    logic             ctx_fetch_rvalid;
    logic             ctx_recheck_req;
    logic [5:0]       ctx_recheck_queue;
    logic             ctx_recheck_gnt;
    logic             ctx_recheck_rvalid;
    logic [63:0]      ctx_recheck_wait;
    logic             ctx_wait_req;
    logic [5:0]       ctx_wait_queue;
    logic [63:0]      ctx_wait_value;
    logic             ctx_wait_gnt;
    logic [255:0]     qctx_rd_row;

    logic             qctx_en;
    logic             qctx_we;
    logic [5:0]       qctx_addr;
    logic [255:0]     qctx_wr_data;
    logic [255:0]     qctx_rd_data;

    logic [63:0]      queue_blocked;
    logic [63:0]      queue_stopped;
    logic [63:0]      queue_skip;
    logic             parse_done;
    logic [5:0]       parse_queue;
    logic [12:0]      parse_index;
    logic [1:0]       parse_outcome;
    logic [2:0]       parse_error;
    logic [6:0]       parse_slot;
    logic             hold_pending_valid;
    logic [5:0]       hold_pending_queue;
    logic             fence_met;
    logic             fence_unmet;
    logic [63:0]      fence_wait_value;
    logic             parse_launch_valid;
    logic [6:0]       parse_launch_slot;
    logic             parse_launch_ready;

    logic             pkt_valid;
    logic [3:0]       pkt_slot;
    logic [5:0]       pkt_queue;
    logic [12:0]      pkt_index;
    logic             pkt_error;
    logic             pkt_pop;
    logic             pktbuf_rd_en;
    logic [5:0]       pktbuf_rd_addr;
    logic [127:0]     pktbuf_rd_data;

    logic             parser_chk_valid;
    logic             parser_chk_ready;
    logic [8:0]       parser_chk_event;
    logic [5:0]       parser_chk_tag;
    logic             parser_chk_rvalid;
    logic [5:0]       parser_chk_rtag;
    logic [63:0]      parser_chk_rvalue;
    logic             sched_chk_valid;
    logic             sched_chk_ready;
    logic [8:0]       sched_chk_event;
    logic [5:0]       sched_chk_tag;
    logic             sched_chk_rvalid;
    logic [5:0]       sched_chk_rtag;
    logic [63:0]      sched_chk_rvalue;
    logic             inc_valid;
    logic             inc_ready;
    logic [8:0]       inc_event;
    logic             wake_valid;
    logic [8:0]       wake_event;
    logic [63:0]      wake_value;

    logic             kdesc_wr_en;
    logic [6:0]       kdesc_wr_addr;
    logic [127:0]     kdesc_wr_data;
    logic             rec_wr_en;
    logic [6:0]       rec_wr_addr;
    logic [63:0]      rec_wr_data;
    logic             entry_valid;
    logic [6:0]       entry_slot;
    logic [5:0]       entry_queue;
    logic [8:0]       entry_event;
    logic             entry_done;
    logic             free_valid;
    logic [6:0]       free_slot;

    logic [63:0]      queue_unretired;
    logic             wr_error_valid;
    logic [5:0]       wr_error_queue;
    logic [63:0]      fence_wb_enable;
    logic             retire_qctx_req;
    logic [5:0]       retire_qctx_queue;
    logic             retire_qctx_gnt;
    logic             retire_qctx_rvalid;

    logic             launch_valid;
    logic             launch_ready;
    logic [6:0]       launch_slot;

    logic [5:0]       cfg_queue;
    logic             cfg_ctrl_we;
    logic [1:0]       cfg_ctrl_wdata;
    logic [1:0]       q_ctrl_rdata;
    logic [63:0]      q_status_rdata;
    logic             q_ring_allowed;
    logic             cfg_qctx_req;
    logic             cfg_qctx_we;
    logic             cfg_qctx_field;
    logic [5:0]       cfg_qctx_queue;
    logic [63:0]      cfg_qctx_wdata;
    logic             cfg_qctx_ack;
    logic [63:0]      cfg_qctx_rdata;

    // ==================================================================
    // Units
    // ==================================================================
    hws_qsched u_qsched (.*);

    hws_parser u_parser (.*);

    hws_qctx u_qctx (.*);

    hws_sram_sp64x256 u_qctx_ram (
        .clk          (clk),
        .bist_sel     (1'b0),
        .en           (qctx_en),
        .we           (qctx_we),
        .addr         (qctx_addr),
        .wr_data      (qctx_wr_data),
        .rd_data      (qctx_rd_data),
        .bist_en      (1'b0),
        .bist_we      (1'b0),
        .bist_addr    (6'd0),
        .bist_wr_data (256'd0)
    );

    // ==================================================================
    // Host rings
    // ==================================================================
    logic [127:0] host_rows [longint];
    bit           host_bad  [longint];
    longint       ring_base [64];
    int           ring_log2 [64];

    function automatic longint packet_line(int queue, int index);
        return (ring_base[queue] >> 6) + (index % (1 << ring_log2[queue]));
    endfunction

    function automatic void put_packet(int queue, int index, logic [127:0] row0, logic [127:0] row1);
        longint line = packet_line(queue, index);
        host_rows[4*line]     = row0;
        host_rows[4*line + 1] = row1;
        host_rows[4*line + 2] = {4{32'hdead_0002}};
        host_rows[4*line + 3] = {4{32'hdead_0003}};
        host_bad[line]        = 1'b0;
    endfunction

    function automatic logic [127:0] dispatch_row0(int x, int y, int z, int waves, int regs, int lds, int ev);
        logic [127:0] row = 128'd0;
        row[7:0]    = 8'h01;
        row[24:16]  = ev[8:0];
        row[47:32]  = x[15:0];
        row[63:48]  = y[15:0];
        row[79:64]  = z[15:0];
        row[85:80]  = waves[5:0];
        row[97:86]  = regs[11:0];
        row[109:98] = lds[11:0];
        return row;
    endfunction

    function automatic logic [127:0] kernel_row1(longint kernel);
        logic [127:0] row = 128'd0;
        row[47:6] = kernel[41:0];
        return row;
    endfunction

    // dispatch tagged by its kernel object address
    function automatic void put_dispatch(int queue, int index, int ev, longint kernel, int x = 1, int y = 1, int z = 1);
        put_packet(queue, index, dispatch_row0(x, y, z, 4, 64, 128, ev), kernel_row1(kernel));
    endfunction

    function automatic void put_fence(int queue, int index, int ev, logic [63:0] wait_value);
        logic [127:0] row0 = 128'd0;
        row0[7:0]   = 8'h02;
        row0[24:16] = ev[8:0];
        put_packet(queue, index, row0, {64'd0, wait_value});
    endfunction

    function automatic void put_signal(int queue, int index, int ev);
        logic [127:0] row0 = 128'd0;
        row0[7:0]   = 8'h03;
        row0[24:16] = ev[8:0];
        put_packet(queue, index, row0, 128'd0);
    endfunction

    // ==================================================================
    // Doorbells
    // ==================================================================
    task automatic doorbell(int queue, int write_index);
        @(posedge clk);
        db_write_index[13*queue +: 13] <= write_index[12:0];
    endtask

    // ==================================================================
    // Fetcher and packet buffer
    // ==================================================================
    typedef struct {
        int     queue;
        int     index;
        longint line;
        int     slot;
        int     due;
    } fetch_t;

    fetch_t       fetch_list [$];
    int           fetch_log  [64][$];
    int           fetch_blocked_count [64];
    logic [127:0] pktbuf_mem [0:63];
    bit           slot_complete [16];
    bit           slot_failed   [16];
    int           slot_queue    [16];
    int           slot_index    [16];
    int           slot_head;
    int           slot_tail;
    int           slot_count;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetch_list.delete();
            slot_head   = 0;
            slot_tail   = 0;
            slot_count  = 0;
            for (int s = 0; s < 16; s++) begin
                slot_complete[s] = 1'b0;
            end
            fetch_ready    <= 1'b0;
            pkt_valid      <= 1'b0;
            pkt_slot       <= 4'd0;
            pkt_queue      <= 6'd0;
            pkt_index      <= 13'd0;
            pkt_error      <= 1'b0;
            pktbuf_rd_data <= 'x;
        end else begin
            pktbuf_rd_data <= pktbuf_rd_en ? pktbuf_mem[pktbuf_rd_addr] : 'x;

            if (pkt_pop) begin
                if (!pkt_valid) begin
                    fail("pkt_pop without pkt_valid");
                end
                slot_complete[slot_head] = 1'b0;
                slot_head  = (slot_head + 1) % 16;
                slot_count = slot_count - 1;
            end

            if (fetch_valid && fetch_ready) begin
                fetch_t request;
                request.queue = fetch_queue;
                request.index = fetch_index;
                request.line  = {22'd0, fetch_addr};
                request.slot  = slot_tail;
                request.due   = cycle + (queue_fetch_latency[fetch_queue] < 0 ? fetch_latency
                                                                          : queue_fetch_latency[fetch_queue]);
                if (request.line != packet_line(request.queue, request.index)) begin
                    fail($sformatf("fetch address %0h for queue %0d index %0d", request.line,
                                   request.queue, request.index));
                end
                fetch_log[request.queue].push_back(request.index);
                if (queue_blocked[request.queue]) begin
                    fetch_blocked_count[request.queue]++;
                end
                slot_queue[slot_tail] = request.queue;
                slot_index[slot_tail] = request.index;
                slot_tail  = (slot_tail + 1) % 16;
                slot_count = slot_count + 1;
                fetch_list.push_back(request);
            end

            if (fetch_list.size() > 0 && fetch_list[0].due <= cycle) begin
                fetch_t done_request;
                done_request = fetch_list.pop_front();
                for (int r = 0; r < 4; r++) begin
                    if (host_rows.exists(4*done_request.line + r)) begin
                        pktbuf_mem[4*done_request.slot + r] = host_rows[4*done_request.line + r];
                    end else begin
                        pktbuf_mem[4*done_request.slot + r] = 'x;
                    end
                end
                slot_failed[done_request.slot]   = host_bad.exists(done_request.line)
                                                 && host_bad[done_request.line];
                slot_complete[done_request.slot] = 1'b1;
            end

            fetch_ready <= slot_count < 16;
            pkt_valid   <= slot_complete[slot_head];
            pkt_slot    <= slot_head[3:0];
            pkt_queue   <= slot_queue[slot_head][5:0];
            pkt_index   <= slot_index[slot_head][12:0];
            pkt_error   <= slot_failed[slot_head];
        end
    end

    // ==================================================================
    // Event banks
    // ==================================================================
    typedef struct {
        int          when;
        int          ev;
        bit          set;
        logic [63:0] value;
    } event_write_t;

    logic [63:0]  events [0:511];
    event_write_t event_writes [$];
    int           event_write_count [512];
    bit           inc_stage_valid [2];
    int           inc_stage_event [2];
    logic [63:0]  parser_pipe_value [2];
    logic [5:0]   parser_pipe_tag   [2];
    bit           parser_pipe_valid [2];
    logic [63:0]  sched_pipe_value  [2];
    logic [5:0]   sched_pipe_tag    [2];
    bit           sched_pipe_valid  [2];

    // A write queued for cycle 0 lands as soon as the banks are free. With
    // inc_announce set, an increment is announced on inc_valid two edges
    // before it lands and is broadcast, as retire and the banks do, and no
    // other write is taken until it has landed.
    function automatic void event_increment(int ev, int when = 0);
        event_write_t w;
        w.when  = when;
        w.ev    = ev;
        w.set   = 1'b0;
        w.value = 64'd0;
        event_writes.push_back(w);
    endfunction

    function automatic void event_set(int ev, logic [63:0] value, int when = 0);
        event_write_t w;
        w.when  = when;
        w.ev    = ev;
        w.set   = 1'b1;
        w.value = value;
        event_writes.push_back(w);
    endfunction

    always @(posedge clk) begin
        if (!rst_n) begin
            event_writes.delete();
            for (int e = 0; e < 512; e++) begin
                events[e] = 64'd0;
                event_write_count[e] = 0;
            end
            for (int p = 0; p < 2; p++) begin
                parser_pipe_valid[p] = 1'b0;
                sched_pipe_valid[p]  = 1'b0;
                inc_stage_valid[p]   = 1'b0;
            end
            inc_valid         <= 1'b0;
            inc_ready         <= 1'b0;
            inc_event         <= 9'd0;
            wake_valid        <= 1'b0;
            wake_event        <= 9'd0;
            wake_value        <= 64'd0;
            parser_chk_ready  <= 1'b0;
            parser_chk_rvalid <= 1'b0;
            parser_chk_rtag   <= 6'd0;
            parser_chk_rvalue <= 64'd0;
            sched_chk_ready   <= 1'b0;
            sched_chk_rvalid  <= 1'b0;
            sched_chk_rtag    <= 6'd0;
            sched_chk_rvalue  <= 64'd0;
        end else begin
            int chosen;

            // one write a cycle, the earliest due first, before any read
            chosen = -1;
            if (!inc_stage_valid[0] && !inc_stage_valid[1]) begin
                for (int i = 0; i < event_writes.size(); i++) begin
                    if (chosen < 0 && event_writes[i].when <= cycle) begin
                        chosen = i;
                    end
                end
            end
            wake_valid <= 1'b0;
            inc_valid  <= 1'b0;
            inc_ready  <= 1'b1;
            if (inc_stage_valid[1]) begin
                int ev;
                ev = inc_stage_event[1];
                events[ev] = events[ev] + 64'd1;
                event_write_count[ev]++;
                wake_valid <= 1'b1;
                wake_event <= ev[8:0];
                wake_value <= events[ev];
            end
            inc_stage_valid[1] = inc_stage_valid[0];
            inc_stage_event[1] = inc_stage_event[0];
            inc_stage_valid[0] = 1'b0;
            if (chosen >= 0) begin
                event_write_t w;
                w = event_writes[chosen];
                event_writes.delete(chosen);
                if (inc_announce && !w.set) begin
                    inc_stage_valid[0] = 1'b1;
                    inc_stage_event[0] = w.ev;
                    inc_valid <= 1'b1;
                    inc_event <= w.ev[8:0];
                end else begin
                    events[w.ev] = w.set ? w.value : events[w.ev] + 64'd1;
                    event_write_count[w.ev]++;
                    wake_valid <= 1'b1;
                    wake_event <= w.ev[8:0];
                    wake_value <= events[w.ev];
                end
            end

            // check reads, answered after chk_latency edges
            parser_pipe_valid[1] = parser_pipe_valid[0];
            parser_pipe_value[1] = parser_pipe_value[0];
            parser_pipe_tag[1]   = parser_pipe_tag[0];
            parser_pipe_valid[0] = parser_chk_valid && parser_chk_ready;
            parser_pipe_value[0] = events[parser_chk_event];
            parser_pipe_tag[0]   = parser_chk_tag;
            sched_pipe_valid[1]  = sched_pipe_valid[0];
            sched_pipe_value[1]  = sched_pipe_value[0];
            sched_pipe_tag[1]    = sched_pipe_tag[0];
            sched_pipe_valid[0]  = sched_chk_valid && sched_chk_ready;
            sched_pipe_value[0]  = events[sched_chk_event];
            sched_pipe_tag[0]    = sched_chk_tag;

            parser_chk_rvalid <= parser_pipe_valid[chk_latency - 1];
            parser_chk_rvalue <= parser_pipe_valid[chk_latency - 1] ? parser_pipe_value[chk_latency - 1] : 64'd0;
            parser_chk_rtag   <= parser_pipe_tag[chk_latency - 1];
            sched_chk_rvalid  <= sched_pipe_valid[chk_latency - 1];
            sched_chk_rvalue  <= sched_pipe_valid[chk_latency - 1] ? sched_pipe_value[chk_latency - 1] : 64'd0;
            sched_chk_rtag    <= sched_pipe_tag[chk_latency - 1];
            parser_chk_ready  <= chk_open;
            sched_chk_ready   <= chk_open;
        end
    end

    // ==================================================================
    // Retire and grid
    // ==================================================================
    typedef struct {
        int     cycle;
        int     queue;
        int     slot;
        int     ev;
        bit     done;
        bit     kernel;
        longint tag;
        int     total;
    } entry_t;

    entry_t       entry_log [64][$];
    int           retire_list [64][$];
    bit           slot_busy [128];
    bit           slot_finished [128];
    int           slot_due [128];
    int           slot_event [128];
    int           slot_queue_of [128];
    longint       slot_tag [128];
    int           slot_launches [128];
    logic [127:0] kdesc_mem [0:127];
    int           kdesc_cycle [128];
    logic [63:0]  rec_mem [0:127];
    longint       launch_log [64][$];
    int           launch_cycle_log [$];
    int           retire_pointer;
    int           grid_free_cycle;
    logic [44:0]  fence_address_seen [64];
    int           fence_reads_pending [$];

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int q = 0; q < 64; q++) begin
                retire_list[q].delete();
            end
            for (int s = 0; s < 128; s++) begin
                slot_busy[s]     = 1'b0;
                slot_finished[s] = 1'b0;
                slot_due[s]      = -1;
                slot_launches[s] = 0;
                kdesc_cycle[s]   = -1;
            end
            fence_reads_pending.delete();
            retire_pointer = 0;
            grid_free_cycle = 0;
            free_valid      <= 1'b0;
            free_slot       <= 7'd0;
            queue_unretired <= 64'd0;
            launch_ready    <= 1'b0;
            retire_qctx_req <= 1'b0;
            retire_qctx_queue <= 6'd0;
        end else begin
            logic [63:0] unretired;

            if (kdesc_wr_en) begin
                kdesc_mem[kdesc_wr_addr]   = kdesc_wr_data;
                kdesc_cycle[kdesc_wr_addr] = cycle;
            end
            if (rec_wr_en) begin
                rec_mem[rec_wr_addr] = rec_wr_data;
            end

            // retire-order entries
            if (entry_valid) begin
                entry_t entry;
                if (!rec_wr_en || rec_wr_addr != entry_slot) begin
                    fail("entry without its record write");
                end
                if (slot_busy[entry_slot]) begin
                    fail($sformatf("slot %0d handed out twice", entry_slot));
                end
                if (rec_wr_data[54:49] != entry_queue || rec_wr_data[63:55] != entry_event) begin
                    fail("record queue or event differs from the entry");
                end
                entry.cycle  = cycle;
                entry.queue  = entry_queue;
                entry.slot   = entry_slot;
                entry.ev     = entry_event;
                entry.done   = entry_done;
                entry.kernel = kdesc_wr_en && kdesc_wr_addr == entry_slot;
                entry.tag    = entry.kernel ? longint'(kdesc_wr_data[119:78]) : longint'(entry_event);
                entry.total  = rec_wr_data[18:0];
                entry_log[entry_queue].push_back(entry);
                retire_list[entry_queue].push_back(entry_slot);
                slot_busy[entry_slot]     = 1'b1;
                slot_finished[entry_slot] = entry_done;
                slot_event[entry_slot]    = entry_event;
                slot_queue_of[entry_slot] = entry_queue;
                slot_tag[entry_slot]      = entry.tag;
                slot_launches[entry_slot] = 0;
            end

            // grid
            if (launch_valid && launch_ready) begin
                if (!slot_busy[launch_slot] || slot_finished[launch_slot]) begin
                    fail($sformatf("launch of slot %0d that holds no kernel", launch_slot));
                end
                if (kdesc_cycle[launch_slot] < 0 || kdesc_cycle[launch_slot] >= cycle) begin
                    fail($sformatf("launch of slot %0d before its descriptor write", launch_slot));
                end
                slot_launches[launch_slot]++;
                if (slot_launches[launch_slot] > 1) begin
                    fail($sformatf("slot %0d launched twice", launch_slot));
                end
                slot_due[launch_slot] = cycle + kernel_time;
                launch_log[slot_queue_of[launch_slot]].push_back(longint'(kdesc_mem[launch_slot][119:78]));
                launch_cycle_log.push_back(cycle);
                grid_free_cycle = cycle + int'(rec_mem[launch_slot][18:0]);
            end
            // a walking grid takes the next kernel once the last one's
            // workgroups have gone, one a cycle
            launch_ready <= grid_open && (!grid_walk || cycle + 1 >= grid_free_cycle);

            for (int s = 0; s < 128; s++) begin
                if (slot_due[s] == cycle) begin
                    slot_finished[s] = 1'b1;
                    slot_due[s]      = -1;
                end
            end

            // in-order retire, one entry a cycle
            free_valid <= 1'b0;
            if (retire_open) begin
                for (int i = 0; i < 64; i++) begin
                    int q;
                    int s;
                    q = (retire_pointer + i) % 64;
                    if (retire_list[q].size() > 0 && slot_finished[retire_list[q][0]]) begin
                        s = retire_list[q].pop_front();
                        slot_busy[s]     = 1'b0;
                        slot_finished[s] = 1'b0;
                        event_increment(slot_event[s], cycle + 1);
                        if (fence_wb_enable[q]) begin
                            fence_reads_pending.push_back(q);
                        end
                        free_valid     <= 1'b1;
                        free_slot      <= s[6:0];
                        retire_pointer = (q + 1) % 64;
                        break;
                    end
                end
            end

            // fence address reads, granted in the request cycle
            if (retire_qctx_req && retire_qctx_gnt) begin
                retire_qctx_req <= 1'b0;
            end else if (!retire_qctx_req && fence_reads_pending.size() > 0) begin
                retire_qctx_req   <= 1'b1;
                retire_qctx_queue <= fence_reads_pending.pop_front();
            end
            if (retire_qctx_rvalid) begin
                fence_address_seen[retire_qctx_queue] = qctx_rd_row[108:64];
            end

            for (int q = 0; q < 64; q++) begin
                unretired[q] = retire_list[q].size() > 0;
            end
            queue_unretired <= unretired;
        end
    end

    // ==================================================================
    // Configuration access
    // ==================================================================
    // Tasks drive the units a little after the edge. Verilator lets a task's
    // nonblocking drive on the edge itself reach registers behind a clock
    // gate on that same edge.
    task automatic after_edge();
        @(posedge clk);
        #0.1;
    endtask

    task automatic ctrl_write(int queue, bit enable, bit writeback);
        after_edge();
        cfg_queue      <= queue[5:0];
        cfg_ctrl_wdata <= {writeback, enable};
        cfg_ctrl_we    <= 1'b1;
        after_edge();
        cfg_ctrl_we    <= 1'b0;
    endtask

    task automatic status_read(int queue, output logic [63:0] status);
        @(posedge clk);
        cfg_queue <= queue[5:0];
        repeat (3) @(posedge clk);
        status = q_status_rdata;
    endtask

    task automatic qctx_access(bit write, bit fence, int queue, logic [63:0] wdata, output logic [63:0] rdata);
        int waited = 0;
        after_edge();
        cfg_qctx_req   <= 1'b1;
        cfg_qctx_we    <= write;
        cfg_qctx_field <= fence;
        cfg_qctx_queue <= queue[5:0];
        cfg_qctx_wdata <= wdata;
        do begin
            @(posedge clk);
            waited++;
        end while (!cfg_qctx_ack && waited < 64);
        if (waited > 32) begin
            fail($sformatf("queue context access took %0d cycles", waited));
        end
        rdata = cfg_qctx_rdata;
        #0.1;
        cfg_qctx_req <= 1'b0;
    endtask

    task automatic setup_queue(int queue, longint base, int log2, bit writeback = 1'b0);
        logic [63:0] unused;
        logic [63:0] ring;
        ring_base[queue] = base;
        ring_log2[queue] = log2;
        ring = 64'd0;
        ring[47:6]  = base[47:6];
        ring[51:48] = log2[3:0];
        qctx_access(1'b1, 1'b0, queue, ring, unused);
        ctrl_write(queue, 1'b1, writeback);
    endtask

    // ==================================================================
    // Reset and checks
    // ==================================================================
    task automatic reset_bench();
        rst_n          <= 1'b0;
        db_write_index <= '0;
        cfg_queue      <= 6'd0;
        cfg_ctrl_we    <= 1'b0;
        cfg_ctrl_wdata <= 2'd0;
        cfg_qctx_req   <= 1'b0;
        cfg_qctx_we    <= 1'b0;
        cfg_qctx_field <= 1'b0;
        cfg_qctx_queue <= 6'd0;
        cfg_qctx_wdata <= 64'd0;
        wr_error_valid <= 1'b0;
        wr_error_queue <= 6'd0;
        fetch_latency = 20;
        kernel_time   = 6;
        chk_latency   = 1;
        chk_open      = 1'b1;
        inc_announce  = 1'b0;
        grid_open     = 1'b1;
        grid_walk     = 1'b0;
        retire_open   = 1'b1;
        host_rows.delete();
        host_bad.delete();
        for (int q = 0; q < 64; q++) begin
            fetch_log[q].delete();
            entry_log[q].delete();
            launch_log[q].delete();
            fetch_blocked_count[q] = 0;
            queue_fetch_latency[q] = -1;
            fence_address_seen[q]  = 45'd0;
        end
        launch_cycle_log.delete();
        // the macro is not reset; start every case from unknown contents
        for (int r = 0; r < 64; r++) begin
            u_qctx_ram.u_ram.memory[r] = 'x;
        end
        repeat (3) @(posedge clk);
        after_edge();
        rst_n <= 1'b1;
        @(posedge clk);
        @(negedge clk);
    endtask

    task automatic run_until_quiet(int limit = 2000);
        int quiet = 0;
        int spent = 0;
        while (quiet < 60 && spent < limit) begin
            @(posedge clk);
            spent++;
            if (pkt_valid || fetch_valid || entry_valid || launch_valid || parse_done
                || queue_unretired != 64'd0 || event_writes.size() > 0
                || inc_stage_valid[0] || inc_stage_valid[1]) begin
                quiet = 0;
            end else begin
                quiet++;
            end
        end
    endtask

    function automatic int free_slots();
        return $countones(u_parser.free_map);
    endfunction

    // tags of one queue's entries in order
    function automatic string entry_tags(int queue);
        string text = "";
        for (int i = 0; i < entry_log[queue].size(); i++) begin
            text = {text, $sformatf(" %0h", entry_log[queue][i].tag)};
        end
        return text;
    endfunction

    function automatic void expect_entries(int queue, longint expected [$]);
        string wanted = "";
        foreach (expected[i]) begin
            wanted = {wanted, $sformatf(" %0h", expected[i])};
        end
        if (entry_tags(queue) != wanted) begin
            fail($sformatf("queue %0d entries%s, expected%s", queue, entry_tags(queue), wanted));
        end
    endfunction

    function automatic void expect_launches(int queue, longint expected [$]);
        string seen = "";
        string wanted = "";
        for (int i = 0; i < launch_log[queue].size(); i++) begin
            seen = {seen, $sformatf(" %0h", launch_log[queue][i])};
        end
        foreach (expected[i]) begin
            wanted = {wanted, $sformatf(" %0h", expected[i])};
        end
        if (seen != wanted) begin
            fail($sformatf("queue %0d launches%s, expected%s", queue, seen, wanted));
        end
    endfunction

    // ==================================================================
    // Monitors
    // ==================================================================
    // Cycle numbers are those seen by the stand-ins at the same edge, so a
    // write scheduled for cycle N lands on the edge that sees cycle N.
    typedef struct {
        int cycle;
        int queue;
        int index;
    } row_read_t;

    int        reset_release_cycle;
    int        check_cycles [$];
    int        wait_grant_cycles [$];
    int        wake_cycles [$];
    row_read_t row0_reads [$];
    int        max_in_flight;
    bit        was_reset;

    always @(posedge clk) begin
        if (!rst_n) begin
            was_reset = 1'b1;
            check_cycles.delete();
            wait_grant_cycles.delete();
            wake_cycles.delete();
            row0_reads.delete();
            max_in_flight = 0;
        end else begin
            if (was_reset) begin
                reset_release_cycle = cycle;
                was_reset = 1'b0;
            end
            if (parser_chk_valid && parser_chk_ready) begin
                check_cycles.push_back(cycle);
            end
            if (ctx_wait_req && ctx_wait_gnt) begin
                wait_grant_cycles.push_back(cycle);
            end
            if (wake_valid) begin
                wake_cycles.push_back(cycle);
            end
            if (pktbuf_rd_en && pktbuf_rd_addr[1:0] == 2'd0) begin
                row_read_t read;
                read.cycle = cycle;
                read.queue = slot_queue[pktbuf_rd_addr[5:2]];
                read.index = slot_index[pktbuf_rd_addr[5:2]];
                row0_reads.push_back(read);
            end
            for (int q = 0; q < 64; q++) begin
                if (u_qsched.in_flight[2*q +: 2] > max_in_flight) begin
                    max_in_flight = u_qsched.in_flight[2*q +: 2];
                end
            end
        end
    end

    // cycle of the first row-0 read of a queue's packet, relative to reset
    function automatic int row0_read_cycle(int queue, int index);
        foreach (row0_reads[i]) begin
            if (row0_reads[i].queue == queue && row0_reads[i].index == index) begin
                return row0_reads[i].cycle - reset_release_cycle;
            end
        end
        return -1;
    endfunction

    // launch edge of a tagged kernel, or -1
    longint launch_tags [$];
    int     launch_tag_cycles [$];

    always @(posedge clk) begin
        if (!rst_n) begin
            launch_tags.delete();
            launch_tag_cycles.delete();
        end else if (launch_valid && launch_ready) begin
            launch_tags.push_back(longint'(kdesc_mem[launch_slot][119:78]));
            launch_tag_cycles.push_back(cycle);
        end
    end

    function automatic int launch_cycle(longint tag);
        foreach (launch_tags[i]) begin
            if (launch_tags[i] == tag) begin
                return launch_tag_cycles[i];
            end
        end
        return -1;
    endfunction

    int passed = 0;
    int failed = 0;

    function automatic string verdict(int errors_before);
        return errors == errors_before ? "pass" : "fail";
    endfunction

    task automatic finish_test(string name, int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask
