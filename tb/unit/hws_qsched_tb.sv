// ------------------------------------------------------------------
// hws_qsched_tb.sv  Scheduler fences, wakes and queue control test
// ------------------------------------------------------------------

// Integer widths mix freely in the bench code, and its tasks drive the
// device's inputs with non-blocking assignments on purpose.
/* verilator lint_off WIDTHEXPAND */
/* verilator lint_off WIDTHTRUNC */
/* verilator lint_off INITIALDLY */

module hws_qsched_tb;

`include "hws_front_bench.svh"

    localparam longint RING_A = 64'h0000_1000_0000;
    localparam longint RING_B = 64'h0000_2000_0000;

    // ==================================================================
    // Scheduled ring write of Q_FENCE, cycle-exact
    // ==================================================================
    int          fence_write_cycle = -1;
    int          fence_write_queue;
    logic [63:0] fence_write_value;

    always @(posedge clk) begin
        if (rst_n && cycle == fence_write_cycle) begin
            cfg_qctx_req   <= 1'b1;
            cfg_qctx_we    <= 1'b1;
            cfg_qctx_field <= 1'b1;
            cfg_qctx_queue <= fence_write_queue[5:0];
            cfg_qctx_wdata <= fence_write_value;
        end else if (rst_n && fence_write_cycle >= 0 && cfg_qctx_req && cfg_qctx_ack) begin
            cfg_qctx_req <= 1'b0;
        end
    end

    // ==================================================================
    // Ordinary flow and ring wrap
    // ==================================================================
    task automatic test_flow();
        int mark = errors;
        longint expected [$];
        reset_bench();
        setup_queue(3, RING_A, 2);
        setup_queue(4, RING_B, 3);
        for (int i = 0; i < 4; i++) begin
            put_dispatch(3, i, 40, 'h3000 + i);
            expected.push_back('h3000 + i);
        end
        put_signal(4, 0, 41);
        put_dispatch(4, 1, 42, 'h4001, 2, 3, 1);
        doorbell(3, 4);
        doorbell(4, 2);
        run_until_quiet();

        // the ring of four entries wraps for indices 4 to 7
        for (int i = 4; i < 8; i++) begin
            put_dispatch(3, i, 40, 'h3000 + i);
            expected.push_back('h3000 + i);
        end
        doorbell(3, 8);
        run_until_quiet();

        expect_entries(3, expected);
        expect_launches(3, expected);
        expect_entries(4, '{41, 'h4001});
        expect_launches(4, '{'h4001});
        if (fetch_log[3].size() != 8) begin
            fail($sformatf("queue 3 fetched %0d packets", fetch_log[3].size()));
        end
        if (max_in_flight > 2) begin
            fail($sformatf("%0d packets of one queue in flight", max_in_flight));
        end
        if (events[40] != 64'd8 || events[41] != 64'd1 || events[42] != 64'd1) begin
            fail("event increments at retire");
        end
        if (free_slots() != 128) begin
            fail($sformatf("%0d free slots at the end", free_slots()));
        end
        finish_test("flow and ring wrap", mark);
    endtask

    // ==================================================================
    // R1: signal around the fence check's read
    // ==================================================================
    // Queue 1: fence on event 10 for value 1, then dispatch 0x111. The
    // signal lands from three cycles before to three after the check read.
    int check_offset;

    task automatic fence_scene();
        reset_bench();
        setup_queue(1, RING_A, 4);
        put_fence(1, 0, 10, 64'd1);
        put_dispatch(1, 1, 11, 'h111);
        doorbell(1, 2);
    endtask

    task automatic test_check_offsets();
        int mark = errors;
        int check_at;
        fence_scene();
        run_until_quiet();
        if (check_cycles.size() != 1) begin
            fail("no fence check in the calibration run");
            return;
        end
        check_at = check_cycles[0] - reset_release_cycle;
        if (launch_log[1].size() != 0) begin
            fail("dispatch behind an unmet fence was launched");
        end

        for (int offset = -3; offset <= 3; offset++) begin
            int sub = errors;
            fence_scene();
            event_increment(10, reset_release_cycle + check_at + offset);
            run_until_quiet();
            if (check_cycles[0] - reset_release_cycle != check_at) begin
                fail("check read moved between runs");
            end
            expect_launches(1, '{'h111});
            expect_entries(1, '{'h111});
            if (queue_blocked[1]) begin
                fail("queue still blocked");
            end
            if (free_slots() != 128) begin
                fail("slots leaked");
            end
            $display("  signal at check %0d: %s", offset, verdict(sub));
        end
        finish_test("R1 signal at offsets -3..+3 of the check read", mark);
    endtask

    // ==================================================================
    // Fence release timing
    // ==================================================================
    task automatic test_release_timing();
        int mark = errors;
        int write_at;
        int launched;
        fence_scene();
        run_until_quiet();
        if (!u_qsched.held[1]) begin
            fail("dispatch not held behind the fence");
        end
        write_at = cycle + 5;
        event_increment(10, write_at);
        run_until_quiet();
        launched = launch_cycle('h111);
        $display("  event write at edge %0d, launch handshake at edge %0d", write_at, launched);
        if (launched != write_at + 2) begin
            fail($sformatf("held kernel launched %0d edges after the event write, expected 2",
                           launched - write_at));
        end
        finish_test("fence release E4 write to E6 launch", mark);
    endtask

    // ==================================================================
    // Late doorbell: the packet after the fence is fetched while blocked
    // ==================================================================
    task automatic test_late_doorbell();
        int mark = errors;
        logic [63:0] status;
        int write_at;
        reset_bench();
        setup_queue(2, RING_B, 5);
        put_fence(2, 0, 7, 64'd1);
        put_dispatch(2, 1, 12, 'h222);
        put_dispatch(2, 2, 12, 'h223);
        doorbell(2, 1);
        run_until_quiet();
        status_read(2, status);
        if (!status[32] || status[33] || status[34]) begin
            fail($sformatf("after the fence: status %016h", status));
        end

        doorbell(2, 2);
        run_until_quiet();
        status_read(2, status);
        if (fetch_log[2].size() != 2 || fetch_blocked_count[2] != 1) begin
            fail("packet after the fence not fetched while blocked");
        end
        if (!status[32] || !status[33] || !status[34]) begin
            fail($sformatf("dispatch not held: status %016h", status));
        end

        // a third packet is not fetched while the queue stays blocked
        doorbell(2, 3);
        run_until_quiet();
        if (fetch_log[2].size() != 2 || launch_log[2].size() != 0) begin
            fail("blocked queue fetched or launched further");
        end

        write_at = cycle + 5;
        event_increment(7, write_at);
        run_until_quiet();
        if (launch_cycle('h222) != write_at + 2) begin
            fail($sformatf("held kernel launched at %0d, write at %0d", launch_cycle('h222), write_at));
        end
        expect_launches(2, '{'h222, 'h223});
        expect_entries(2, '{'h222, 'h223});
        status_read(2, status);
        if (status[34:32] != 3'd0 || status[12:0] != 13'd3) begin
            fail($sformatf("final status %016h", status));
        end
        finish_test("late doorbell after a fence fetches and holds one packet", mark);
    endtask

    // ==================================================================
    // Eight queues waiting on one event
    // ==================================================================
    // Four queues fit the watch list, four are re-checked through the queue
    // context. Other events are written every cycle meanwhile.
    bit background_on = 1'b0;

    always @(posedge clk) begin
        if (rst_n && background_on && event_writes.size() < 2) begin
            event_increment(21 + (cycle % 8));
        end
    end

    task automatic eight_queue_case(bit watched_first);
        int mark = errors;
        reset_bench();
        for (int q = 0; q < 8; q++) begin
            int wait_value = (q < 4) == watched_first ? 1 : 2;
            setup_queue(q, RING_A + 64'h10_0000 * q, 3);
            put_fence(q, 0, 20, wait_value);
            put_dispatch(q, 1, 30, 'h300 + q);
            doorbell(q, 2);
        end
        run_until_quiet();
        if (u_qsched.held[7:0] != 8'hff) begin
            fail($sformatf("held queues %02h before the signal", u_qsched.held[7:0]));
        end

        background_on = 1'b1;
        event_increment(20);
        repeat (150) @(posedge clk);
        for (int q = 0; q < 8; q++) begin
            longint released [$];
            if ((q < 4) == watched_first) begin
                released.push_back('h300 + q);
            end
            expect_launches(q, released);
        end

        event_increment(20);
        repeat (150) @(posedge clk);
        background_on = 1'b0;
        run_until_quiet();
        for (int q = 0; q < 8; q++) begin
            expect_launches(q, '{'h300 + q});
            expect_entries(q, '{'h300 + q});
        end
        if (u_qsched.blocked[7:0] != 8'd0 || free_slots() != 128) begin
            fail("queues left blocked or slots leaked");
        end
        finish_test($sformatf("eight queues on one event, %s list released first",
                              watched_first ? "watch" : "re-check"), mark);
    endtask

    // ==================================================================
    // Re-check release on the increment's announcement
    // ==================================================================
    // Queues 1 to 5 block on events 11 to 15 in turn, so that queue 5 finds
    // the watch list full. Retire announces each increment two edges before
    // it lands. A watched queue launches two edges after the landing, and
    // queue 5 one edge later from the fast re-check, or five edges later
    // from a woken re-check when increments are not announced.
    task automatic five_queue_scene(bit announce, int fifth_wait = 1);
        reset_bench();
        inc_announce = announce;
        for (int q = 1; q <= 5; q++) begin
            setup_queue(q, RING_A + 64'h10_0000 * q, 3);
            put_fence(q, 0, 10 + q, q == 5 ? fifth_wait : 1);
            put_dispatch(q, 1, 30, 'h500 + q);
            doorbell(q, 2);
            repeat (30) @(posedge clk);
        end
        run_until_quiet();
        if (u_qsched.held[5:1] != 5'h1f || u_qsched.watched[5:1] != 5'h0f) begin
            fail($sformatf("held %02h watched %02h before the signals", u_qsched.held[5:1],
                           u_qsched.watched[5:1]));
        end
    endtask

    task automatic expect_release(int ev, longint tag, int edges, string name);
        int write_at;
        int launched;
        write_at = cycle + 5;
        event_increment(ev, write_at);
        run_until_quiet();
        launched = launch_cycle(tag);
        $display("  %s: event write taken at edge %0d, launch handshake at edge %0d", name, write_at,
                 launched);
        if (launched != write_at + edges) begin
            fail($sformatf("%s launched %0d edges after the write was taken, expected %0d", name,
                           launched - write_at, edges));
        end
    endtask

    task automatic test_announced_release();
        int mark = errors;
        five_queue_scene(1'b1);
        expect_release(11, 'h501, 4, "watched queue 1");
        expect_release(15, 'h505, 5, "queue 5 off the list");
        for (int q = 2; q <= 4; q++) begin
            event_increment(10 + q);
        end
        run_until_quiet();
        for (int q = 1; q <= 5; q++) begin
            expect_launches(q, '{'h500 + q});
        end
        if (u_qsched.recheck_busy || u_qsched.woken[5:1] != 5'd0) begin
            fail("re-check left busy or a queue left woken");
        end

        five_queue_scene(1'b0);
        expect_release(15, 'h505, 7, "queue 5, woken re-check");
        finish_test("release of the queue off the watch list at E6, woken re-check at E10", mark);
    endtask

    // An unmet fast check leaves the queue to its woken re-check. A write
    // to the event while the fast check is open is the value it compares.
    task automatic test_announced_fallback();
        int mark = errors;
        int write_at;
        five_queue_scene(1'b1, 2);
        event_increment(15);
        run_until_quiet();
        if (launch_log[5].size() != 0) begin
            fail("queue 5 released at 1 of 2");
        end
        if (u_qsched.woken[5] || !u_qsched.blocked[5]) begin
            fail("queue 5 not left blocked after its re-checks");
        end
        event_increment(15);
        run_until_quiet();
        expect_launches(5, '{'h505});

        // A ring write that lands on the apply edge is left to the woken
        // re-check. One that lands while the fast read waits for the port
        // is the value that the fast check compares.
        for (int delayed = 0; delayed < 2; delayed++) begin
            five_queue_scene(1'b1, 5);
            write_at = cycle + 5;
            if (delayed) begin
                fence_write_queue = 2;
                fence_write_value = 64'h0000_0000_0000_1000;
                fence_write_cycle = write_at;
            end
            event_increment(15, write_at);
            event_set(15, 64'd5, write_at + 3);
            run_until_quiet();
            fence_write_cycle = -1;
            expect_launches(5, '{'h505});
            $display("  ring write %s: launch %0d edges after the announcement",
                     delayed ? "while the read waits" : "on the apply edge", launch_cycle('h505) - write_at);
            if (delayed && launch_cycle('h505) > write_at + 8) begin
                fail("ring write during the fast check not compared by it");
            end
            if (!delayed && launch_cycle('h505) < write_at + 10) begin
                fail("ring write on the apply edge released the queue without a re-check");
            end
        end

        // and one below the wait value does not release it
        five_queue_scene(1'b1, 7);
        write_at = cycle + 5;
        event_set(15, 64'd6, write_at + 1);
        event_increment(15, write_at);
        event_set(15, 64'd3, write_at + 3);
        run_until_quiet();
        if (launch_log[5].size() != 0) begin
            fail("queue 5 released by a value below its wait value");
        end
        event_set(15, 64'd7);
        run_until_quiet();
        expect_launches(5, '{'h505});
        finish_test("unmet and raced fast re-checks fall back", mark);
    endtask

    // Two queues off the list on one event: one is checked on the
    // announcement, the other by its woken re-check. A Q_FENCE write takes
    // the queue context port in the cycle of the fast read.
    task automatic test_announced_contention();
        int mark = errors;
        int write_at;
        reset_bench();
        inc_announce = 1'b1;
        for (int q = 1; q <= 6; q++) begin
            setup_queue(q, RING_A + 64'h10_0000 * q, 3);
            put_fence(q, 0, q <= 4 ? 10 + q : 16, 1);
            put_dispatch(q, 1, 30, 'h600 + q);
            doorbell(q, 2);
            repeat (30) @(posedge clk);
        end
        run_until_quiet();
        event_increment(16);
        run_until_quiet();
        expect_launches(5, '{'h605});
        expect_launches(6, '{'h606});

        five_queue_scene(1'b1);
        fence_write_queue = 2;
        fence_write_value = 64'h0000_0000_0000_1000;
        write_at = cycle + 5;
        fence_write_cycle = write_at;
        event_increment(15, write_at);
        run_until_quiet();
        fence_write_cycle = -1;
        expect_launches(5, '{'h505});
        $display("  queue context port taken: launch %0d edges after the announcement",
                 launch_cycle('h505) - write_at);
        if (launch_cycle('h505) <= write_at + 5) begin
            fail("fast read not delayed by the queue context write");
        end
        finish_test("two queues on one event and a busy queue context port", mark);
    endtask

    // The fifth queue's own fence check around the announcement: the
    // queue is released exactly once and never before its event is met.
    bit verbose_offsets = 1'b0;

    task automatic test_announced_offsets();
        int mark = errors;
        for (int offset = -8; offset <= 8; offset++) begin
            int sub = errors;
            reset_bench();
            inc_announce = 1'b1;
            for (int q = 1; q <= 4; q++) begin
                setup_queue(q, RING_A + 64'h10_0000 * q, 3);
                put_fence(q, 0, 10 + q, 1);
                put_dispatch(q, 1, 30, 'h500 + q);
                doorbell(q, 2);
                repeat (30) @(posedge clk);
            end
            run_until_quiet();
            setup_queue(5, RING_A + 64'h50_0000, 3);
            put_fence(5, 0, 15, 1);
            put_dispatch(5, 1, 30, 'h505);
            doorbell(5, 2);
            event_increment(15, cycle + 30 + offset);
            run_until_quiet();
            expect_launches(5, '{'h505});
            if (u_qsched.blocked[5] || u_qsched.woken[5]) begin
                fail($sformatf("offset %0d: queue 5 left blocked or woken", offset));
            end
            for (int q = 1; q <= 4; q++) begin
                if (launch_log[q].size() != 0) begin
                    fail($sformatf("offset %0d: queue %0d released", offset, q));
                end
            end
            if (verbose_offsets) begin
                $display("  increment at %0d: %s", offset, verdict(sub));
            end
        end
        finish_test("fence check of the queue around the announcement", mark);
    endtask

    // ==================================================================
    // Ring write of Q_FENCE racing the wait-value write
    // ==================================================================
    localparam logic [63:0] WAIT_BASE = 64'h0123_4567_89ab_cd00;

    logic [63:0] wait_value_now;

    task automatic fence_race_scene(int write_at, logic [47:0] address);
        reset_bench();
        fence_write_cycle = -1;
        setup_queue(5, RING_B, 6, 1'b1);
        put_fence(5, 0, 9, wait_value_now);
        put_dispatch(5, 1, 13, 'h555);
        fence_write_queue = 5;
        fence_write_value = {16'd0, address[47:3], 3'd0};
        if (write_at >= 0) begin
            fence_write_cycle = reset_release_cycle + write_at;
        end
        doorbell(5, 2);
        run_until_quiet();
    endtask

    task automatic test_fence_race();
        int mark = errors;
        int grant_at;
        wait_value_now = WAIT_BASE;
        fence_race_scene(-1, 48'd0);
        if (wait_grant_cycles.size() != 1) begin
            fail("no wait-value write in the calibration run");
            return;
        end
        grant_at = wait_grant_cycles[0] - reset_release_cycle;

        for (int offset = -3; offset <= 3; offset++) begin
            logic [255:0] row;
            logic [47:0]  address = 48'hbeef_0000_0000 + 48'h1000 * (offset + 3) + 48'h8;
            logic [63:0]  readback;
            wait_value_now = WAIT_BASE + offset + 3;
            fence_race_scene(grant_at + offset - 1, address);
            row = u_qctx_ram.u_ram.memory[5];
            if (row[191:128] !== wait_value_now) begin
                fail($sformatf("offset %0d: wait value %016h", offset, row[191:128]));
            end
            if (row[108:64] !== address[47:3]) begin
                fail($sformatf("offset %0d: fence address %012h", offset, {row[108:64], 3'd0}));
            end
            if (row[41:0] !== RING_B[47:6] || row[45:42] !== 4'd6) begin
                fail($sformatf("offset %0d: ring field changed", offset));
            end
            qctx_access(1'b0, 1'b1, 5, 64'd0, readback);
            if (readback !== {16'd0, address}) begin
                fail($sformatf("offset %0d: Q_FENCE reads %016h", offset, readback));
            end

            // released by the exact wait value, and the fence write-back
            // address read by retire is the new one
            event_set(9, wait_value_now - 64'd1, cycle + 2);
            run_until_quiet();
            if (launch_log[5].size() != 0) begin
                fail($sformatf("offset %0d: released below the wait value", offset));
            end
            event_set(9, wait_value_now, cycle + 2);
            run_until_quiet();
            expect_launches(5, '{'h555});
            if (fence_address_seen[5] !== address[47:3]) begin
                fail($sformatf("offset %0d: retire read fence address %012h", offset,
                               {fence_address_seen[5], 3'd0}));
            end
        end
        fence_write_cycle = -1;
        finish_test("Q_FENCE write racing the wait-value write", mark);
    endtask

    // ==================================================================
    // Disable, write error and idle
    // ==================================================================
    task automatic test_queue_control();
        int mark = errors;
        logic [63:0] status;
        reset_bench();
        fetch_latency = 30;
        setup_queue(6, RING_A, 4);
        setup_queue(7, RING_B, 4);
        for (int i = 0; i < 6; i++) begin
            put_dispatch(6, i, 50, 'h600 + i);
            put_dispatch(7, i, 51, 'h700 + i);
        end

        // disable with packets in flight: they are dropped and refetched
        doorbell(6, 6);
        repeat (12) @(posedge clk);
        ctrl_write(6, 1'b0, 1'b0);
        run_until_quiet();
        status_read(6, status);
        if (status[40] || status[34] || status[12:0] != 13'(entry_log[6].size())) begin
            fail($sformatf("disabled queue status %016h", status));
        end
        ctrl_write(6, 1'b1, 1'b0);
        run_until_quiet();
        expect_entries(6, '{'h600, 'h601, 'h602, 'h603, 'h604, 'h605});

        // a fence write-back error stops queue 7 and not queue 6
        for (int i = 6; i < 9; i++) begin
            put_dispatch(6, i, 50, 'h600 + i);
        end
        doorbell(7, 6);
        doorbell(6, 9);
        repeat (25) @(posedge clk);
        after_edge();
        wr_error_valid <= 1'b1;
        wr_error_queue <= 6'd7;
        after_edge();
        wr_error_valid <= 1'b0;
        run_until_quiet();
        status_read(7, status);
        if (status[38:36] != 3'd5) begin
            fail($sformatf("write error status %016h", status));
        end
        if (entry_log[7].size() == 6) begin
            fail("queue 7 kept running after its error");
        end
        if (status[12:0] != 13'(entry_log[7].size())) begin
            fail("read index does not point at the first packet not run");
        end
        expect_entries(6, '{'h600, 'h601, 'h602, 'h603, 'h604, 'h605, 'h606, 'h607, 'h608});

        // enable 0 clears the error, and the queue resumes in order
        ctrl_write(7, 1'b0, 1'b0);
        status_read(7, status);
        if (status[38:36] != 3'd0) begin
            fail("error not cleared by enable 0");
        end
        @(posedge clk);
        cfg_queue <= 6'd7;
        repeat (3) @(posedge clk);
        if (!q_ring_allowed) begin
            fail("disabled idle queue refuses Q_RING");
        end
        ctrl_write(7, 1'b1, 1'b0);
        run_until_quiet();
        expect_entries(7, '{'h700, 'h701, 'h702, 'h703, 'h704, 'h705});

        // an enabled queue, and a disabled one with unretired work, refuse it
        @(posedge clk);
        cfg_queue <= 6'd7;
        repeat (3) @(posedge clk);
        if (q_ring_allowed) begin
            fail("enabled queue allows Q_RING");
        end
        retire_open = 1'b0;
        put_dispatch(7, 6, 51, 'h706);
        doorbell(7, 7);
        repeat (60) @(posedge clk);
        ctrl_write(7, 1'b0, 1'b0);
        repeat (4) @(posedge clk);
        if (q_ring_allowed) begin
            fail("queue with unretired work allows Q_RING");
        end
        retire_open = 1'b1;
        run_until_quiet();
        @(posedge clk);
        cfg_queue <= 6'd7;
        repeat (3) @(posedge clk);
        if (!q_ring_allowed) begin
            fail("idle queue refuses Q_RING");
        end
        finish_test("disable, write error, error clear and Q_RING permission", mark);
    endtask

    // ==================================================================
    // Outputs known out of reset
    // ==================================================================
    // Every run starts from unknown registers. Data outputs are checked
    // only while their valid is set, because several of their registers
    // take no reset. The two round-robin masks load on every edge and are
    // read without a valid, so they must always be known.
    int unknown_reports = 0;

    function automatic void unknown_output(string name);
        if (unknown_reports < 10) begin
            fail($sformatf("%s unknown", name));
        end else begin
            errors++;
        end
        unknown_reports++;
    endfunction

    always @(negedge clk) begin
        if (rst_n) begin
            if ($isunknown({fetch_valid, ctx_fetch_req, ctx_recheck_req, sched_chk_valid,
                            launch_valid, parse_launch_ready, q_ring_allowed, q_ctrl_rdata})) begin
                unknown_output("valid, request or control output");
            end
            if ($isunknown({queue_blocked, queue_stopped, queue_skip, fence_wb_enable})) begin
                unknown_output("queue state output");
            end
            if ($isunknown({ctx_fetch_queue, ctx_recheck_queue, sched_chk_tag, q_status_rdata})) begin
                unknown_output("queue select or status output");
            end
            if ($isunknown({u_qsched.pick_mask, u_qsched.recheck_mask})) begin
                unknown_output("round-robin mask");
            end
            if (fetch_valid && $isunknown({fetch_queue, fetch_index, fetch_addr})) begin
                unknown_output("fetch request data");
            end
            if (sched_chk_valid && $isunknown(sched_chk_event)) begin
                unknown_output("re-check event");
            end
            if (launch_valid && $isunknown(launch_slot)) begin
                unknown_output("launch slot");
            end
        end
    end

    // ==================================================================
    // Run
    // ==================================================================
    initial begin
        test_flow();
        test_check_offsets();
        test_release_timing();
        test_late_doorbell();
        eight_queue_case(1'b1);
        eight_queue_case(1'b0);
        test_announced_release();
        test_announced_fallback();
        test_announced_contention();
        test_announced_offsets();
        test_fence_race();
        test_queue_control();
        $display("hws_qsched_tb: %0d passed, %0d failed", passed, failed);
        if (failed != 0) begin
            $fatal(1, "hws_qsched_tb failed");
        end
        $finish;
    end

    initial begin
        #400000;
        $fatal(1, "hws_qsched_tb watchdog");
    end

endmodule
