// ------------------------------------------------------------------
// hws_front_order_tb.sv  Held kernels, launch order and stopped queues
// ------------------------------------------------------------------

// Integer widths mix freely in the bench code, and its tasks drive the
// device's inputs with non-blocking assignments on purpose.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off INITIALDLY */

module hws_front_order_tb;

`include "hws_front_bench.svh"

    localparam longint RING_BASE = 64'h0000_3000_0000;

    localparam int PATH_WATCH     = 0;
    localparam int PATH_ANNOUNCED = 1;
    localparam int PATH_WOKEN     = 2;

    localparam int STOP_WRITE_ERROR  = 0;
    localparam int STOP_DISABLE      = 1;
    localparam int STOP_PACKET_ERROR = 2;

    function automatic longint ring_of(int queue);
        return RING_BASE + 64'h10_0000 * queue;
    endfunction

    function automatic string path_name(int path);
        case (path)
            PATH_WATCH:     return "watch list";
            PATH_ANNOUNCED: return "announced re-check";
            default:        return "woken re-check";
        endcase
    endfunction

    // ==================================================================
    // Monitors
    // ==================================================================
    typedef struct {
        int cycle;
        int queue;
        int index;
    } fetch_seen_t;

    fetch_seen_t fetches [$];

    // first edge at which the watched queue is stopped
    int stop_queue = -1;
    int stop_cycle = -1;

    // parser launch request standing when an event write lands
    int  release_event = -1;
    bit  release_seen;
    bit  parser_waiting_at_release;

    always @(posedge clk) begin
        if (!rst_n) begin
            fetches.delete();
            stop_cycle   = -1;
            release_seen = 1'b0;
        end else begin
            if (fetch_valid && fetch_ready) begin
                fetch_seen_t seen;
                seen.cycle = cycle;
                seen.queue = fetch_queue;
                seen.index = fetch_index;
                fetches.push_back(seen);
            end
            if (stop_cycle < 0 && stop_queue >= 0
                && ((wr_error_valid && wr_error_queue == stop_queue)
                    || (cfg_ctrl_we && cfg_queue == stop_queue && !cfg_ctrl_wdata[0])
                    || (parse_done && parse_queue == stop_queue && parse_error != 3'd0))) begin
                stop_cycle = cycle;
            end
            if (!release_seen && wake_valid && wake_event == release_event) begin
                release_seen = 1'b1;
                parser_waiting_at_release = parse_launch_valid;
            end
        end
    end

    // ==================================================================
    // Common steps
    // ==================================================================
    function automatic string tag_list(longint tags [$]);
        string text = "";
        foreach (tags[i]) begin
            text = {text, $sformatf(" %0h", tags[i])};
        end
        return text == "" ? " none" : text;
    endfunction

    // global launch order of the given kernels against the expected one
    function automatic void expect_order(longint expected [$], string what);
        longint seen [$];
        foreach (launch_tags[i]) begin
            foreach (expected[j]) begin
                if (launch_tags[i] == expected[j]) begin
                    seen.push_back(launch_tags[i]);
                end
            end
        end
        if (tag_list(seen) != tag_list(expected)) begin
            fail($sformatf("%s: grid took%s, expected%s", what, tag_list(seen), tag_list(expected)));
        end
    endfunction

    function automatic string fetched_after(int queue, int after_cycle);
        string text = "";
        foreach (fetches[i]) begin
            if (fetches[i].queue == queue && fetches[i].cycle > after_cycle) begin
                text = {text, $sformatf(" %0d", fetches[i].index)};
            end
        end
        return text == "" ? " none" : text;
    endfunction

    task automatic wait_blocked(int queue, string what);
        int waited = 0;
        while (!queue_blocked[queue] && waited < 500) begin
            @(posedge clk);
            waited++;
        end
        if (!queue_blocked[queue]) begin
            fail($sformatf("%s: queue %0d expected blocked on its fence, not blocked after 500 cycles",
                           what, queue));
        end
    endtask

    task automatic wait_held(int queue, string what);
        logic [63:0] status;
        int tries = 0;
        do begin
            status_read(queue, status);
            tries++;
        end while (!status[33] && tries < 100);
        if (!status[33]) begin
            fail($sformatf("%s: Q_STATUS %016h, expected a held dispatch within 400 cycles", what, status));
        end
    endtask

    // four queues blocked on events 60 to 63 fill the watch list
    task automatic fill_watch_list();
        for (int q = 10; q < 14; q++) begin
            setup_queue(q, ring_of(q), 3);
            put_fence(q, 0, 50 + q, 64'd1);
            doorbell(q, 1);
            repeat (30) @(posedge clk);
        end
    endtask

    // the release write of each path, taken at edge when
    task automatic release_event_at(int path, int ev, int when);
        release_event = ev;
        inc_announce  = path == PATH_ANNOUNCED;
        event_increment(ev, when);
    endtask

    function automatic void expect_quiet_end(string what);
        if (queue_unretired != 64'd0) begin
            fail($sformatf("%s: expected every entry retired, queues %016h still hold entries", what,
                           queue_unretired));
        end
    endfunction

    // ==================================================================
    // Held dispatch kept through a release without launch space
    // ==================================================================
    // Queue 2's kernel fills the closed grid's launch register, so queue
    // 3's first held kernel must wait after its release while queue 3
    // reads on to a second fence and a second held kernel.
    task automatic test_hold_kept();
        int mark = errors;
        int waits [5] = '{5, 15, 30, 50, 90};
        foreach (waits[w]) begin
            int sub = errors;
            string what = $sformatf("release wait %0d", waits[w]);
            logic [63:0] status;
            reset_bench();
            grid_open = 1'b0;
            setup_queue(2, ring_of(2), 3);
            setup_queue(3, ring_of(3), 4);
            put_dispatch(2, 0, 30, 'h120);
            doorbell(2, 1);
            repeat (40) @(posedge clk);

            put_fence(3, 0, 40, 64'd1);
            put_dispatch(3, 1, 31, 'h131);
            put_fence(3, 2, 41, 64'd1);
            put_dispatch(3, 3, 31, 'h132);
            put_dispatch(3, 4, 31, 'h133);
            doorbell(3, 5);
            wait_blocked(3, what);
            repeat (40) @(posedge clk);
            status_read(3, status);
            if (status[33:32] != 2'b11) begin
                fail($sformatf("%s: Q_STATUS %016h, expected blocked with a held dispatch", what, status));
            end

            event_set(40, 64'd1);
            repeat (waits[w]) @(posedge clk);
            event_set(41, 64'd1);
            repeat (4) @(posedge clk);
            grid_open = 1'b1;
            run_until_quiet();

            expect_launches(2, '{'h120});
            expect_launches(3, '{'h131, 'h132, 'h133});
            expect_order('{'h131, 'h132, 'h133}, what);
            expect_entries(3, '{'h131, 'h132, 'h133});
            expect_quiet_end(what);
            status_read(3, status);
            if (status[12:0] != 13'd5 || status[34:32] != 3'd0 || status[38:36] != 3'd0) begin
                fail($sformatf("%s: Q_STATUS %016h, expected read index 5, idle, unblocked, no error",
                               what, status));
            end
            if (free_slots() != 128) begin
                fail($sformatf("%s: %0d kernel slots free at the end, expected 128", what, free_slots()));
            end
            $display("  %s: %s", what, verdict(sub));
        end
        finish_test("held dispatch behind a fence kept until launched", mark);
    endtask

    // ==================================================================
    // Launch order, one queue, walking grid
    // ==================================================================
    // Queue 3: a kernel of 200 workgroups, three of 100, a fence on event
    // 20 and the held kernel. The grid walks one workgroup a cycle, so the
    // third short kernel waits at the parser's launch request while the
    // fence blocks. The release is written 0 to 40 edges after Q_STATUS
    // shows the hold.
    task automatic test_order_one_queue();
        int mark = errors;
        int delays [6] = '{0, 5, 10, 20, 30, 40};
        for (int path = PATH_WATCH; path <= PATH_WOKEN; path++) begin
            int reached = 0;
            foreach (delays[d]) begin
                int sub = errors;
                string what = $sformatf("%s, release %0d after the hold", path_name(path), delays[d]);
                reset_bench();
                if (path != PATH_WATCH) begin
                    fill_watch_list();
                end
                grid_walk = 1'b1;
                setup_queue(3, ring_of(3), 4);
                put_dispatch(3, 0, 30, 'h3a0, 200);
                for (int i = 1; i <= 3; i++) begin
                    put_dispatch(3, i, 30, 'h3a0 + i, 100);
                end
                put_fence(3, 4, 20, 64'd1);
                put_dispatch(3, 5, 31, 'h3af);
                doorbell(3, 6);
                wait_blocked(3, what);
                wait_held(3, what);
                repeat (delays[d]) @(posedge clk);
                release_event_at(path, 20, cycle + 1);
                run_until_quiet(3000);

                expect_launches(3, '{'h3a0, 'h3a1, 'h3a2, 'h3a3, 'h3af});
                expect_order('{'h3a0, 'h3a1, 'h3a2, 'h3a3, 'h3af}, what);
                expect_entries(3, '{'h3a0, 'h3a1, 'h3a2, 'h3a3, 'h3af});
                expect_quiet_end(what);
                if (release_seen && parser_waiting_at_release) begin
                    reached++;
                end
                $display("  %s: %s%s", what, verdict(sub),
                         release_seen && parser_waiting_at_release ? ", a kernel waited at the parser" : "");
            end
            if (reached == 0) begin
                fail($sformatf("%s: expected a kernel at the parser's launch request at the release in some run, saw none",
                               path_name(path)));
            end
        end
        finish_test("launch order of one queue across a fence release", mark);
    endtask

    // ==================================================================
    // Launch order, two queues, closed grid
    // ==================================================================
    // Queue 3 holds 0x3bf behind a fence on event 20. The grid is closed,
    // queue 4's first kernel fills the launch register and its second
    // waits at the parser's launch request. The grid opens from 2 edges
    // before to 16 after the release write.
    task automatic test_order_two_queues();
        int mark = errors;
        int offsets [8] = '{-2, 0, 1, 2, 3, 5, 8, 16};
        for (int path = PATH_WATCH; path <= PATH_WOKEN; path++) begin
            int reached = 0;
            foreach (offsets[o]) begin
                int sub = errors;
                int release_at;
                string what = $sformatf("%s, grid open at %0d", path_name(path), offsets[o]);
                logic [63:0] status;
                reset_bench();
                if (path != PATH_WATCH) begin
                    fill_watch_list();
                end
                setup_queue(3, ring_of(3), 4);
                setup_queue(4, ring_of(4), 4);
                put_fence(3, 0, 20, 64'd1);
                put_dispatch(3, 1, 31, 'h3bf);
                doorbell(3, 2);
                wait_blocked(3, what);
                repeat (40) @(posedge clk);
                status_read(3, status);
                if (status[33:32] != 2'b11) begin
                    fail($sformatf("%s: Q_STATUS %016h, expected blocked with a held dispatch", what,
                                   status));
                end

                grid_open = 1'b0;
                put_dispatch(4, 0, 32, 'h4b1);
                put_dispatch(4, 1, 32, 'h4b2);
                doorbell(4, 2);
                repeat (80) @(posedge clk);
                if (!parse_launch_valid) begin
                    fail($sformatf("%s: expected 4b2 at the parser's launch request before the release, saw none",
                                   what));
                end

                release_at = cycle + 4;
                release_event_at(path, 20, release_at);
                while (cycle < release_at + offsets[o]) begin
                    @(negedge clk);
                end
                grid_open = 1'b1;
                run_until_quiet();

                expect_launches(3, '{'h3bf});
                expect_launches(4, '{'h4b1, 'h4b2});
                expect_order('{'h4b1, 'h4b2, 'h3bf}, what);
                expect_quiet_end(what);
                if (release_seen && parser_waiting_at_release) begin
                    reached++;
                end
                $display("  %s: %s", what, verdict(sub));
            end
            if (reached == 0) begin
                fail($sformatf("%s: expected a kernel at the parser's launch request at the release in some run, saw none",
                               path_name(path)));
            end
        end
        finish_test("kernel waiting at the parser launched before a released one", mark);
    endtask

    // ==================================================================
    // Stopped queue with reads waiting for a packet slot
    // ==================================================================
    // Queue 5 runs 0xc50 with fence write-back on. Queues 16 to 23 take
    // all 16 packet slots with reads of 400 cycles, and queue 5's next
    // packets wait for a slot when the queue stops.
    localparam int STOPPED = 5;

    task automatic fill_packet_slots();
        for (int q = 16; q < 24; q++) begin
            setup_queue(q, ring_of(q), 3);
            queue_fetch_latency[q] = 400;
            put_dispatch(q, 0, 33, 'h1000 + 16 * q);
            put_dispatch(q, 1, 33, 'h1001 + 16 * q);
        end
        for (int q = 16; q < 24; q++) begin
            doorbell(q, 2);
        end
    endtask

    function automatic int slow_entries();
        int count = 0;
        for (int q = 16; q < 24; q++) begin
            count += entry_log[q].size();
        end
        return count;
    endfunction

    task automatic test_stop(int kind);
        int mark = errors;
        int waited;
        int last_index;
        int enable_cycle;
        int start_cycle;
        int code;
        bit was_waiting;
        string what;
        logic [63:0] status;
        longint entries [$];
        case (kind)
            STOP_WRITE_ERROR:  what = "write error";
            STOP_DISABLE:      what = "disable";
            default:           what = "packet error";
        endcase

        reset_bench();
        stop_queue = -1;
        setup_queue(STOPPED, ring_of(STOPPED), 4, 1'b1);
        put_dispatch(STOPPED, 0, 34, 'hc50);
        doorbell(STOPPED, 1);
        run_until_quiet();
        entries = '{'hc50};

        if (kind == STOP_PACKET_ERROR) begin
            // Packet 1 takes a slot before the slow reads and fails at its
            // parse, while packet 2 waits behind them for a slot.
            logic [127:0] row0 = 128'd0;
            row0[7:0] = 8'h07;
            put_packet(STOPPED, 1, row0, 128'd0);
            put_signal(STOPPED, 2, 35);
            put_dispatch(STOPPED, 3, 36, 'hc53);
            queue_fetch_latency[STOPPED] = 120;
            stop_queue = STOPPED;
            start_cycle = cycle;
            doorbell(STOPPED, 2);
            repeat (8) @(posedge clk);
            fill_packet_slots();
            waited = 0;
            while (!(fetch_valid && !fetch_ready) && waited < 200) begin
                @(posedge clk);
                waited++;
            end
            doorbell(STOPPED, 4);
            last_index = 4;
            code = 1;
        end else begin
            fill_packet_slots();
            waited = 0;
            while (!(fetch_valid && !fetch_ready) && waited < 200) begin
                @(posedge clk);
                waited++;
            end
            put_signal(STOPPED, 1, 35);
            put_dispatch(STOPPED, 2, 36, 'hc52);
            doorbell(STOPPED, 3);
            last_index = 3;
            code = kind == STOP_WRITE_ERROR ? 5 : 0;
        end

        // queue 5's read waits at the fetch port for a slot
        waited = 0;
        was_waiting = 1'b0;
        while (!was_waiting && waited < 200) begin
            @(posedge clk);
            waited++;
            was_waiting = fetch_valid && !fetch_ready && fetch_queue == STOPPED;
        end
        if (!was_waiting) begin
            fail($sformatf("%s: expected a read of queue %0d waiting for a packet slot, saw none", what,
                           STOPPED));
        end

        if (kind == STOP_PACKET_ERROR) begin
            waited = 0;
            while (stop_cycle < 0 && waited < 300) begin
                @(posedge clk);
                waited++;
            end
            if (stop_cycle < 0) begin
                fail($sformatf("%s: expected error 1 at the parse of packet 1, saw no error", what));
            end
            if (fetched_after(STOPPED, start_cycle) != " 1") begin
                fail($sformatf("%s: queue %0d fetched%s before its error, expected 1 only", what, STOPPED,
                               fetched_after(STOPPED, start_cycle)));
            end
        end else begin
            repeat (40) @(posedge clk);
            stop_queue = STOPPED;
            if (kind == STOP_WRITE_ERROR) begin
                after_edge();
                wr_error_valid <= 1'b1;
                wr_error_queue <= 6'(STOPPED);
                after_edge();
                wr_error_valid <= 1'b0;
            end else begin
                ctrl_write(STOPPED, 1'b0, 1'b1);
            end
        end

        // status 20 edges after the stop
        while (cycle < stop_cycle + 16) begin
            @(posedge clk);
        end
        status_read(STOPPED, status);
        if (status[12:0] != 13'd1 || status[38:36] != code[2:0]) begin
            fail($sformatf("%s: Q_STATUS %016h %0d edges after the stop: read index %0d error %0d, expected read index 1 error %0d",
                           what, status, cycle - stop_cycle, status[12:0], status[38:36], code));
        end

        // the slow reads return and their kernels run
        waited = 0;
        while (slow_entries() < 16 && waited < 1500) begin
            @(posedge clk);
            waited++;
        end
        if (slow_entries() < 16) begin
            fail($sformatf("%s: %0d of the 16 slow packets parsed, expected all", what, slow_entries()));
        end
        run_until_quiet();

        foreach (fetches[i]) begin
            if (fetches[i].queue == STOPPED && fetches[i].cycle > stop_cycle + 16) begin
                fail($sformatf("%s: queue %0d read of packet %0d left %0d cycles after the stop, expected none after 16",
                               what, STOPPED, fetches[i].index, fetches[i].cycle - stop_cycle));
            end
        end
        expect_entries(STOPPED, entries);
        status_read(STOPPED, status);
        if (status[12:0] != 13'd1 || status[38:36] != code[2:0]) begin
            fail($sformatf("%s: Q_STATUS %016h once the slow reads returned: read index %0d error %0d, expected read index 1 error %0d",
                           what, status, status[12:0], status[38:36], code));
        end

        // enable again and run the rest once each
        queue_fetch_latency[STOPPED] = -1;
        if (kind == STOP_PACKET_ERROR) begin
            put_dispatch(STOPPED, 1, 36, 'hc51);
            entries = '{'hc50, 'hc51, 35, 'hc53};
        end else begin
            entries = '{'hc50, 35, 'hc52};
        end
        if (kind != STOP_DISABLE) begin
            ctrl_write(STOPPED, 1'b0, 1'b1);
        end
        enable_cycle = cycle;
        ctrl_write(STOPPED, 1'b1, 1'b1);
        run_until_quiet();

        if (fetched_after(STOPPED, enable_cycle) != (last_index == 4 ? " 1 2 3" : " 1 2")) begin
            fail($sformatf("%s: queue %0d fetched%s after the enable, expected%s", what, STOPPED,
                           fetched_after(STOPPED, enable_cycle), last_index == 4 ? " 1 2 3" : " 1 2"));
        end
        expect_entries(STOPPED, entries);
        expect_quiet_end(what);
        status_read(STOPPED, status);
        if (status[12:0] != 13'(last_index) || status[38:36] != 3'd0 || status[34:32] != 3'd0) begin
            fail($sformatf("%s: final Q_STATUS %016h, expected read index %0d, idle, no error", what,
                           status, last_index));
        end
        stop_queue = -1;
        finish_test($sformatf("stop by %s with reads waiting for a slot", what), mark);
    endtask

    // ==================================================================
    // Run
    // ==================================================================
    initial begin
        test_hold_kept();
        test_order_one_queue();
        test_order_two_queues();
        test_stop(STOP_WRITE_ERROR);
        test_stop(STOP_DISABLE);
        test_stop(STOP_PACKET_ERROR);
        $display("hws_front_order_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hws_front_order_tb failed");
        end
        $finish;
    end

    initial begin
        #400000;
        $fatal(1, "hws_front_order_tb watchdog");
    end

endmodule
