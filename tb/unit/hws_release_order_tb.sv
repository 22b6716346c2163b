// ------------------------------------------------------------------
// hws_release_order_tb.sv  Launch order of released queues
// ------------------------------------------------------------------

// Integer widths mix freely in the bench code, and its tasks drive the
// device's inputs with non-blocking assignments on purpose.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off INITIALDLY */

module hws_release_order_tb;

`include "hws_front_bench.svh"

    localparam longint RING_BASE = 64'h0000_3000_0000;

    localparam int PATH_WATCH     = 0;
    localparam int PATH_ANNOUNCED = 1;
    localparam int PATH_WOKEN     = 2;
    localparam int PATH_MET       = 3;

    localparam int     FILLER       = 2;
    localparam int     PARSER_QUEUE = 7;
    localparam int     KERNEL_EVENT = 33;
    localparam int     SHARED_EVENT = 200;
    localparam longint FILLER_TAG   = 64'hf02;
    localparam longint PARSER_TAG   = 64'hb07;
    localparam int     NONE         = -1;

    function automatic longint ring_of(int queue);
        return RING_BASE + 64'h10_0000 * queue;
    endfunction

    function automatic int event_of(int queue);
        return 100 + queue;
    endfunction

    function automatic longint held_tag(int queue);
        return 64'ha00 + queue;
    endfunction

    function automatic string path_name(int path);
        case (path)
            PATH_WATCH:     return "watch list";
            PATH_ANNOUNCED: return "announced re-check";
            PATH_WOKEN:     return "woken re-check";
            default:        return "met check";
        endcase
    endfunction

    // ==================================================================
    // Monitors
    // ==================================================================
    // edge at which each queue last left the blocked state
    int          release_cycle [64];
    logic [63:0] blocked_before;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (int q = 0; q < 64; q++) begin
                release_cycle[q] = -1;
            end
            blocked_before = 64'd0;
        end else begin
            for (int q = 0; q < 64; q++) begin
                if (blocked_before[q] && !queue_blocked[q]) begin
                    release_cycle[q] = cycle;
                end
            end
            blocked_before = queue_blocked;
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

    // every launch of the case, in grid order
    function automatic void expect_order(longint expected [$], string what);
        if (tag_list(launch_tags) != tag_list(expected)) begin
            fail($sformatf("%s: grid took%s, expected%s", what, tag_list(launch_tags), tag_list(expected)));
        end
    endfunction

    function automatic void expect_quiet_end(string what);
        if (queue_unretired != 64'd0) begin
            fail($sformatf("%s: expected every entry retired, queues %016h still hold entries", what,
                           queue_unretired));
        end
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
            fail($sformatf("%s: queue %0d Q_STATUS %016h, expected a held dispatch within 400 cycles",
                           what, queue, status));
        end
    endtask

    // fence and the held kernel behind it
    task automatic block_queue(int queue, int ev, bit on_watch_list, string what);
        put_fence(queue, 0, ev, 64'd1);
        put_dispatch(queue, 1, KERNEL_EVENT, held_tag(queue));
        doorbell(queue, 2);
        wait_blocked(queue, what);
        wait_held(queue, what);
        if (u_qsched.watched[queue] != on_watch_list) begin
            fail($sformatf("%s: queue %0d %s the watch list, expected %s", what, queue,
                           u_qsched.watched[queue] ? "took an entry of" : "is off",
                           on_watch_list ? "an entry" : "none"));
        end
    endtask

    // queues 10 upwards blocked on events 60 upwards, never released
    task automatic fill_watch_list(int count, string what);
        for (int i = 0; i < count; i++) begin
            int queue = 10 + i;
            setup_queue(queue, ring_of(queue), 3);
            put_fence(queue, 0, 50 + queue, 64'd1);
            doorbell(queue, 1);
            wait_blocked(queue, what);
            repeat (10) @(posedge clk);
        end
    endtask

    // grid closed with the filler kernel in the launch register
    task automatic fill_launch_path(string what);
        int waited = 0;
        grid_open = 1'b0;
        setup_queue(FILLER, ring_of(FILLER), 3);
        put_dispatch(FILLER, 0, KERNEL_EVENT, FILLER_TAG);
        doorbell(FILLER, 1);
        while (!launch_valid && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        if (!launch_valid) begin
            fail($sformatf("%s: expected the filler kernel at the closed grid, launch_valid low after 200 cycles",
                           what));
        end
    endtask

    // A woken queue is released by a ring write, because every increment
    // is announced while inc_announce is set. A met check starts with the
    // doorbell, its event having been written beforehand.
    task automatic release_queue(int queue, int path);
        case (path)
            PATH_MET:   doorbell(queue, 2);
            PATH_WOKEN: event_set(event_of(queue), 64'd1, cycle + 1);
            default:    event_increment(event_of(queue), cycle + 1);
        endcase
    endtask

    task automatic wait_release(int queue, int after, string what);
        int waited = 0;
        while (release_cycle[queue] < after && waited < 300) begin
            @(posedge clk);
            waited++;
        end
        if (release_cycle[queue] < after) begin
            fail($sformatf("%s: queue %0d expected released, still blocked 300 cycles after its release write",
                           what, queue));
        end
    endtask

    task automatic parser_request(string what);
        int waited = 0;
        put_dispatch(PARSER_QUEUE, 0, KERNEL_EVENT, PARSER_TAG);
        doorbell(PARSER_QUEUE, 1);
        while (!parse_launch_valid && waited < 200) begin
            @(posedge clk);
            waited++;
        end
        if (!parse_launch_valid) begin
            fail($sformatf("%s: expected %0h at the parser's launch request, saw none after 200 cycles",
                           what, PARSER_TAG));
        end
    endtask

    task automatic open_grid(longint expected [$], string what);
        repeat (20) @(posedge clk);
        if (!launch_valid || longint'(kdesc_mem[launch_slot][119:78]) != FILLER_TAG
            || launch_tags.size() != 0) begin
            fail($sformatf("%s: expected %0h still waiting in the launch register before the grid opens",
                           what, FILLER_TAG));
        end
        grid_open = 1'b1;
        run_until_quiet(3000);
        expect_order(expected, what);
        expect_quiet_end(what);
    endtask

    // ==================================================================
    // Releases in a given order behind a full launch path
    // ==================================================================
    // Queues are released in list order, each gaps[i] cycles after the
    // previous release took effect. With parser_after set, a kernel of
    // queue 7 reaches the parser's launch request after that many releases.
    // A queue released by a met check is never held: its kernel is parsed
    // after the release and waits at the parser's launch request.
    task automatic run_order_case(string what, int queues [$], int paths [$], int gaps [$],
                                  int parser_after = NONE);
        int mark = errors;
        int watch_count = 0;
        bit recheck_any = 1'b0;
        int start;
        longint expected [$];

        reset_bench();
        foreach (paths[i]) begin
            if (paths[i] == PATH_ANNOUNCED) begin
                inc_announce = 1'b1;
            end
            if (paths[i] == PATH_WATCH) begin
                watch_count++;
            end
            if (paths[i] == PATH_ANNOUNCED || paths[i] == PATH_WOKEN) begin
                recheck_any = 1'b1;
            end
        end
        fill_launch_path(what);
        foreach (queues[i]) begin
            setup_queue(queues[i], ring_of(queues[i]), 3);
        end
        if (parser_after != NONE) begin
            setup_queue(PARSER_QUEUE, ring_of(PARSER_QUEUE), 3);
        end

        // watch list first, then the queues kept off it
        foreach (queues[i]) begin
            if (paths[i] == PATH_WATCH) begin
                block_queue(queues[i], event_of(queues[i]), 1'b1, what);
            end
        end
        if (recheck_any) begin
            fill_watch_list(4 - watch_count, what);
        end
        foreach (queues[i]) begin
            if (paths[i] == PATH_ANNOUNCED || paths[i] == PATH_WOKEN) begin
                block_queue(queues[i], event_of(queues[i]), 1'b0, what);
            end
            if (paths[i] == PATH_MET) begin
                put_fence(queues[i], 0, event_of(queues[i]), 64'd1);
                put_dispatch(queues[i], 1, KERNEL_EVENT, held_tag(queues[i]));
                event_set(event_of(queues[i]), 64'd1);
            end
        end
        repeat (10) @(posedge clk);

        // releases
        expected.push_back(FILLER_TAG);
        foreach (queues[i]) begin
            if (i == parser_after) begin
                parser_request(what);
                expected.push_back(PARSER_TAG);
                repeat (60) @(posedge clk);
            end
            start = cycle;
            release_queue(queues[i], paths[i]);
            wait_release(queues[i], start, what);
            expected.push_back(held_tag(queues[i]));
            repeat (gaps[i]) @(posedge clk);
        end
        if (parser_after == queues.size()) begin
            parser_request(what);
            expected.push_back(PARSER_TAG);
        end

        open_grid(expected, what);
        finish_test(what, mark);
    endtask

    // ==================================================================
    // 1  Two queues, every pair of paths
    // ==================================================================
    task automatic test_pairs();
        int later [2] = '{40, 220};
        for (int first = PATH_WATCH; first <= PATH_MET; first++) begin
            for (int second = PATH_WATCH; second <= PATH_MET; second++) begin
                foreach (later[g]) begin
                    run_order_case($sformatf("1 pair: 42 by %s, 4 by %s %0d later", path_name(first),
                                             path_name(second), later[g]),
                                   '{42, 4}, '{first, second}, '{later[g], 40});
                end
                run_order_case($sformatf("1 pair: 4 by %s, 42 by %s 120 later", path_name(first),
                                         path_name(second)),
                               '{4, 42}, '{first, second}, '{120, 40});
            end
        end
    endtask

    // ==================================================================
    // 2  Four queues released against their numbers
    // ==================================================================
    task automatic test_four_queues();
        int gaps [$] = '{60, 150, 35, 40};
        run_order_case("2 four: 42, 4, 20, 1 by the watch list", '{42, 4, 20, 1},
                       '{PATH_WATCH, PATH_WATCH, PATH_WATCH, PATH_WATCH}, gaps);
        run_order_case("2 four: 42, 4, 20, 1 by announced re-checks", '{42, 4, 20, 1},
                       '{PATH_ANNOUNCED, PATH_ANNOUNCED, PATH_ANNOUNCED, PATH_ANNOUNCED}, gaps);
        run_order_case("2 four: 42, 4, 20, 1 by woken re-checks", '{42, 4, 20, 1},
                       '{PATH_WOKEN, PATH_WOKEN, PATH_WOKEN, PATH_WOKEN}, gaps);
        run_order_case("2 four: 42 woken, 4 watch, 20 announced, 1 met", '{42, 4, 20, 1},
                       '{PATH_WOKEN, PATH_WATCH, PATH_ANNOUNCED, PATH_MET}, gaps);
        run_order_case("2 four: 42 met, 4 announced, 20 watch, 1 woken", '{42, 4, 20, 1},
                       '{PATH_MET, PATH_ANNOUNCED, PATH_WATCH, PATH_WOKEN}, gaps);
        run_order_case("2 four: 1 watch, 4 woken, 20 announced, 42 watch", '{1, 4, 20, 42},
                       '{PATH_WATCH, PATH_WOKEN, PATH_ANNOUNCED, PATH_WATCH}, gaps);
    endtask

    // ==================================================================
    // 3  Two queues released on one edge
    // ==================================================================
    // Only the watch list releases two queues on one edge, since re-checks
    // run one at a time. first takes the watch entry ahead of second.
    task automatic run_same_edge(int first, int second, bit path_full);
        int mark = errors;
        int start;
        string what = $sformatf("3 same edge: %0d and %0d on event %0d, %0d checked first, launch path %s",
                                first, second, SHARED_EVENT, first, path_full ? "full" : "free");
        longint expected [$];

        reset_bench();
        if (path_full) begin
            fill_launch_path(what);
            expected.push_back(FILLER_TAG);
        end
        setup_queue(first, ring_of(first), 3);
        setup_queue(second, ring_of(second), 3);
        block_queue(first, SHARED_EVENT, 1'b1, what);
        block_queue(second, SHARED_EVENT, 1'b1, what);
        repeat (10) @(posedge clk);
        if (!path_full && launch_valid) begin
            fail($sformatf("%s: expected the launch register empty before the release", what));
        end

        start = cycle;
        event_increment(SHARED_EVENT, cycle + 1);
        wait_release(first, start, what);
        wait_release(second, start, what);
        if (release_cycle[first] != release_cycle[second]) begin
            fail($sformatf("%s: queues released at edges %0d and %0d, expected one edge", what,
                           release_cycle[first], release_cycle[second]));
        end
        expected.push_back(held_tag(first < second ? first : second));
        expected.push_back(held_tag(first < second ? second : first));

        if (path_full) begin
            open_grid(expected, what);
        end else begin
            run_until_quiet(3000);
            expect_order(expected, what);
            expect_quiet_end(what);
        end
        finish_test(what, mark);
    endtask

    task automatic test_same_edge();
        run_same_edge(4, 42, 1'b1);
        run_same_edge(42, 4, 1'b1);
        run_same_edge(4, 42, 1'b0);
        run_same_edge(42, 4, 1'b0);
    endtask

    // ==================================================================
    // 4  Kernel waiting at the parser among released queues
    // ==================================================================
    task automatic test_parser_waiting();
        int gaps [$] = '{80, 60, 90, 40};
        run_order_case("4 parser: 42 watch, 20 woken, parser, 30 announced, 4 watch", '{42, 20, 30, 4},
                       '{PATH_WATCH, PATH_WOKEN, PATH_ANNOUNCED, PATH_WATCH}, gaps, 2);
        run_order_case("4 parser: 20 announced, 42 watch, parser, 30 woken, 4 watch", '{20, 42, 30, 4},
                       '{PATH_ANNOUNCED, PATH_WATCH, PATH_WOKEN, PATH_WATCH}, gaps, 2);
        run_order_case("4 parser: 42 woken, 4 announced, parser, 20 watch, 30 watch", '{42, 4, 20, 30},
                       '{PATH_WOKEN, PATH_ANNOUNCED, PATH_WATCH, PATH_WATCH}, gaps, 2);
        run_order_case("4 parser: 4 announced, 20 watch, parser, 30 woken, 42 watch", '{4, 20, 30, 42},
                       '{PATH_ANNOUNCED, PATH_WATCH, PATH_WOKEN, PATH_WATCH}, gaps, 2);
        run_order_case("4 parser: parser, 42 woken, 4 watch", '{42, 4},
                       '{PATH_WOKEN, PATH_WATCH}, '{120, 40}, 0);
        run_order_case("4 parser: 42 announced, 4 woken, parser", '{42, 4},
                       '{PATH_ANNOUNCED, PATH_WOKEN}, '{120, 40}, 2);
    endtask

    // ==================================================================
    // Run
    // ==================================================================
    initial begin
        test_pairs();
        test_four_queues();
        test_same_edge();
        test_parser_waiting();
        $display("hws_release_order_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hws_release_order_tb failed");
        end
        $finish;
    end

    initial begin
        #1000000;
        $fatal(1, "hws_release_order_tb watchdog");
    end

endmodule
